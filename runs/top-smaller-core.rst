.. ============================================================================
.. top-smaller-core.rst : end gaps, smaller core, SRAM clock branch
.. ============================================================================

Runs T21 to T25: end gaps, a smaller core, the SRAM clock branch and two flow faults
====================================================================================

Run T21 (the commit message's run 22, commit ec0095e) cut the rows in the end gaps beside the outer partitions,
where 2,760 taps and endcaps had stood, and put hard blockages over the gaps as over the channels. Repair had
also sized a scan link's inverter up to a CKINVDCx20, which the chain tracing does not follow, so CKINVDC cells
are barred at placement. The floorplan check passed every item on the placed layout.

Run T23 (the commit message's run 23, commit 432b35c) made the core smaller. The congestion map of T20 showed
the 25 um of routing room above and below the SRAM band used only below its middle, where the partitions' drain
and read data meet the line store and the response merge, while the core's ends above the outer partitions
stood empty and the port strip held only 824 port buffers. The two west partitions are now mirrored, so that
the drain pins of the inner two face the line store and no read data pins sit in the middle. That took the
global route's excess over adjusted capacity at placement from 2,088 to 1,171 tracks. The band gaps total 40 um
with three quarters below the band, the SRAM pairs stand 45.36 um apart and the port strip is 5.4 um high.

Run T22 (commit 9e7eb6e, on the placement of T20) hangs the eight SRAM clock pins on one branch of their own,
which the tree builder balances, fed from an ungated tree net near the band and aimed about 30 ps ahead of the
registers' mean. Before, each SRAM had its own buffer on a tree net near it, the tap levels spread the SRAMs
over 49 ps, and the wire to each SRAM made the registers under the same net up to 20 ps late. The tree's skew
bound is 20 ps instead of 45.

Run T24 is the flow at commit f6a07f3, which joins T23 and T22. Its sign-off run S4 was stopped after three
groups had shown two faults of the flow, and the checks that had finished are these:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 158 s
           fail registers: 1 of 13740 registers' next states differ from the synthesised netlist: u_response_merge.host_rsp_data[49]
   FAIL  gatesim      15 of 24 items passed, 325 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 1379.072 ns workload host_rsp: ...
   FAIL  lvs          1 of 3 items passed, 611 s
           fail gds/cells: 4 cells differ between the GDS and the database: u_channel0 (wpq_channel) is not at its place in the GDS, ...

The first fault was in the restitching of the top's chains along the clock leaves at the tree stage. From each
scan_out port it walked back through every repeater and moved the first one's input to the new last flop. On
T24 repair had given one repeater both the old last flop's functional loads and the port buffer, so the mux of
host_rsp_data[49] came to read media 3 bit 67 in place of media 1 bit 49. The walk now stops at any net with a
load besides the path (commit 9cb03fc). The second fault was in the GDS merge. The partition's LEF was named
relative to the project, which the DEF reader takes from the DEF's folder, so it made an empty macro and
mirrored the two flipped partitions about their origin, 124.578 um west of their places. The LEF is now read by
its full path, and the merge fails when a block instance does not start at its DEF location (commit 0962673).

Run T25 is the flow at commit 0962673. Its routed netlist is proved equal to the synthesized netlist register by
register (scan_en held low) in 18 s, and its GDS has every partition at its place. The table below gives the
flow's own figures at the final stage and the project's checks.

.. table:: Top runs T20 to T25

   =============================== ================ ================ ================ ================ ================
   Figure                          T20              T21              T23              T24              T25
   =============================== ================ ================ ================ ================ ================
   Core                            591.84 x 295.92  591.84 x 295.92  557.28 x 278.64  557.28 x 278.64  557.28 x 278.64
   Utilization                     53.9%            53.9%            60.8%            60.8%            60.8%
   Setup WNS SS func core_clk      +16.0 ps         +52.6 ps         +18.8 ps         +63.2 ps         +64.2 ps
   Worst hold                      +11.9 ps         +15.2 ps         +19.0 ps         +15.7 ps         +14.9 ps
   Hold cells, share               4,757, 3.90%     4,043, 3.16%     4,024, 3.34%     3,708, 2.90%     3,467, 2.70%
   core_clk window with SRAM pins  120.0 ps         \-               \-               52.1 ps          37.2 ps
   Router violations               0                0                0                0                0
   =============================== ================ ================ ================ ================ ================

On T25 the project's insertion check gives core_clk at the top's registers 428.4 to 458.1 ps and at the SRAM clock
pins 420.9 to 423.8 ps, a window of 37.2 ps (limit 60 ps), 58.1 ps across the hierarchy (limit 120 ps) and at most
470.9 ps to any sink (limit 640 ps). Hold cells are 2.79% of cell area by that check.
