.. ============================================================================
.. top-final-views.rst : top routed on the partition's final views
.. ============================================================================

Runs T10 to T13: top on the partition's final views
====================================================

The top was rebuilt from synthesis to GDS on the partition's views written from its routed and extracted
database (run C13, 124.578 x 149.040 um, 184 ps of core_clk tree inside at SS), with the partition's GDS merged.

T10 routed clean but missed shift hold by 8.7 ps at SS on scan_in[35] into the cfg_clk chain. Port budgets count
from a register near the mean clock arrival, which the constraints choose while they are read; the flow read them
before any parasitics, sign-off after its SPEF. The stages now read the constraints again after estimating or
extracting parasitics (commit b081939). T11 kept 20 ps of hold margin at global route and still missed by 6.7 ps
at the same endpoint, and T12, with the constraints read again, met every scene. On T12 the sign-off groups slack
(42 of 42 items), clocks, sdc, constrained and exceptions passed, and electrical failed on the slew of scan_en at
two clock gates' test pins (337.7 ps against 320 ps): one BUFx3 drives 21 test pins over 72 x 52 um across the SRAM
band, and sign-off's extraction loads that net about twice as much as the flow's estimate (172 ps). T13 keeps 20%
of each slew limit in hand during repair on global routes; its electrical run was not made.

.. table:: Top runs T12 and T13

   ============================================ ========================= ========================
   Figure                                       T12                       T13
   ============================================ ========================= ========================
   Core, utilization                            591.84 x 295.92 um, 53.9% same
   Instances (no filler), cell area             62,193, 8,830 um2         62,195, 8,831 um2
   Hold cells                                   3,925, 269.5 um2 (3.05%)  3,923, 269.4 um2 (3.05%)
   Setup WNS SS func core_clk (flow, extracted) +20.7 ps                  +20.5 ps
   Hold WNS SS / FF core_clk                    +48.6 / +18.3 ps          +48.6 / +18.3 ps
   Hold WNS SS / FF shift                       +3.5 / +5.8 ps            +11.7 / +12.5 ps
   core_clk at top flops (SS)                   436.6 to 476.4 ps         436.8 to 477.6 ps
   core_clk at SRAM clock pins                  410.8 to 428.2 ps         412.2 to 428.3 ps
   core_clk at partition pins                   244.6 to 260.2 ps         244.8 to 260.2 ps
   Router violations                            0                         0
   Sign-off setup / hold slack                  +21.7 / +9.3 ps           not run
   ============================================ ========================= ========================

The own insertion check on T12 gives core_clk from 410.8 ps (an SRAM clock pin) to 476.4 ps (a flop) at the top,
65.7 ps against the 60 ps limit, because it counts the SRAM clock pins with the registers; among the flops alone the
spread is 39.8 ps. Across the hierarchy the spread is 65.8 ps (limit 120 ps) and the latest sink 476.6 ps from the
top pin (limit 640 ps). The plan's 230 ps to the partition pins is missed by 15 to 30 ps, and the partition's own
tree (184 ps) is shorter than its 300 ps target, so the 640 ps limit holds with 163 ps to spare.

Not run on these layouts: the whole sign-off command, static IR drop, DRC and LVS of the top.
