.. ============================================================================
.. clock-trees-and-outline.rst : runs C23 to C25, T42 to T49 and S32 to S40
.. ============================================================================

Runs C23 to C25, T42 to T49 and S32 to S40: the open rows of release 1.1 closed
===============================================================================

The first release run of release 1.1 (design commit a5b5bf3) signed off both levels, but four rows stayed open: the partition's
share of the core_clk tree, the top's clock split at two partitions, the top's scan_clk spread in shift and the
top's utilization. This record gives the causes found, the runs that tried each fix, and the release run of the
design commit that closes all four, ef9a625. The RTL is unchanged (3536e3c); only the flow, its settings and the
CI target changed. Every layout run was made on 15 cores with the stages pinned at 8 threads (partition) and 4
threads (top), and sign-off runs with the command at version 1.6d.

Partition: the core_clk tree share
----------------------------------

On C22 the partition's core_clk tree reached its sinks in 226.3 to 262.3 ps at SS against its 230 ps share.
Tracing the clock paths on C22 showed two causes:

- The register files' port gates were the latest sinks. A port gate (ICGx5) drives the wclk or rclk pins of two
  register files: 56 fF with 157 ps of slew, 75 ps through the gate and 32 ps of wire, some 105 ps against a
  leaf stage's 35. Hung one stage above the leaves, it clocked the files 25 to 27 ps after the registers'
  mean.
- The registers themselves had a mean of 235.0 ps. A register behind a clock gate sees root, two or three
  tree levels, a leaf, the gate, and a root and leaf of the gated net; the tree builder balances the free
  branches to the gated ones, with buffers that drive a single buffer (26 ps each) where a level was short.

The runs below tried the fixes in turn. Figures are from the insertion check at SS on the routed, extracted
layout, and the flow's own report.

.. table:: Partition runs

   === =========================================================== ================ ======
   Run Change                                                      core_clk (ps)    Skew
   === =========================================================== ================ ======
   C22 first release run of release 1.1                            226.3 to 262.3   36.0
   C23 core_clk port gates fed from higher tree nets (LVT tree)    193.7 to 252.6   58.9
   C24 C23, with the tree's buffers and gates swapped to SLVT      167.8 to 200.5   32.8
   C25 C23, with the tree's buffers alone swapped to SLVT          168.6 to 217.6   49.0
   === =========================================================== ================ ======

C23 aims each core_clk port gate at the registers' mean less 35 ps, trying the nets up its branch. A first try,
stopped at the tree stage, hung the gates on those nets directly, and the wire to a gate on the root buffer's
net delayed the registers under it by up to 55 ps; the gates are therefore fed through a buffer beside the
tapped net's driver, which adds one input pin and no wire. The files then came 36 to 44 ps ahead of the registers, but the latest
register was still at 252.6 ps and the skew rose to 58.9 ps. The mclk_div2 gates are left one stage above the
leaves: that tree begins at its scan mux, and on C23 a tap on its root net delayed its registers by 16 ps.

C24 swaps the built tree's buffers and clock gates to the SLVT cells of the same footprint, in place, which keeps
the balance that the builder made and cuts each stage by about a fifth: the registers' mean fell from 238 to
191 ps, the latest sink to 200.5 ps and the skew to 32.8 ps; mclk and mclk_div2 came down by about 40 and 20 ps.
Hold cells fell from 1.95% to 1.75% of cell area (own check).
The SLVT views are read by the layout and barred from every other use; SLVT is 1.49% of the partition's cells.
The aimed gates then take the root buffer's net and clock the files 15.9 to 23.0 ps ahead.

The SLVT tree costs power. The partition's sign-off power on the workload (S29 a whole run, S32 and S33 with
``--only``):

.. table:: Partition power on the workload at SS (mW)

   ================ ============ ============ ============
   Part             C22 (S29)    C24 (S32)    C25 (S33)
   ================ ============ ============ ============
   Register files   8.72         8.72         8.72
   Sequential       5.54         5.56         5.56
   Clock tree       3.14         4.20         4.03
   Combinational    0.49         0.48         0.48
   Leakage          0.70         1.04         1.00
   Total            17.90        18.96        18.79
   ================ ============ ============ ============

C25 keeps the RTL's RVT gates and swaps the buffers alone. It saves 0.17 mW against C24 but leaves 49.0 ps of
skew and the latest sink at 217.6 ps, so C24 is the partition of the release. S32 (``--only`` slack, clocks,
electrical, power, ir, drc, lvs, equiv, placement, routing, antenna) passed every item on C24: setup +42.8 ps and
hold +10.2 ps at the worst corners, IR drop 0.281%, DRC and LVS clean. The release 1.1 figure of 17.9 mW is
therefore not kept: the partition draws 1.06 mW more for a tree that fits its share.

Top: the clock split, the scan_clk spread and the utilization
-------------------------------------------------------------

The top's tree builder balances each partition pin as a macro sink from the partition's timing view. On T41 it
fed u_channel1 and u_channel2 about 15 ps early, which put their mean sinks 20.6 and 24.4 ps ahead of the top
registers' mean (limit 20 ps), and the scan_clk spread in shift (61.7 ps) followed from those early sinks and the
top's own 53.9 ps. The top's core is 2:1 and as tall as its stack of PHY strip, partitions, SRAM band and the
band's two gaps; with the gated partitions 117.3 um wide in place of 125.6, gaps of 19.5 um held 59.4%. Gaps of
16.0 um had met 62.5% on T40, but hold repair took 5.12% of cell area there.

.. table:: Top runs (all on partition C24; own checks at SS on the extracted layout)

   === ========================================================== ====== ============= ======= ===== =====
   Run Change                                                     Util.  Splits (ps)   Spread  Hold  Setup
   === ========================================================== ====== ============= ======= ===== =====
   T42 early pins trimmed with buffers, gaps 19.5 um              59.4%  -3.3 to +9.0  48.2    3.79% +45.2
   T43 as T42, gaps 16.0 um                                       62.4%  -4.0 to +16.7 58.4    3.78% +32.4
   T44 T43, late pins fed from higher nets (faulty)               62.4%  -119 to -0.3  43.7    3.44% +28.5
   T45 T44 mended: the mux's output drives short wires only       62.4%  -5.8 to +15.1 55.4    3.78% +12.3
   T46 T45, setup repair aimed at +30 ps                          62.4%  -5.6 to +15.9 63.7    3.89% +30.7
   T47 T46, a late pin may replace the leaf that fed it alone     62.4%  -8.9 to -4.8  56.7    3.79% +37.0
   T48 T47, constant nets repaired at a 40% slew margin           62.4%  -8.9 to -4.8  56.7    3.78% +37.0
   T49 T47, constant nets repaired first on the extracted wires   62.4%  -8.9 to -4.8  56.6    3.78% +37.1
   === ========================================================== ====== ============= ======= ===== =====

Splits are the partitions' mean sinks less the top registers' mean (within 20 ps), spread is scan_clk in shift
(60 ps), hold is the flow's share of cell area in hold cells (the own check, which counts a few more cells,
gives 3.89% on T43 and 3.90% on T47; limit 5%), and setup is the flow's slack at SS.

- With the faster partition tree the top's hold buffers fell from 4.91% (T41) to 3.8% (T42), which is what let
  the gaps come down: at 16.0 um (T43) the core is 527.04 x 263.52 um and holds 61.9% placed and 62.4% routed.
- On T43 the builder fed three pins 15 to 17 ps late; the spread (58.4 ps) and two splits had little margin.
- T44 tried feeding late pins through a buffer beside a driver further up the branch. The script's undo put
  each tried pin back on the tried net instead of its own, and on the final layout u_channel3 and a feed of
  u_channel0 hung on the core_clk mux's output: its AO22x2 drove 41 fF with 273 ps of slew, the top registers
  came 114 ps later, and the two partitions' mean sinks 84 and 119 ps early. T45 restores the pin's own net, and
  a pin on the mux's output gets a buffer beside the mux, so that the mux drives short wires only.
- On T45 the climb found nothing better for the two late pins: the upper drivers stand far from the pins, and a
  buffer beside them left the pins 8 to 45 ps later. Setup at SS fell to +12.3 ps on the response merge's
  output select, whose gated output registers the new trees clocked early; the repair margin was 10 ps. T46
  sets it to 30 ps (+30.7 ps), but its late pins put the spread at 63.7 ps.
- T47 lets a late pin hang on the net above in place of the leaf buffer that fed it alone, and removes that
  leaf. All four pins then land 4.8 to 8.9 ps early, the spread is 56.7 ps and the setup slack +37.0 ps.

On T47 the own checks pass: insertion (16 items; any sink at 458.1 ps of 640, hierarchy skew 56.7 ps, SRAM lead
32.0 to 36.1 ps), hold buffers 3.90% (boundary 1.69%, SRAM 0.43%, scan 0.71%, other 1.07%), floorplan (15 items,
channels 11.88 um), flat timing (setup +37.5 ps, hold +10.6 ps at FF in func and shift), and the flow gate (82
items).

S34 (``--only`` rebuilt, power, electrical, slack, clocks, ir, goals, sdc, constrained, on T47) found one item
over: u_line_store.request_slot[31]/SE, on the scan_en tree, saw 325.3 ps of slew against the 320 ps of its
Liberty pin at SS in both modes. Both modes hold scan_en by case analysis, so the route stage repairs these
nets with the constants lifted, and it did so on placement estimates, which read this net low: a BUFx2 drove
the one pin over 57 um. T48 (fccbe78) raised that repair's margin to 40%, which added 197 buffers elsewhere but
left the same pin at the same 325.3 ps (S35, ``--only`` electrical and slack); the buffers moved cells after the
route stage's hold repair, and the top's hold at FF in the flow fell from +19.8 to +8.4 ps, on a register-port
path inside the top (gen_report[0].spare[13] to u_regs.cfg_spare_limit[8]). T49 (ef9a625) repairs the constant
nets first on the wires that the route stage has just extracted, then on placement estimates: no pin is over
its slew or capacitance limit with the constants lifted at SS in the flow's timing (worst 244 ps, scan_en pins
at most 214 ps), against 333.8 ps at that pin on T48 by the same script. S36 (``--only`` electrical, slack,
clocks, on T49): electrical 13 of 13, slack 42 of 42 and clocks 13 of 13 items pass.

On T49 the clock figures are those of T47, the hold buffers 3.89% of cell area (343.1 um2 of 8,809 um2), and
flat timing gives setup +37.5 ps at SS and hold +8.4 ps at FF in func and shift.

CI
--

The last CI run took 2716 s, against about 40 minutes asked. The function groups (bench, coverage and mutants of
each level) need only the sources and took some 16 and 24 minutes one after the other. ``make ci`` now starts
them in the background with four cores each, beside the layout, early, floorplan and equivalence checks
(``scripts/run_checks.sh --beside``). A dry run of ``.ci/run`` in a clean clone of 8c71189, with an empty HOME,
passed 15 of 15 checks in 2,308 s, while a sign-off run and layout runs shared the machine; the function groups
took 1,192 and 2,306 s beside the rest, which took 1,974 s. The commits after 8c71189 change the
top's feed points and route stage and the partition's check LEF list; on T49 the flow gate (82 items), the
top's routed-netlist equivalence and the floorplan check (15 items) were run and pass, and the release run rebuilt
and signed off ef9a625.

Release run
-----------

The release run was made from a fresh clone of ef9a625 with no ``build/`` folder, on 15 cores and 47 GB, with the
sign-off command at version 1.6d. ``make signoff SIGNOFF_FLAGS=--record`` ran from 08:38:58 to 10:00:43 UTC and
ended with ``checks: 3 passed, 0 failed`` and exit 0: both levels rebuilt from RTL to GDS, the whole sign-off
command at each level, partition first, each writing its figures to runs/signoff.csv, and then every own check.
The top's layout was built in the same clone while S37 ran, with the make targets that ``make signoff`` asks for,
which then found it up to date. The partition's release bars ran beside S38, against the figures that S37 had
just written, and the top's release bars after ``make signoff``.

.. table:: The release run

   ============================== =================== ============================================================
   Step                           Time (UTC)          Result
   ============================== =================== ============================================================
   wpq_channel, RTL to GDS, views 08:38:58 - 08:42:54 52,586 cells after synthesis, 12,255 of them registers
   S37, sign-off of wpq_channel   08:42:54 - 09:08:03 SIGNOFF PASS: 27 passed, figures recorded
   wpq_top, RTL to GDS            08:43:03 - 08:53:33 34,032 cells after synthesis; routed, filled, extracted, streamed
   S38, sign-off of wpq_top       09:08:06 - 09:55:36 SIGNOFF PASS: 29 passed, figures recorded
   S39, wpq_channel --release     09:08:43 - 09:56:34 SIGNOFF PASS: 28 passed, exit 0
   Own checks                     09:55:36 - 10:00:43 all pass
   S40, wpq_top --release         10:00:43 - 10:46:20 SIGNOFF PASS: 30 passed, exit 0
   ============================== =================== ============================================================

The verdict lines, as the command printed them:

.. code-block:: text

   SIGNOFF PASS wpq_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wpq_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
   SIGNOFF PASS wpq_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wpq_top: 30 passed; not applicable: lock, frozen, antenna, faults

The check ``lock`` is not applicable in a clone with no lock folder beside it, and ``record`` is not applicable
in a run that writes the figures. The release runs compare their figures with those that S37 and S38 wrote. The
partition's figures in S37 equal those of S32 on C24 in the working build, and the top's own-check figures those
of T49: the clone's layouts are those of the working build.

The own checks, as ``make own-checks`` ran them in the clone: four-state reset (3 and 7 items), scan shift through
all 8 and 36 chains, SLVT share (1.49% and 0%), hold buffers (1.75% and 3.89%; worst hold in the check +10.6 and
+8.4 ps at FF), insertion and skew (14 and 16 items, as in the table above), register-file landings (592 within
the supply pins, 0.072 um tall), flat timing (setup +37.5 ps at SS, hold +8.4 ps at FF in func and shift),
partition-ir (worst 0.89% VDD and 0.88% VSS at u_channel0, against 2.0%), and the unit invariants (proved by
k-induction).

Before and after
----------------

The figures below compare the first release run of release 1.1 (S29 and S30 on C22 and T41, design commit
a5b5bf3) with this one (S37 and S38 on C24 and T49, design commit ef9a625), all from the sign-off command's
reports but where a check of the project's own is named.

.. table:: The two release runs of release 1.1

   ============================================ ============================= =============================
   Figure                                       C22, T41 (a5b5bf3)            C24, T49 (ef9a625)
   ============================================ ============================= =============================
   Partition power, SS, workload                17.90 mW                      18.96 mW
   - register files (Liberty and 4 x 1.5 mW)    8.72 mW                       8.72 mW
   - sequential / clock / combinational         5.54 / 3.14 / 0.49 mW         5.56 / 4.20 / 0.48 mW
   - leakage                                    0.70 mW                       1.04 mW
   Top power, SS, workload                      109.63 mW                     114.06 mW
   - four partitions                            71.60 mW                      75.83 mW
   - eight SRAMs (Liberty and 8 x 3 mW)         28.33 mW                      28.34 mW
   - the top's own cells                        9.70 mW                       9.89 mW
   Partition IR, VDD / VSS                      0.235% / 0.221%               0.281% / 0.264%
   Top IR by the command, VDD / VSS             1.27% / 1.24%                 1.34% / 1.27%
   Top IR, partition-ir, current spread         0.83% / 0.85%                 0.89% / 0.88%
   Partition setup, func, SS / TT / FF          +32.5 / +313.0 / +463.1 ps    +42.8 / +330.5 / +476.2 ps
   Partition setup, shift, SS / TT / FF         +553.7 ps at SS               +582.0 / +678.0 / +727.9 ps
   Partition hold, func and shift, SS / TT / FF +31.5 / +18.9 / +9.8 ps       +34.4 / +20.7 / +10.2 ps
   Top setup, func, SS / TT / FF                +34.4 / +201.3 / +271.5 ps    +47.4 / +188.6 / +263.2 ps
   Top setup, shift, SS / TT / FF               +7.292 / \- / +7.600 ns       +7.349 / +7.533 / +7.625 ns
   Top hold, func and shift, SS / TT / FF       +48.2 / +30.5 / +19.3 ps      +46.4 / +23.3 / +8.0 ps
   TNS, every mode and corner, both levels      0                             0
   Flat timing, func setup SS                   +23.6 ps                      +37.5 ps
   Flat timing, hold FF, func / shift           +10.2 / +10.2 ps              +8.4 / +8.4 ps
   Hold cells, partition (own check)            1.95%                         1.75%
   Hold cells, top (own check)                  4.91%                         3.89%
   Partition core_clk, pin to sinks             226.3 - 262.3 ps (36.0)       167.8 - 200.5 ps (32.8)
   Partition mclk, pin to sinks                 306.0 - 312.3 ps (6.3)        267.2 - 272.5 ps (5.3)
   Partition mclk_div2, pin to sinks            305.3 - 331.7 ps (26.4)       286.7 - 314.7 ps (28.0)
   Partition scan_clk spread, shift, SS / FF    36.0 / 33.5 ps                33.3 / 29.8 ps
   Top core_clk, pin to top sinks               453.9 - 507.8 ps (53.9)       401.4 - 458.0 ps (56.6)
   Top cfg_clk, func                            130.9 - 133.6 ps (2.7)        132.1 - 133.9 ps (1.8)
   Top scan_clk spread, shift, SS / FF          61.7 / 49.5 ps                56.6 / 45.4 ps
   Partition mean sinks less the top registers  -6.0 to -24.4 ps              -4.8 to -8.9 ps
   core_clk, top pin to any sink                511.7 ps                      458.0 ps
   core_clk skew across the hierarchy           57.8 ps                       56.6 ps
   SRAM clock lead on the top registers, SS     32.9 - 36.4 ps                31.9 - 36.1 ps
   Partition cells, synthesis / layout          52,586 / 62,768               52,586 / 62,493
   Partition cell area, core, utilization       9,507 um2, 16,040 um2, 65.5%  9,509 um2, 16,040 um2, 65.5%
   Partition die                                16,594 um2                    16,594 um2
   Top cells, synthesis / layout                34,060 / 60,769               34,032 / 59,591
   Top cell area, core, utilization             8,784 um2, 145,800 um2, 59.4% 8,810 um2, 138,886 um2, 62.4%
   Top die                                      150,503 um2                   143,477 um2
   DRC / LVS, both levels                       pass / pass                   pass / pass
   Mutants, partition and top, all / control    30 of 30 / 18 of 20           30 of 30 / 18 of 20
   ============================================ ============================= =============================

The partition's worst setup in shift is a reset input's bounded path (core_rst_n into its synchronizer, bounded
to 952 ps), at +553.7 ps in S29 and +582.0 ps in S37; the release 1.1 documents had given the scan_clk paths'
slack (+7.361 ns) in its place. Hold cells by cluster, from the own check on C24 and T49, in percent of cell
area:

.. table:: Hold cells by cluster

   =========== ======== ===== ======= ==== =====
   Level       Boundary SRAM  Divider Scan Other
   =========== ======== ===== ======= ==== =====
   wpq_channel 0.76     0.22  0.19    0.48 0.11
   wpq_top     1.69     0.43  0.00    0.71 1.07
   =========== ======== ===== ======= ==== =====

Open and unchecked
------------------

- Nothing is left in signoff/pending, and both levels pass their release bars. The hand-off checks (``make
  handoff handoff-checks``, 74 checks) were run in a copy of the release clone after the release run, and pass.
- Thin margins: the top's hold at FF is +8.0 ps in S38 and +8.4 ps by flat timing (+19.3 ps in S30). The route
  stage's repair of the constant nets comes after its hold repair, and the buffers that it added on T48 and T49
  moved cells on a register-port path inside the top; the next change to the stage should repair hold after it.
  The top's core_clk skew and scan_clk spread are 56.6 ps of 60.
- The SLVT clock tree costs each partition 1.06 mW on the workload (0.9 mW of it in the buffers), 4.2 mW at the
  top; no lower-power tree met the 230 ps share in these runs.
- The top's global route ends with 10,349 tracks of soft overflow on 9,920 gcell edges, none short of tracks
  (7,629 on 7,189 edges on T41, with the larger core); the detailed router ends with 0 violations.
- The partition's mclk_div2 register files are clocked 15 to 24 ps after their registers' mean (C22: 14 to 23):
  their port gates are not aimed, since that tree begins at its scan mux.
- The bench's twelve runs take 50 s together against the 40 s that the command notes; the command only notes it.
- Runs T43 to T46, C23 and C25 were judged by the flow and the own checks only; no sign-off run was made on them
  but S33 (power, on C25).
