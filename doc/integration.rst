=====================================
Wetterhorn-WPQ integration notes
=====================================

.. contents::
   :local:
   :depth: 1

1 Block
=======

wpq_top is a hard macro for the module controller. It sits between the link
layer, which drives its host ports on the north edge, and four media PHYs,
which connect to its ``phy0_`` to ``phy3_`` ports on the south edge. The interface
specification gives every port and protocol, and the specification gives the
design, its budgets and its floorplan.

2 Clocks and resets
===================

The chip provides the clocks and resets below. All resets are active low and
asynchronous, and the block synchronizes each one itself.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Port
     - Frequency
     - Source and rule
   * - core_clk
     - 1.05 GHz
     - Chip PLL. The block's tree takes at most 640 ps from the pin to any
       sink, planned at 530 ps, to match the link layer.
   * - mclk0 to mclk3
     - 800 MHz
     - PHY N, asynchronous to core_clk and to each other. Each arrives at the
       port directly under its partition.
   * - cfg_clk
     - 100 MHz
     - Configuration clock, asynchronous to the others.
   * - scan_clk
     - 100 MHz
     - Tester clock, used in shift only.
   * - core_rst_n
     - 
     - Resets the whole queue, the registers and the core side of every
       channel.
   * - mclk0_rst_n to mclk3_rst_n
     - 
     - Resets channel N's media side. Must also reset PHY N (Section 3).
   * - cfg_rst_n
     - 
     - Resets the register port handshake only.

No order is required between the resets, and each may be asserted alone at
any time. The clock of a domain must run while its reset is released, because
release is synchronous.

A core reset completes in channel N only while mclkN runs and mclkN_rst_n is
high, because the channel's media side must acknowledge the reset of its
FIFOs. Until then channel N returns no credits, and a request for it holds the
host port, which is in order, so requests for the other channels wait behind
it. Every mclk must therefore run, with its reset released, before traffic
starts after a core reset.

3 Reset integration rule
========================

mclkN_rst_n must reset PHY N as well, from the same signal. The block relies on
PHY N dropping every command that it holds when its channel's media side is
reset. The channel then issues its unfinished writes again and answers its
outstanding reads with an error. A PHY that kept its commands through the reset
would answer with tags that the channel has already reused.

A write that PHY N answered with kind 0 just before mclkN_rst_n fell is sent
again after the reset, with the same address, tag and data, when its answer
was still inside the channel. PHY N and the media must accept this repeat. It
is the oldest write of its line, so the media ends with the right data.

A core reset does not require a PHY reset. The channel waits for every command
sent before the reset to be answered and drops those answers before it sends a
new one.

4 Port timing
=============

The port budgets are given below. Each counts from the mean clock arrival at
the registers behind the port, and the minimum is 0 on every port. The block
assumes a BUFx4 driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``host_req_``, ``host_rsp_``, ``host_remap_``
     - core_clk
     - 400 ps
     - 400 ps
   * - ``reg_``
     - cfg_clk
     - 5 ns
     - 5 ns
   * - ``phyN_``
     - mclkN
     - 450 ps
     - 450 ps
   * - scan_in, scan_out (shift)
     - scan_clk
     - 2.0 ns
     - 2.0 ns

The PHY lanes transfer on every edge at which valid is 1, and ready is a credit
level that the sender obeys within two edges. A PHY must therefore take two
more transfers after it lowers ready, and may send on an rx lane only when the
channel's ready was 1 at the edge before. The link layer's host_remap_ready
must not depend on host_req_ready.

5 Scan
======

The block has 36 chains, each in one clock domain. scan_in[8N+7:8N] and
scan_out[8N+7:8N] belong to partition N (six core_clk chains, then one
mclk_div2 chain and one mclk chain), and bits 32 to 35 to the top (three
core_clk chains and one cfg_clk chain). Shift is entered with scan_mode = 1 and
scan_en = 1, and scan_clk then drives every flop. scan_mode also holds every
reset synchronizer inactive. The chain lengths are to be measured on the final
layout.

6 Register programming
======================

The spare allocator of each channel keeps no state through a core reset or a
power cycle. The host keeps it, and restores it as follows.

1. Release the resets with the clocks running.
2. For each channel N, write SPARE_LIMIT (0x104 + 0x40 N) with the end of the
   channel's spare region, exclusive. Then write SPARE_NEXT (0x100 + 0x40 N)
   with the next free spare kept from the last session, or with the start of
   the region on first use.
3. Read CHANNEL_STATUS (0x108 + 0x40 N) and check that bit 0 (loaded) is 1
   and bit 1 (exhausted) is 0.
4. Start traffic. Until SPARE_NEXT of a channel is written, a failed write of
   that channel waits, so step 2 must come before failed writes can be
   remapped.
5. Keep the map from each reported line L to its spare S, and address S from
   the cycle after a report is accepted.
6. Before power-down, stop requests and wait until the queue level
   (CHANNEL_STATUS bits 15:8) of every channel is 0 and no report is pending.
   Then read SPARE_NEXT of each channel and keep it with the line map, to
   load it again in step 2.

After a core reset in operation the same steps 2 and 3 apply. SPARE_NEXT is
then one past the highest spare that the host has been told of, or the last
value read back, whichever is higher.

7 Hand-off views
================

The Makefile builds these views of each level, wpq_top and wpq_channel, from a
clean checkout. The flow is described in the README and the tools in tools/.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - Layout, merged with the kit's cells and the partition's layout
   * - LEF
     - Abstract with pins and obstructions, using M1 to M7 at the top and M1 to
       M6 in the partition
   * - Liberty
     - Timing view at the slow and fast corners, each written alone
   * - Netlist
     - Routed Verilog netlist with scan stitched
   * - SPEF
     - Extracted parasitics
   * - SDC
     - Constraints for func and shift

The top's supplies are reached on its M7 straps. The chip grid connects to them
at points at most 40 um apart, which is how the block's static IR share of 2.0%
at the top and 0.5% in each partition was planned. The static drop of the chip
grid above those points is outside the block's 2.5%.
