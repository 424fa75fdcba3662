.. ============================================================================
.. channel-signoff-2.rst : full sign-off of the partition on the frozen RTL
.. ============================================================================

Run S2: full sign-off of wpq_channel on the frozen RTL
=======================================================

The whole sign-off command ran on the partition's layout built from commit 73ca339 (RTL frozen at 2429e49, bench
at f25084e), after the fixes that run S1 called for: the design's macro list, the crossing list, the exception
reasons and bounds (de1e099), wider M5 straps with more cuts over the FIFO macros (73ca339), the FIFO command
queues against the drain rate, the bench's race and PHY reset fixes and the sharper tests that catch the mutants.
Every check passed but record, which fails on a first run because runs/signoff.csv has no row yet.

.. table:: Verdicts of run S2

   =========== ======= =====
   Check       Verdict Items
   =========== ======= =====
   lock        PASS    2
   design      PASS    14
   bench       PASS    17
   coverage    PASS    3
   mutants     PASS    2
   gatesim     PASS    24
   size        PASS    2
   equiv       PASS    6
   rtl         PASS    7
   structure   PASS    6
   crossings   PASS    9
   frozen      N/A     0
   placement   PASS    4
   macros      PASS    7
   grid        PASS    7
   routing     PASS    6
   antenna     N/A     0
   power       PASS    5
   ir          PASS    2
   drc         PASS    3
   lvs         PASS    7
   corners     PASS    11
   parasitics  PASS    3
   slack       PASS    45
   clocks      PASS    16
   electrical  PASS    13
   sdc         PASS    24
   constrained PASS    19
   exceptions  PASS    3
   rebuilt     N/A     0
   levels      N/A     0
   goals       N/A     0
   faults      N/A     0
   record      ERROR   1
   =========== ======= =====

.. table:: Figures of run S1 and run S2

   ============================================ =================== ===================
   Figure                                       S1 (adace7e)        S2 (73ca339)
   ============================================ =================== ===================
   Setup slack, worst mode and corner           +52.1 ps            +60.2 ps
   Hold slack, worst mode and corner            +9.6 ps             +9.0 ps
   Static IR drop, worst rail                   0.566% (limit 0.5%) 0.436%
   Power on the workload, SS                    37.9 mW             38.4 mW
   Synthesized cells                            59,024              60,605
   Cell area                                    9,768 um2           10,025 um2
   Utilization                                  \-                  61.4%
   Mutants caught, all / control                22 of 30 / \-       28 of 30 / 18 of 20
   Line / branch coverage                       \-                  99.8% / 99.6%
   DRC markers in rules that stock blocks break \-                  19,893 (not judged)
   ============================================ =================== ===================

Figures that rest on the register file's typical-only view (10% derate) are estimates. Not judged by the command
and left to the project's own checks: scan shift, the four-state reset, SLVT and hold-buffer share, insertion
delay and skew against the plan, and flat timing with the top.

The report (report.json of the run) reads as follows for its verdict and its one miss.

.. code-block:: text

   "verdict": "FAIL"
   record  error  runs/signoff.csv has no row for wpq_channel: run once with --record, and commit it
