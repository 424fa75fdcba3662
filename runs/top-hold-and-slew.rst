.. ============================================================================
.. top-hold-and-slew.rst : top output buffers, post-route hold, HB cells
.. ============================================================================

Runs T14 to T20: partition output buffers, hold after routing, HB cells on loaded nets
======================================================================================

The partition rewrote its views and GDS on its C14 layout with the same outline. Its core-side outputs
(rdata_data, rdata_id, status_*, remap_*, hit_*, free_*, drain_req_*) come from small cells, with a
max_capacitance of about 23 fF and 521 ps of transition at that load, and sign-off of T13 read up to 515 ps of
slew at 32 of them, where 20 fF of wire led to the first buffer. From T14 on, the top places a BUFx4f at each of
the 1,184 core-side partition outputs, right at the pin (commit 113aa95). In shift mode the top delivers scan_clk
to each partition at its own pin, and the hold stage now delays an early scan_clk pin to the partition's
core_clk pin.

T15 bound the tree's skew to 45 ps and aimed the SRAM clock pins 60 ps ahead of the registers, and missed shift
hold by 8.5 ps at SS. T17 aimed them 50 ps ahead and repaired hold once more after detailed routing, on the
extracted wires. That repair mended 40 endpoints of the cfg_clk domain in shift at SS (worst -100.2 ps at
u_reg_port.port_address[2]/SI from scan_in[35]) and the reg_* inputs at -30 to -69 ps. In shift these ports count
from a register near the mean of all scan_clk registers, which the core_clk tree sets, and routing had moved the
scan_clk feed of the two clock muxes by 20 to 40 ps against the cfg_clk tree. It took 1,237 hold cells and 58 ps
of setup.

Sign-off of T17 (slack, electrical, clocks, sdc, constrained, exceptions, macros, routing, placement and grid)
failed two items:

- slew at 141 pins, up to 550 ps at the SE pins of u_response_merge at SS. The drivers were HB3xp67 cells, into
  which hold repair had turned buffers of the scan enable and other quiet nets, and 537 HB cells drove more than
  one pin. The kit's table gives HB3xp67 495 ps of transition at 23 fF, where the layout tool's timer read 54 ps,
  so no stage of the flow saw it. After each hold repair, an HB cell with more than one load or on a net over
  5 um now becomes a BUFx2, and hold is repaired again (commit ed75151). Skipping size-down in the repair (T18)
  changed nothing.
- output hold in shift at the PHY outputs, -377 ps at 480 endpoints. The shift constraints' source latency on
  mclkN, added in 593453b, is counted a second time in the total that sign-off's timer reports, so the virtual
  clock came out 450 ps late. The latency is taken off again (453dcbc). At the top only ports join the media
  registers, and those count from the media clock itself.

The table below gives the flow's figures on its own extraction at the final stage.

.. table:: Top runs T14 to T20

   ================================ =============== =============== ================ =============== ===============
   Figure                           T14             T15             T17              T19             T20
   ================================ =============== =============== ================ =============== ===============
   Change                           output buffers  skew bound 45,  SRAMs 50 ahead,  HB cells on     setup repaired
                                                    SRAMs 60 ahead  hold after route loaded nets     after hold
   Setup WNS SS func core_clk       +27.3 ps        +12.6 ps        +1.3 ps          -4.0 ps         +16.0 ps
   Worst hold                       +3.5 ps         -8.5 ps         +16.0 ps         +11.9 ps        +11.9 ps
   Hold cells, share of cell area   5,522, 4.36%    3,641, 2.84%    5,870, 4.77%     4,986, 4.07%    4,757, 3.90%
   core_clk top flops               432-497 ps      426-470 ps      426-477 ps       427-477 ps      427-477 ps
   core_clk SRAM clock pins         387-457 ps      362-391 ps      358-406 ps       357-406 ps      357-406 ps
   Partition clock pins             215-244 ps      236-251 ps      238-250 ps       238-251 ps      238-251 ps
   Router violations                0               0               0                0               0
   ================================ =============== =============== ================ =============== ===============

T20 is the flow of commit ed75151, 11 minutes from synthesis to GDS on 4 threads. Its core is 591.84 x 295.92 um at
53.9% utilization with 63,132 instances. Sign-off's groups slack (42 of 42), electrical (13 of 13), clocks, sdc,
constrained, exceptions, macros and routing passed on it, with setup +21.6 ps and hold +10.2 ps over every mode and
corner. The same flow at commit 1b94458, which only adds the feed points' header, gave the same figures.

The SRAM clock pins are now 59 ps ahead of the mean of the flops, and the own insertion check, which counts them
with the registers, reads 120.0 ps of core_clk spread at the top against the 60 ps window. Not run on these
layouts: power, IR drop, DRC, LVS and the function groups of the sign-off command, and flat timing.
