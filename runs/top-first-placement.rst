.. ============================================================================
.. top-first-placement.rst : first placements of the top level
.. ============================================================================

Runs T3 and T4: first placement of wpq_top
==========================================

The top was synthesized with the partition as a black box and placed on its floorplan: the four partitions in a
row on the south edge with 11.61 um channels and hard blockages over the channels and end gaps, the eight line
store macros in pairs above them, host ports on the north edge and every mclkN port under its partition's pin.
The partition was timed through views written from a copy of the channel's placed database (no clock tree), so
slack at the partition pins is an estimate.

.. table:: First placements of the top

   ====================================== ============================ ============================
   Figure                                 T3                           T4
   ====================================== ============================ ============================
   Synthesized cells                      34,517 (13,740 registers)    34,517
   Growth allowance in the core size      20%                          45%
   Core                                   583.20 x 291.60 um           587.52 x 293.76 um
   Placed instances (taps included)       54,749                       55,649
   Placed cell area                       8,335 um2                    8,391 um2
   Utilization (partitions at outline)    61.2% planned, 61.7% placed  61.1% planned, 60.8% placed
   WNS / TNS core_clk                     +38.2 / 0 ps                 +48.2 / 0 ps
   ====================================== ============================ ============================

In T3 the placed cell area came out 36% above the synthesized area, against the 20% that the floorplan had
allowed, and the placed utilization of 61.7% left no room for the clock tree and hold buffers under the
specification's 62%. T4 sizes the core with a 45% allowance. Both meet the placed setup target. The worst path of
T3 ends at a channel status register of the register file (u_regs.spare_exhausted).

The partition's placed size (about 137 x 164 um) is larger than the plan's estimate (114 x 142 um), because the
partition was placed at 128 match entries at that time. The top is sized again from the partition's own views.

Not run: clock tree with the partition's post-tree views, hold repair, routing.
