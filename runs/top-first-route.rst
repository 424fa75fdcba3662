.. ============================================================================
.. top-first-route.rst : first clock tree and route of the top level
.. ============================================================================

Runs T5 to T9: first routed top
================================

The top was taken from placement to a routed, extracted layout on stand-in partition views, written one corner
at a time from a copy of the partition's clock-tree database (121.9 x 145.8 um, about 200 ps of tree inside).
Figures at the partition boundary are therefore estimates.

Each run decided one thing. In T5 the SRAM clock pins had been hung on the nearest leaf's input net, which could
be behind a clock gate and clocked the SRAMs 50 to 170 ps after their registers; each SRAM now has a BUFx12f of
its own, tapped at the ungated tree level about 40 ps ahead of the registers' mean. T6 and T7 needed 9,951 hold
cells (7.9% of cell area) at first. The PHY ports had been timed from the bare mclkN ports, so every media input
missed hold by the partition's tree (-370 ps at SS), and virtual clocks now carry the view's tree delay per
corner. In shift mode scan_clk reached the cfg_clk registers through a 100 ps tree and the core_clk registers
through 600 ps, so the register port's paths missed hold by up to 436 ps, and the cfg_clk tree is now delayed to
match. 362 of the remaining 527 um2 of hold cells sat on scan links between neighbours on different leaves, and
the chains are now stitched again after the tree with the flops of one leaf in a row. That left 1.46%.

T8 overflowed global routing by 32,000 tracks with 12,114 repair buffers. Repair had buffered every net over a
hardened block against crosstalk, which no limit asks for, and that is now off. The remaining overflow sat where
wires cross the SRAM band, which bars M2 and M4, and 25 um of space above and below the band with a placement
density of 0.45 reduced the estimated excess from 17,664 to 1,321 tracks. T9 routed with no violation.

.. table:: Routed top, run T9, extracted

   ================================ ==================================================================
   Figure                           Value
   ================================ ==================================================================
   Core                             583.20 x 291.60 um, utilization 53.6% (partitions at full outline)
   Instances (no filler), cell area 60,857, 8,788 um2
   Hold cells                       3,942, 273 um2, 3.11% of cell area
   Setup WNS SS core_clk, cfg_clk   +48.7 ps, +4,332 ps (TNS 0)
   Setup WNS FF core_clk            +261.8 ps
   Hold WNS SS / FF core_clk        +46.2 / +14.8 ps
   Hold WNS SS / FF shift           +3.9 / +14.8 ps
   core_clk at top flops (SS)       435.5 to 477.0 ps, skew 41.5 ps
   core_clk at SRAM clock pins      378.4 to 426.3 ps, 41 ps ahead of the flops
   core_clk at partition pins       222.8 to 249.0 ps
   Global route overflow            none
   Router violations                0
   ================================ ==================================================================

Open after T9: the top's core was sized for partitions of the 128-entry trial, so utilization is 53.6% against the
specification's 62%. The own checks on the routed top then found core_clk skew of 466 ps over the top's sinks and
hold misses of up to -85.5 ps in flat timing with the partitions' final netlists and parasitics (func, FF) and
-600.8 ps in shift mode.
