.. ============================================================================
.. release-1.0.rst : the release run of release 1.0 from a clean checkout
.. ============================================================================

Runs S15 to S22: release 1.0
============================

Release 1.0 is commit 5b1a565 (5b1a565c138a466df16fc9bffb4da756a76d5fa6), tagged ``v1.0``. Its RTL is the
RTL frozen at 2429e49 and its flow that of commit 0bd813e. The release run was made from a fresh clone of that
commit, with no ``build/`` folder, on 15 cores and 47 GB, with the sign-off command at version 1.6d (runs S15
to S18). The logs of that run were lost with the build machine's cache before the end time of S18 was written
down, so the release run was made once more from another fresh clone of the same commit, with the hand-off views
built after it (runs S19 to S22, `The release run repeated`_). Both runs gave the same verdicts and figures.
Every figure below was read from the runs' own reports.

Runs
----

``make signoff`` ran once, from 05:15:31 to 07:05:19 UTC (1 h 49 min 48 s wall clock), and ended with
``checks: 3 passed, 0 failed``. It rebuilt both levels from RTL to GDS and ran the whole sign-off command at each
level, partition first, then the project's own checks:

.. table:: The release run, ``make signoff``

   ============================== =================== ============================================================
   Step                           Time (UTC)          Result
   ============================== =================== ============================================================
   wpq_channel, RTL to GDS, views 05:15:31 - 05:20:25 60,609 cells after synthesis, 12,255 of them registers
   S15, sign-off of wpq_channel   05:20:25 - 05:35:54 SIGNOFF PASS: 28 passed
   wpq_top, RTL to GDS            05:35:54 - 05:55:06 routed, filled, extracted and streamed with the partition
   S16, sign-off of wpq_top       05:55:06 - 06:56:44 SIGNOFF OPEN: 28 passed; open: ir, drc
   Own checks                     06:56:53 - 07:05:19 all pass (``make own-checks``)
   ============================== =================== ============================================================

The make target passes on SIGNOFF OPEN, since the command exits 0 when all that failed is on the pending list. The
verdict lines, as the command printed them:

.. code-block:: text

   SIGNOFF PASS wpq_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN wpq_top (not signed off): 28 passed; open: ir, drc; not applicable: lock, frozen, antenna, faults

The ``--release`` runs were made in the same clone, each with an output folder of its own:

.. table:: The release bars, ``signoff run signoff/NAME.toml --release``

   ======================== =================== ===== ==========================================================
   Run                      Time (UTC)          Cores Verdict
   ======================== =================== ===== ==========================================================
   S17, wpq_channel         06:20:31 - 06:51:47 4     SIGNOFF PASS: 28 passed, exit 0 (beside S16)
   S18, wpq_top             07:07:00 - not kept 8     SIGNOFF FAIL: 28 passed; failed: ir, drc; exit 1
   ======================== =================== ===== ==========================================================

With ``--release`` the command allows nothing open, so the two items that are open on tool rows of the pending
list fail S18:

.. code-block:: text

   SIGNOFF FAIL wpq_top (not signed off): 28 passed; failed: ir, drc; not applicable: lock, frozen, antenna, faults

S17 ran beside S16 with a raised out-of-memory score, so that the kernel would stop it rather than S16. An
earlier attempt at the top's ``--release`` run, in the development tree while S15 ran, was stopped by the kernel
for memory after five minutes; it gave no verdict and is not counted.

The lock check is not applicable in a clone outside the project's work area, as the command says. The command's
``signoff lock`` comparison was run in the development tree at the release commit and gave LOCK PASS.

The same layouts as C17 and T34
-------------------------------

The flows repeat exactly at a fixed thread count. The release run's DEF, routed netlist, synthesized netlist and
parasitics of both levels, and the partition's abstract and timing views, are byte for byte those of layouts C17
and T34. Its GDS of both levels differs only in the dates of the library and structure header records: with those
records' dates left out, both streams hash the same. The comparison was made by hand for this record and is not a
committed check.

Every figure of S15 and S17 equals that of S13, and every figure of S16 equals that of S14, except the
simulator's own run time (98 and 99 figures compared in the reports). The own checks gave the same figures as on
C17 and T34 at commit 0ca5bec.

The release run repeated
------------------------

The second release run, from another fresh clone of 5b1a565 with no ``build/`` folder, on the same machine and
with the same command version, ran ``make signoff`` from 14:06:07 to 16:11:25 UTC (2 h 5 min 18 s) and ended with
``checks: 3 passed, 0 failed``:

.. table:: The release run repeated, ``make signoff``

   ============================== =================== ============================================================
   Step                           Time (UTC)          Result
   ============================== =================== ============================================================
   wpq_channel, RTL to GDS, views 14:06:07 - 14:08:41 routed, filled, extracted, streamed, views at SS, TT and FF
   S19, sign-off of wpq_channel   14:08:41 - 14:33:56 SIGNOFF PASS: 28 passed
   wpq_top, RTL to GDS            14:33:56 - 14:45:06 routed, filled, extracted and streamed with the partition
   S20, sign-off of wpq_top       14:45:06 - 16:06:14 SIGNOFF OPEN: 28 passed; open: ir, drc
   Own checks                     16:06:14 - 16:11:25 all pass (``make own-checks``)
   ============================== =================== ============================================================

.. table:: The release bars repeated, ``signoff run signoff/NAME.toml --release``

   ======================== =================== ===== ==========================================================
   Run                      Time (UTC)          Cores Verdict
   ======================== =================== ===== ==========================================================
   S21, wpq_channel         14:54:34 - 15:35:52 4     SIGNOFF PASS: 28 passed, exit 0 (beside S20)
   S22, wpq_top             16:11:29 - 17:30:08 8     SIGNOFF FAIL: 28 passed; failed: ir, drc; exit 1
   ======================== =================== ===== ==========================================================

The verdict lines of S19 and S20 are those of S15 and S16 above, word for word. S22 printed:

.. code-block:: text

   SIGNOFF FAIL wpq_top (not signed off): 28 passed; failed: ir, drc; not applicable: lock, frozen, antenna, faults

Each level's sign-off report of the repeat gives the figures written down from the first release run: slack per
mode and corner, IR drop, power, mutants and DRC markers, and the figures line that the command's record check
compares with ``runs/signoff.csv``, which passed at both levels. One figure had been written down wrong from the
first run, the partition's setup slack in shift mode, copied from the recovery row (+0.677 ns at SS); the repeat
reports +7.244 ns, and the table below takes that figure. The own checks gave the figures listed under `Figures of
the release`_ below, one for one.

After S22, ``make handoff handoff-checks`` ran in the same clone from 17:30:08 to 17:31:47 UTC and exited 0. It
gathered the 22 hand-off views of both levels (GDS, routed netlist, abstract LEF, Liberty and parasitics at SS, TT
and FF, and the constraints of the func and shift modes) into ``build/handoff`` with their SHA-256 sums, and
checked each view against its source:

.. table:: Own checks of the hand-off views, run after S22

   ======================== ================ ================ ===================================================
   Check                    wpq_channel      wpq_top          Largest figure
   ======================== ================ ================ ===================================================
   Abstract against DEF     7 of 7 passed    7 of 7 passed    769 and 1,627 pins, outline, shapes, layers agree
   Liberty against flat     12 of 12 passed  12 of 12 passed  at SS, TT and FF, view minus flat at most 0.7 ps at
                                                              the partition and 2.4 ps at the top (scan_out[8],
                                                              SS setup); bound 4.0 ps
   Netlist                  3 of 3 passed    3 of 3 passed    both equivalence proofs pass; the file is the routed
                                                              netlist
   Constraints, func/shift  6 of 6 passed    6 of 6 passed    no unmatched object
   ======================== ================ ================ ===================================================

Open at the top
---------------

S16, S18, S20 and S22 keep the two items that are open on tool rows of the pending list. The command was tried
again on them, as the corrected tool notes ask, and reads the same. S16 printed (S20 the same lines, with drc at
2168 s and ir at 4641 s):

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2084 s
           fail rule/M4.W.3: 264 of 'M4 vertical width may not be an even integer multiple of its minimum
                width' at (308.23, 8.76) in wpq_top, (307.83, 8.76) in wpq_top, (306.07, 8.76) in wpq_top and
                261 more; stock blocks have none
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
   OPEN  ir           0 of 2 items passed, 3524 s
           fail drop/VDD: 2.6775 % (at most 2), 16.9 mV at u_channel3 (480.087, 79.28)
           fail drop/VSS: 2.6113 % (at most 2), 16.5 mV at u_channel3 (480.087, 78.64)

The own checks that stand in for them passed in the release run: macro-landings-wpq_channel found all 592
landings within the register files' M4 supply pins, and partition-ir gave at most 1.89% VDD and 1.96% VSS with
the partitions' current spread along their pins (the limit is 2%).

Figures of the release
----------------------

.. table:: Sign-off figures of S15 and S19 (wpq_channel) and of S16 and S20 (wpq_top), the same in both runs

   =================================== ============================== ==============================
   Figure                              wpq_channel, S15               wpq_top, S16
   =================================== ============================== ==============================
   Setup slack, func, SS / TT / FF     +0.031 / +0.303 / +0.451 ns    +0.058 / +0.185 / +0.257 ns
   Hold slack, func, SS / TT / FF      +0.028 / +0.017 / +0.009 ns    +0.050 / +0.029 / +0.016 ns
   Setup slack, shift, SS / TT / FF    +7.244 / +7.421 / +7.512 ns    +7.218 / +7.444 / +7.569 ns
   Hold slack, shift, SS / TT / FF     +0.028 / +0.017 / +0.009 ns    +0.050 / +0.031 / +0.019 ns
   Static IR drop, VDD / VSS           0.407% / 0.367% (at most 0.5%) 2.68% / 2.61% (open, tool row)
   Power on the workload, SS           38.4 mW                        211.4 mW
   DRC, LVS                            pass, pass                     264 M4.W.3 (open, tool row), pass
   Mutants caught, drawn / control     30 of 30, 18 of 20             29 of 30, 18 of 20
   =================================== ============================== ==============================

.. table:: Own checks in the release run, the same in both runs

   ========================================== ============================================================
   Check                                      Result
   ========================================== ============================================================
   Flat timing, top with four partitions      func: setup +25.1 ps SS, hold +27.8 ps SS and +9.3 ps FF;
                                              shift: hold +24.1 ps SS and +6.9 ps FF
   Insertion and skew, SS                     partition core_clk 171.3 - 215.0 ps (43.7), mclk 297.4 -
                                              305.6 (8.1), mclk_div2 278.3 - 332.1 (53.8); top pin to any
                                              sink at most 476.1 ps (limit 640), skew across the hierarchy
                                              58.3 ps (limit 120)
   Hold buffers                               1.56% and 3.38% of cell area (under 5%)
   Scan shift                                 all 36 chains
   Four-state reset                           every reset alone, both levels
   SLVT share                                 0% at both levels
   Register-file landings                     592, every one on a supply pin
   Partition pins' IR drop at the top         1.89% VDD, 1.96% VSS, current spread (at most 2%)
   Unit invariants                            proved by k-induction
   ========================================== ============================================================

Tool notes read again
---------------------

The sign-off command's notes on closing were corrected after its version 1.2. They were read again before the
release, and each new item that concerns this flow was checked against it:

- A partition's timing view written with several corners loaded takes the slow clock-to-output. Each view here
  is written in a session of its own with only its corner's Liberty: the views' logs read no other corner's
  files, and the FF view's clock-to-output spans 191.9 - 380.4 ps against 353.0 - 759.3 ps in the SS view.
- A view written from constraints with a driving cell counts that cell into every arc. The views are written
  without one.
- A divided clock, timed with several corners in one session, can carry the slow corner's latency up to its
  divider at the fast corner. The flat-timing check times both corners in one session. Run again with only the
  fast corner loaded, on the same layouts, it gave the same hold figures (+9.3 ps func, +6.9 ps shift) and a
  setup figure 0.3 ps apart (+269.7 ps against +270.0 ps). This was a one-off run for this record; the check
  itself is unchanged.
- A final report that reads one parasitics file for several corners: the kit's extraction rules hold one model,
  and the flow's parasitics files of the three extraction corners are identical.
