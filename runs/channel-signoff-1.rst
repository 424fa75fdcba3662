.. ============================================================================
.. channel-signoff-1.rst : first full sign-off run of the partition
.. ============================================================================

Run S1: first full sign-off of wpq_channel
===========================================

The whole sign-off command ran on layout C11 (RTL adace7e, MATCH_ENTRIES 79) in both modes at every corner. Twenty
checks passed, among them slack (45 of 45 items), electrical, clocks, sdc, constrained, routing, drc, lvs, grid,
equiv, structure, coverage and bench. These lines of the report show the misses.

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail macros: 1 macros of the RTL are missing from "macros": fakeram_256x128
   FAIL  crossings    8 of 9 items passed
           fail reset/mclk_rst_n: u_media_reset_sync.first_stage, u_media_reset_sync.second_stage: matches no crossing
   FAIL  exceptions   1 of 3 items passed
           fail reasons: 3 of 23 exceptions have no reason
           fail paths: 2 of 33 exceptions match no path in any mode
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.56603 % (at most 0.5), 3.57 mV at u_tx_fifo.u_storage_high.u_macro (5.26, 15.024)
           fail drop/VSS: 0.5519 % (at most 0.5), 3.48 mV at u_tx_fifo.u_storage_high.u_macro (5.26, 15.024)
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=workload: fails from seed3: write_cycles_per_line 3.015 above the target of 3.0
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   FAIL  rtl          4 of 6 items passed
           fail registers: 1055 of 11777 registers' next states differ from the RTL
   ERROR record       runs/signoff.csv has no row for wpq_channel

Diagnosis and fix, by class:

   ========== ================================================================================= =====================================
   Class      Cause                                                                             Fix
   ========== ================================================================================= =====================================
   design     the partition's bench builds the whole top, whose line store macro was not listed listed in designs/wpq_channel.json
   crossings  the media reset synchronizer no longer takes the pin's clear                      entry corrected
   exceptions three bounds without a reason comment, two that match no path                     open: reasons and bounds to correct
   ir         straps over the south-west FIFO macro too thin for 1.5 mW                         open: more grid over the FIFO macros
   gatesim    workload below 3.0 at a reseeded run (drain rate under mixed traffic)             FIFO command queues, runs C12 and C13
   mutants    eight survivors                                                                   open: sharper bench checks
   rtl        the layout was older than the RTL (command queues committed meanwhile)            relayout on the current RTL
   record     first run                                                                         open: record after a clean run
   ========== ================================================================================= =====================================

Figures of the run: setup slack +52 ps, hold slack +9.6 ps, 59,024 synthesized cells, 9,768 um2 of cells, core
17,507 um2, wire length 457,260 um, power 37.9 mW on the workload at SS. Figures resting on the register file's
typical-only timing view are estimates.
