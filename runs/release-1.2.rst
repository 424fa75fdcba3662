.. ============================================================================
.. release-1.2.rst : runs C26 to C28, T50 to T53 and S41 to S51
.. ============================================================================

Runs C26 to C28, T50 to T53 and S41 to S51: the port rules mended at both levels
==================================================================================

Release 1.2 mends five faults of the RTL that the ports of wpq_top showed with MATCH_ENTRIES at 79 and at 160.
Each is caught by a run of the testbench wpq_port_rules_tb, which both sign-off configurations list as an extra
bench and which fails on the RTL of release 1.1 (specification, Section 17.4). The RTL changes touch both
levels, so both were laid out again from RTL; no ECO or metal change was made, and none from earlier releases
stands in the tree. Every layout run was made on 15 cores with the stages at 8 threads, and every sign-off run
with the command at version 1.6d.

Faults and mends
----------------

The five faults, their causes and the mends of commit f85e8ed are given below. The runs of the new bench that
show them, with the first check that fails on the RTL of release 1.1, are in the last column.

.. table:: Faults of release 1.1 and their mends

   ====================================== ================================================ ============================
   Fault                                  Cause and mend                                   Run, first failing check
   ====================================== ================================================ ============================
   A remap entry freed only after the     remap_ack waited until the beats in the request  remap_release_deadlock: no
   request port moved: a deadlock when    buffer at the acceptance had left the ingress    transfer on any port for
   the channel's own requests filled the  register. The top now keeps the accepted report  1,001 ns; remap_release_race:
   buffer, and a request for L held on    for a cycle and moves every request for L in the the read of L returned L's
   the port going to L                    buffer or held on the port to S, so remap_ack    old data, the write of L went
                                          waits only for searches already dispatched       to L
   SPARE_NEXT written while a channel's   the partition's pin register, held in reset      spare_load_in_reset,
   core logic still waits for the media   until the media side has finished its line,      spare_load_mclk_stopped:
   side after a core reset is lost        dropped the one-cycle load. It now holds the     CHANNEL_STATUS 0 after the
                                          load until the core modules leave reset          reset
   A register access cut by a core reset  the register port took the acknowledge still in  reg_access_across_reset:
   acknowledged during the reset          its synchronizer. core_rst_n is now synchronized reg_ack 1 at a cfg_clk edge
                                          into cfg_clk, gates reg_ack, and an acknowledge  while core_rst_n is 0
                                          is taken only three cycles after the reset
   PHY lane controls 1 while mclkN_rst_n  registers cleared only by the synchronous media  phy_lanes_in_reset: readies
   is 0                                   reset at an mclk edge. They are now gated with   1 ps after the fall
                                          the mclk reset synchronizer's output, which
                                          falls with the pin
   A media response held for as long as   forwarded lines always went first between        response_starvation: no
   hits keep coming                       responses. A media line that has waited through  response 502 ns after its
                                          one forwarded line now goes next                 line reached the channel
   ====================================== ================================================ ============================

The bench's eight runs pass on the mended RTL at 79 and at 160 entries (``make bench-port-rules``), in
Verilator from zero, one and random starts and in the four-state simulator at 79. The main bench's twelve runs
pass unchanged, with 3.000 cycles a line written, 4.000 mclk_div2 cycles a line drained and a 10-cycle hit.

Layout runs
-----------

C26 is the partition from the mended RTL with the flow of release 1.1. It signed off in S41 (SIGNOFF PASS, 29
passed). Its worst static drop is 0.483% VDD and 0.477% VSS of the 0.5% limit, at an mclk leaf buffer
(clkbuf_leaf_22 at 95.6, 5.1 um) in the row segment east of the rx FIFO's low register file, where C24 had
0.281%; the average drop is 0.02%. The placement of the mclk tree's leaves moved the hot spot, and nothing in the
grid changed.

T50 is the top on C26 with the flow of release 1.1. Its own insertion check failed three items:

.. code-block:: text

   FAIL core_clk_skew                  68.4 ps (at most 60 ps)
   FAIL scan_clk_spread                75.0 ps over all sinks (at most 60 ps)
   FAIL scan_clk_skew_core_clk         68.4 ps, 13759 sinks, insertion 715.9 to 784.3 ps (at most 60 ps)

Reading the extracted clock arrivals of T50 in a probe of its route stage showed three aims that the earlier
stages make on estimates and that the extracted wires moved:

.. table:: Aims on T50, estimated against extracted

   ============================================= ============== ============== =========
   Figure                                        Estimate       Extracted      Aim
   ============================================= ============== ============== =========
   SRAM branch ahead of the registers' mean      32.7 ps (GR)   45.7 ps        35 ps
   core_clk registers' mean in shift             791.6 ps (PL)  764.6 ps       \-
   cfg_clk registers' mean in shift              788.0 ps (PL)  789.7 ps       core_clk
   u_channel0 / u_channel3 mean sink, split      +0.7 / +4.5 ps -18.9 / -11.6  0 ps
   ============================================= ============== ============== =========

The global routes had foretold the SRAM lead within 1 ps on the layouts of release 1.1. The route stage of
commit 7341bef now aims all three again after its first detailed route: the SRAM tap buffer is sized on the
extracted wires themselves (a size swap keeps every wire: BUFx6f gave 45.7 ps and BUFx4f 34.3 ps), and a cfg_clk
lag buffer is taken away or a partition trim buffer added at the pin where the change that placement estimates
give it, added to the extracted figure, brings the figure nearer its aim. The changed nets are routed and
extracted again before the stage's hold and setup repairs. On T51 the stage printed:

.. code-block:: text

   SRAM branch on extracted wires: 45.7 ps ahead of the registers, 34.3 ps through BUFx4f_ASAP7_75t_L
   cfg_clk leg on extracted wires: 1 lag buffers taken away, cfg_clk registers -9.7 ps from the core_clk registers in shift
   u_channel0 core_clk pin on extracted wires: mean sink -18.9 ps from the top registers' mean, +4.1 ps after 1 trim buffers
   u_channel3 core_clk pin on extracted wires: mean sink -11.6 ps from the top registers' mean, +11.1 ps after 1 trim buffers
   after the aims: SRAM branch 33.3 ps ahead of the registers, cfg_clk registers -8.9 ps from the core_clk registers in shift

T51 passed every own check, and S43 on C26 and T51 passed 30 checks, with one failure: ``record``, which compares
the figures with those that release 1.1 recorded, failed on the synthesized cells (35,494 against 34,020 within
680) and the excepted endpoints (776 against 764). Both grew with the RTL: the redirect registers and
comparators in the ingress, and the register port's core reset synchronizer. The release run below records the
new figures.

The partition's timing view, C27 and C28
----------------------------------------

The hand-off checks on C26 (``make handoff handoff-checks``) then failed on the partition's timing view, which
read the lane controls far earlier than flat timing of the same layout:

.. code-block:: text

   FAIL setup_SS    760 ports, view minus flat +136.1 ps at phy_tx_valid (bound 4.0 ps)
   FAIL setup_TT    760 ports, view minus flat +82.6 ps at phy_tx_valid (bound 4.0 ps)
   FAIL setup_FF    760 ports, view minus flat +49.1 ps at phy_tx_cmd_valid (bound 4.0 ps)
   FAIL hold_FF     760 ports, view minus flat +4.6 ps at phy_rx_rsp_ready (bound 4.0 ps)

The gate of working commit 2758ff2 took the media reset, which its synchronizers launch on mclk_div2, a clock generated
inside the partition; the view's arcs count from the mclk pin through mclk registers only, so the later path
through the synchronizer was left out. The partition's own sign-off and flat timing saw it and met it (+357 ps
against the lanes' budget on C26), so only the view was wrong. The RTL of f85e8ed gates the four controls with the
mclk reset synchronizer's output instead. It falls at once with mclkN_rst_n too, opens at the second mclkN edge
after the release, three edges before the registers behind it leave reset, and is launched on mclk. The
port-rule bench's eight runs and the main bench's twelve pass with it at both sizes. Working commit e9e7515 held the RTL, flow,
constraints and sign-off configuration of baecb16, and a first release
run from a clean clone of it made C27 and T52 and signed them off (S44 to S47, all SIGNOFF PASS). That commit is
not in the history, so the release run below repeats it on baecb16: C28 and T53 give the figures of C27 and T52
one for one, in runs/signoff.csv, in every own check, in the route stage's prints and in both layout pictures.

Before and after
----------------

The figures below compare release 1.1 (S37 and S38 on C24 and T49) with release 1.2 (S48 and S49 on C28 and
T53, from the release run), from the sign-off command's reports but where a check of the project's own is named.

.. table:: Release 1.1 and release 1.2

   ============================================ ============================= =============================
   Figure                                       C24, T49 (ef9a625)            C28, T53 (baecb16)
   ============================================ ============================= =============================
   Partition power, SS, workload                18.96 mW                      18.95 mW
   - register files / sequential / clock        8.72 / 5.56 / 4.20 mW         8.72 / 5.53 / 4.19 mW
   - combinational / leakage                    0.48 / 1.04 mW                0.50 / 1.07 mW
   Top power, SS, workload                      114.06 mW                     114.65 mW
   - four partitions / eight SRAMs / own cells  75.83 / 28.34 / 9.89 mW       75.79 / 28.35 / 10.51 mW
   Partition IR, VDD / VSS                      0.281% / 0.264%               0.434% / 0.384%
   Top IR by the command, VDD / VSS             1.34% / 1.27%                 1.34% / 1.28%
   Top IR, partition-ir, current spread         0.89% / 0.88%                 0.89% / 0.88%
   Partition setup, func, SS / TT / FF          +42.8 / +330.5 / +476.2 ps    +50.8 / +321.5 / +469.2 ps
   Partition setup, shift, SS / TT / FF         +582.0 / +678.0 / +727.9 ps   +446.9 / +592.0 / +672.5 ps
   Partition hold, func and shift, SS / TT / FF +34.4 / +20.7 / +10.2 ps      +31.8 / +19.3 / +10.2 ps
   Top setup, func, SS / TT / FF                +47.4 / +188.6 / +263.2 ps    +43.1 / +188.5 / +261.7 ps
   Top setup, shift, SS / TT / FF               +7.349 / +7.533 / +7.625 ns   +7.299 / +7.477 / +7.582 ns
   Top hold, func and shift, SS / TT / FF       +46.4 / +23.3 / +8.0 ps       +37.8 / +19.2 / +7.5 ps
   TNS, every mode and corner, both levels      0                             0
   Flat timing, func setup SS                   +37.5 ps                      +14.9 ps
   Flat timing, hold FF, func / shift           +8.4 / +8.4 ps                +9.4 / +9.4 ps
   Hold cells, partition / top (own check)      1.75% / 3.89%                 1.79% / 3.40%
   Partition core_clk, pin to sinks             167.8 - 200.5 ps (32.8)       166.5 - 198.7 ps (32.2)
   Partition mclk / mclk_div2, pin to sinks     267.2 - 272.5 / 286.7 - 314.7 281.4 - 286.9 / 299.6 - 323.9
   Partition scan_clk spread, shift             33.3 ps                       34.5 ps
   Top core_clk skew, SRAM pins included        56.6 ps                       51.7 ps
   Top scan_clk spread, shift                   56.6 ps                       51.7 ps
   Partition mean sinks less the top registers  -4.8 to -8.9 ps               -2.9 to +2.9 ps
   core_clk, top pin to any sink                458.0 ps                      514.9 ps
   core_clk skew across the hierarchy           56.6 ps                       51.7 ps
   Partition cells, synthesis / layout          52,586 / 62,493               52,756 / 63,169
   Top cells, synthesis / layout                34,032 / 59,591               35,417 / 60,880
   Partition die                                117.288 x 141.480 um          117.396 x 141.480 um
   Top utilization                              62.4%                         62.6%
   Top global route soft overflow               10,349 tracks, 9,920 edges    19,537 tracks, 18,269 edges
   DRC / LVS, both levels                       pass / pass                   pass / pass
   Mutants, partition, all / control            30 of 30 / 18 of 20           30 of 30 / 18 of 20
   Mutants, top, all / control                  30 of 30 / 18 of 20           30 of 30 / 19 of 20
   Coverage, top, lines / branches              99.8% / 99.6%                 99.8% / 99.4%
   ============================================ ============================= =============================

The working-build runs of the mended RTL with the lane controls gated by the media reset gave, on C26 and T51: partition 19.01 mW, 0.483% VDD
(at an mclk leaf buffer beside a register file), setup +35.2 ps, hold +10.0 ps; top 114.52 mW, setup +37.2 ps,
hold +6.2 ps, core_clk skew 54.5 ps, splits +4.8 to +13.2 ps, flat setup +20.8 ps. The flat setup of T53 is on a
partition's core_rst_n recovery path, bounded to one core_clk period.

Hold cells by cluster, from the own check on C28 and T53, in percent of cell area:

.. table:: Hold cells by cluster

   =========== ======== ===== ======= ==== =====
   Level       Boundary SRAM  Divider Scan Other
   =========== ======== ===== ======= ==== =====
   wpq_channel 0.83     0.22  0.20    0.41 0.12
   wpq_top     1.25     0.65  0.00    0.58 0.91
   =========== ======== ===== ======= ==== =====

On T53 the route stage's aims printed the following. The trim buffer at u_channel3 brought a pin that the tree
had left 43 ps early within 3 ps, which the 20 ps split would otherwise have failed:

.. code-block:: text

   SRAM branch on extracted wires: 24.0 ps ahead of the registers, 33.2 ps through BUFx6f_ASAP7_75t_L
   cfg_clk leg on extracted wires: 0 lag buffers taken away, cfg_clk registers -2.1 ps from the core_clk registers in shift
   u_channel3 core_clk pin on extracted wires: mean sink -43.0 ps from the top registers' mean, -3.8 ps after 1 trim buffers
   after the aims: SRAM branch 32.6 ps ahead of the registers, cfg_clk registers -1.6 ps from the core_clk registers in shift

Release run
-----------

From a fresh clone of baecb16 with no ``build/`` folder, on 15 cores with the command at version 1.6d, ``make
signoff SIGNOFF_FLAGS=--record`` ran from 06:11:20 to 08:00:43 UTC and ended with ``checks: 3 passed, 0
failed``. It rebuilt both levels from RTL (C28 and T53), and the layouts in it are those measured above.

.. code-block:: text

   SIGNOFF PASS wpq_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wpq_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
   SIGNOFF PASS wpq_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wpq_top: 30 passed; not applicable: lock, frozen, antenna, faults

S48 (wpq_channel) ended at 06:49:58 and S49 (wpq_top) at 07:56:00, each writing its figures to runs/signoff.csv;
the file equals, figure for figure, the one that S44 and S45 wrote on C27 and T52. S50, the partition's release
bars, ran beside S49 from 06:52:02 to 07:22:55 and compared its figures with S48's. S51 ran the top's release
bars after ``make signoff`` from 08:00:45 to 08:48:04. The own checks, as ``make own-checks`` ran them in the clone:
four-state reset (3 and 7 items), scan shift through all 8 and 36 chains, SLVT share (1.50% and 0%), hold buffers
(1.79% and 3.40%; worst hold in the check +10.7 and +9.4 ps at FF), insertion and skew (as above), register-file
landings (592 within the supply pins, 0.072 um tall), flat timing (setup +14.9 ps at SS, hold +9.4 ps at FF in
func and shift), partition-ir (worst 0.89% VDD and 0.88% VSS at u_channel0, against 2.0%), and the unit
invariants (proved by k-induction).
In the same clone after S51, ``make handoff handoff-checks`` gathered the hand-off views of C28 and T53 and passed
all 74 of their own checks (exit 0).

Open and unchecked
------------------

- Nothing is left in signoff/pending.
- Thin margins: flat setup is +14.9 ps at SS, on u_channel3's core_rst_n recovery path; the partition's static
  drop is 0.434% of 0.5% at one clock cell (0.483% on C26); the top's hold at FF is +7.5 ps in S49 and +9.4 ps
  by flat timing; the top's core_clk skew and scan_clk spread are 51.7 ps of 60.
- The route stage judges a partition trim buffer by the change that placement estimates give it. On T51 it kept
  one at u_channel3 on a predicted gain of 0.5 ps, and the pin ended 1.6 ps further from the aim on the
  extracted wires than without it (13.2 ps late, within the 20 ps split).
- The top's global route ends with 19,537 tracks of soft overflow on 18,269 gcell edges on T53 and T52 (7,922 on T51 and
  10,349 on T49), none short of tracks; the detailed router ends with 0 violations.
- The partition's mclk_div2 register files are clocked 12 to 19 ps after their registers' mean, as in release
  1.1.
- The main bench's twelve runs took 60 to 73 s in S48 to S50 against the 40 s that the command notes, and
  the port-rule bench adds about 40 s at 79 entries; the command only notes it.
- CI: ``.ci/run`` with an empty HOME on a clean clone of e08c9d9 (the release documents, after baecb16 and its
  record) passed 15 of 15 checks from 09:11:04 to 09:42:51 UTC (1,907 s) on the same machine.
- Runs S42 (sign-off of T50, stopped when T51 replaced it) and a first release run of working commit f462894
  (stopped when the view fault was found) are not counted. S44 to S47, the release run of working commit
  e9e7515, passed and gave the figures that S48 to S51 repeat; the release record is that of baecb16.
