.. ============================================================================
.. channel-first-placement.rst : first synthesis and placement of the partition
.. ============================================================================

Runs C1 and C2: first synthesis and placement of wpq_channel
=============================================================

The complete partition was synthesized and placed at MATCH_ENTRIES = 128, on the designed floorplan, with scan
flops swapped in after the floorplan, chains stitched after the first global placement, 5% OCV and the specified
uncertainties. The core is sized from the synthesized cell area with a growth allowance of 25% at 64%.

.. table:: First synthesis and placement

   ============================================ ============================== ==============================
   Figure                                       C1 (RTL 3d454cb)               C2 (RTL bc81474)
   ============================================ ============================== ==============================
   Synthesized cells                            75,780 (14,081 registers)      75,983 (14,076 registers)
   Core                                         135.16 x 162.27 um             135.16 x 162.27 um
   Scan flops                                   14,050                         14,043
   Placed instances                             86,409                         86,540
   Utilization                                  60.2%                          60.4%
   WNS / TNS core_clk                           +71.8 / 0 ps                   +62.7 / 0 ps
   WNS mclk / mclk_div2                         +444.1 / +317.5 ps             +466.6 / +368.2 ps
   ============================================ ============================== ==============================

The chains of C1 hold 1,873 flops each on core_clk, 1,281 on mclk_div2 and 1,534 on mclk.
Both runs meet the placed setup target (no worse than -48 ps on core_clk). The count is 33% over the
65,000 instances that the plan estimates, so the sizing parameter was set from runs C3 to C6.

In C1 the synthesis reported WIR-004, an input of the issue unit left open in the partition netlist, which the
equivalence check then could not decide. The RTL was corrected before C2, and the synthesized netlist of C2 was
proved equal to the RTL in 25 s.

The early sign-off run on C2 passed lock, placement, exceptions and constrained, and failed sdc only because the
sign-off configuration had no port budgets for the partition. They were added from the derivation in the
specification, and the rerun passed sdc (24 of 24 items).

Not run: clock trees, hold analysis and repair, routing.
