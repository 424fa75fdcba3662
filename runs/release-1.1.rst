.. ============================================================================
.. release-1.1.rst : power recovery, integration and release 1.1
.. ============================================================================

Runs C21, C22, T39 to T41 and S27 to S31: release 1.1
=====================================================

Release 1.1 cuts the partition's power at its cause, which also takes down the top's static IR drop, and closes
the rows left open at release 1.0. Its design is commit a5b5bf3 (a5b5bf37f42efe5aa4745f7bc838d8ee33cba071), built as layouts C22
and T41.

Cause
-----

The release 1.0 run (S15 on C17, S16 on T34, SS, on the bench's workload) gave the partition 38.40 mW, of which
22.13 mW were the four register files. Their Liberty view charges its internal power on every edge of wclk and
rclk, whether the port is accessed or not, and the command adds the specification's 1.5 mW to each. No register
of the partition was on a gated clock: the 79 match entries loaded through enable multiplexers on the free clock,
and the search key and its copies loaded on every cycle, so the compare tree of every entry toggled on idle
cycles. At the top, 153.6 mW of the 211.4 mW were the four partitions, and the eight SRAMs counted their full
clock power although bank 1 had no access on the workload. The partitions' current pulled the M7 straps down at
u_channel3, where the command read 2.68% of static drop against the top's 2.0% share.

Changes
-------

The changes and the runs that measured them are listed below. Function did not move: the locked bench's twelve
runs pass unchanged on RTL, synthesized and final netlists, with 3.000 cycles a line written, 4.000 drained and
a read-hit latency of 10 cycles.

.. table:: Changes of release 1.1

   ================== ======================================================================== ===============
   Commit             Change                                                                   Runs
   ================== ======================================================================== ===============
   481394a, 86423de   A clock gate in front of each SRAM, opened only when its bank is         T35
                      accessed
   87e043f, 750c29d   Register-file landings 0.072 um tall inside the 0.096 um supply bars      C18, T36, S24
   eb0d0d0, b8e819a,  scan_clk lag buffers ahead of the partition's clock muxes, the core_clk  C19, C20,
   d64aede            pin's lag in the partition's shift constraints, the spread judged         T37, T38
   975c2de            The top's partition scan_clk feeds and the cfg_clk lag ahead of the      T37, T38
                      muxes
   3536e3c, 418154a   Clock gates on the register-file ports, match entries, search and        C21, S27
                      compare stages, remap table, drain words and read words of the partition
   6956f54, 9f589fe   scan_en and scan_mode repaired for slew with their case analysis lifted  C22, S28
   282845e, c038295   The SRAM band's gaps at 16.0 um, then back to 19.5 um                    T39 to T41
   249b9c3 to a5b5bf3 Invariant units wpq_line_store and wpq_channel (mutant 14)               \-
   941c120, 9cf98a1   Extra bench wpq_deep_queue_tb (successor_chain, spare_refailure)         S29
   ================== ======================================================================== ===============

Integration
-----------

C21 was the first partition with the clock gates. Its sign-off run S27 (``--record``) passed every check but
electrical: 21 pins of the scan_en tree, which now also feeds the 310 clock gates' test pins, had up to 344 ps of
slew against 320 ps. Both modes hold scan_en by case analysis, so the timer passed those nets by, as it had at the
top in run T25. The global route stage now repairs them with the constants lifted, and on C22 the electrical
check passes (S28, ``--only electrical``, 13 of 13 items).

The partition shrank with the enable multiplexers gone, from 123.39 to 115.13 um of core width at the same 64%
sizing rule (65.5% as routed). The top's 2:1 core is as tall as its stack of PHY strip, partition row, SRAM band
and two band gaps of 19.5 um, so on T39 (on C21) and T41 (on C22) the same 540 x 270 um core held 59.4%
against the top's 62%. With the gaps at 16.0 um (T40, on C22) the core came down to 527.04 x 263.52 um at 62.5%,
but hold repair took 5.12% of cell area against the 5% limit and setup at SS fell to +13.7 ps in the flow. T41,
with 19.5 um gaps, is the released layout, and the utilization miss is listed in the pending list
(``wpq_top_floorplan_utilization``).

Release run
-----------

The release run was made from a fresh clone of a5b5bf3 with no ``build/`` folder, on 15 cores and 47 GB, with the
sign-off command at version 1.6d. ``make signoff SIGNOFF_FLAGS=--record`` ran from 02:47:32 to 04:44:28 UTC and
ended with ``checks: 2 passed, 1 failed``. It rebuilt both levels from RTL to GDS and ran the whole sign-off command at each
level, partition first, writing each level's figures to runs/signoff.csv, then the project's own checks. The
top's layout was built in the same clone while S29 ran, from 02:51:34 to 03:01:30, with the same make targets that
``make signoff`` asks for, which then found it up to date. The partition's release bars ran in the same clone
beside S30, against the figures that S29 had just written.

.. table:: The release run

   ============================== =================== ============================================================
   Step                           Time (UTC)          Result
   ============================== =================== ============================================================
   wpq_channel, RTL to GDS, views 02:47:32 - 02:51:27 52,586 cells after synthesis, 12,255 of them registers
   S29, sign-off of wpq_channel   02:51:27 - 03:18:18 SIGNOFF PASS: 27 passed, figures recorded
   wpq_top, RTL to GDS            02:51:34 - 03:01:30 routed, filled, extracted and streamed with the partition
   S30, sign-off of wpq_top       03:18:18 - 04:41:55 SIGNOFF PASS: 29 passed, figures recorded
   S31, wpq_channel --release     03:18:56 - 04:11:20 SIGNOFF PASS: 28 passed, exit 0
   Own checks                     04:41:55 - 04:44:28 insertion-delay-wpq_top fails, see below
   ============================== =================== ============================================================

The verdict lines, as the command printed them:

.. code-block:: text

   SIGNOFF PASS wpq_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wpq_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
   SIGNOFF PASS wpq_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The check ``lock`` is not applicable in a clone with no lock folder beside it, and ``record`` is not applicable
in a run that writes the figures. S31 compares its figures with those that S29 wrote, and passes. The layouts of
the clone equal those of the working build (C22 and T41): their DEF, netlist and Liberty files are the same byte
for byte.

The own checks stop at their first failing target, so ``make own-checks`` ended at insertion-delay-wpq_top, which
fails on the top's clock split at u_channel1 and u_channel2 (20.6 and 24.4 ps against 20 ps), the top's scan_clk
spread in shift (61.7 ps against 60 ps) and the partition's core_clk tree share (262.3 ps against 230 ps). Every
check before it passed. The checks after it were run in the same clone at 04:49 with ``make -k
macro-landings-wpq_channel flat-timing partition-ir invariants`` and all passed. The top's release bars (``signoff
run signoff/wpq_top.toml --release``) were not run: the run takes some 80 minutes, which did not fit before the
release had to be closed.

Before and after
----------------

The figures below compare the release 1.0 runs (S15 and S16 on C17 and T34) with the release 1.1 runs (S29 and
S30 on C22 and T41), all from the sign-off command's reports but where a check of the project's own is named.

.. table:: Release 1.0 against release 1.1

   ============================================ ============================= =============================
   Figure                                       Release 1.0 (C17, T34)        Release 1.1 (C22, T41)
   ============================================ ============================= =============================
   Partition power, SS, workload                38.40 mW                      17.90 mW
   - register files (Liberty and 4 x 1.5 mW)    22.13 mW                      8.72 mW
   - sequential / clock / combinational         11.05 / 4.71 / 0.52 mW        5.54 / 3.14 / 0.49 mW
   - leakage                                    0.67 mW                       0.70 mW
   Top power, SS, workload                      211.39 mW                     109.63 mW
   - four partitions                            153.62 mW                     71.60 mW
   - eight SRAMs (Liberty and 8 x 3 mW)         47.76 mW                      28.33 mW
   - the top's own cells                        10.01 mW                      9.70 mW
   Partition IR, VDD / VSS                      0.407% / 0.367%               0.235% / 0.221%
   Top IR by the command, VDD / VSS             2.68% / 2.61% (open)          1.27% / 1.24%
   Top IR, partition-ir, current spread         1.89% / 1.96%                 0.83% / 0.85%
   Partition setup, func, SS / TT / FF          +31.4 / +303.0 / +451.3 ps    +32.5 / +313.0 / +463.1 ps
   Partition setup, shift, SS / FF              +7.244 / +7.512 ns            +7.361 / +7.552 ns
   Partition hold, func and shift, SS / TT / FF +27.8 / +17.2 / +9.3 ps       +31.5 / +18.9 / +9.8 ps
   Top setup, func, SS / TT / FF                +58.2 / +184.8 / +257.4 ps    +34.4 / +201.3 / +271.5 ps
   Top setup, shift, SS / FF                    +7.218 / +7.569 ns            +7.292 / +7.600 ns
   Top hold, func, SS / TT / FF                 +49.9 / +29.0 / +16.1 ps      +48.2 / +30.5 / +19.3 ps
   Top hold, shift, SS / TT / FF                +49.9 / +31.4 / +19.2 ps      +48.2 / +30.5 / +19.3 ps
   TNS, every mode and corner, both levels      0                             0
   Flat timing, func setup SS                   +25.1 ps                      +23.6 ps
   Flat timing, hold FF, func / shift           +9.3 / +6.9 ps                +10.2 / +10.2 ps
   Hold cells, partition (own check)            1.56%                         1.95%
   Hold cells, top (own check)                  3.38%                         4.91%
   Partition core_clk, pin to sinks             171.3 - 215.0 ps (43.7)       226.3 - 262.3 ps (36.0)
   Partition mclk, pin to sinks                 297.4 - 305.6 ps (8.1)        306.0 - 312.3 ps (6.3)
   Partition mclk_div2, pin to sinks            278.3 - 332.1 ps (53.8)       305.3 - 331.7 ps (26.4)
   Partition scan_clk spread, shift, SS / FF    197.5 / 112.9 ps              36.0 / 33.5 ps
   Top core_clk, pin to top sinks               skew 31.7 ps                  453.9 - 507.8 ps (53.9)
   Top cfg_clk, func                            599.6 - 600.9 ps (1.3)        130.9 - 133.6 ps (2.7)
   Top scan_clk spread, shift, SS               38.4 ps                       61.7 ps
   core_clk, top pin to any sink                476.1 ps                      511.7 ps
   core_clk skew across the hierarchy           58.3 ps                       57.8 ps
   SRAM clock lead on the top registers, SS     12.8 - 15.6 ps                32.9 - 36.4 ps
   Partition cells, synthesis / layout          60,605 / 70,536               52,586 / 62,768
   Partition cell area, core, utilization       10,062 um2, 17,191 um2, 64.4% 9,507 um2, 16,040 um2, 65.5%
   Partition die                                17,763 um2                    16,594 um2
   Top cells, synthesis / layout                34,446 / 59,272               34,060 / 60,769
   Top cell area, core, utilization             8,721 um2, 145,800 um2, 62.6% 8,784 um2, 145,800 um2, 59.4%
   Top DRC (M4.W.3) / LVS                       264 markers (open) / pass     0 / pass
   Partition DRC / LVS                          pass / pass                   pass / pass
   Mutants, partition, all / control            30 of 30 / 18 of 20           30 of 30 / 18 of 20
   Mutants, top, all / control                  29 of 30 / 18 of 20           30 of 30 / 18 of 20
   ============================================ ============================= =============================

Hold cells by cluster, from the own check on C22 and T41, in percent of cell area:

.. table:: Hold cells by cluster

   =========== ======== ===== ======= ==== =====
   Level       Boundary SRAM  Divider Scan Other
   =========== ======== ===== ======= ==== =====
   wpq_channel 0.79     0.29  0.19    0.58 0.11
   wpq_top     2.57     0.70  0.00    0.47 1.17
   =========== ======== ===== ======= ==== =====

Open and unchecked
------------------

- The top's release bars were not run (see above).
- Four rows stay in signoff/pending: the top's utilization (59.4% against 62%; T40 met 62.5% but missed the
  hold-buffer limit), the top's clock split at u_channel1 and u_channel2 (20.6 and 24.4 ps against 20 ps), the
  top's scan_clk spread in shift (61.7 ps against 60 ps) and the partition's core_clk tree share (262.3 ps
  against 230 ps). Each was measured once on these layouts, and no second attempt at any of them was made.
- Thin margins: hold cells at the top (4.91% of 5%), flat hold at FF (+10.2 ps) and the partition's setup at SS
  (+32.5 ps).
- The top's global route leaves 7,629 tracks of soft overflow on 7,189 edges (none short of tracks), against
  1,977 edges on T34; the detailed router ends with 0 violations.
- The bench's twelve runs take 52 s together against the 40 s that the command asks for, and the extra bench adds
  about 8 s; the command only notes it.
- Mutant 14 of release 1.0 is not in the new draw. Its proof holds in functional mode only, and the step from the
  two unit properties to the top's ports is an argument in the specification, Section 17.4.
- No CI run was made on the release commit before it was closed. The CI targets were run one by one on the
  working build of the same layouts (floorplan, flow gates, early checks, equivalence and their self-tests, all
  passing), and the function checks are those of S29 and S30.
