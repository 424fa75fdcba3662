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

``make handoff`` gathers the views of both levels, wpq_channel and wpq_top,
from their final layouts into ``build/handoff/wpq_channel`` and
``build/handoff/wpq_top``, with a file SHA256SUMS over all of them. The flow is
described in the README and the tools in tools/. Times in the Liberty and SDC
files are in ps and capacitances in fF, the units of the kit's Liberty.

``make handoff-checks`` runs the project's own check of each view against its
source at both levels, and ``make handoff-selftests``, which is part of
``make own-selftests``, shows each check failing on a bad input. The table
below lists each view of a level NAME, what makes it, what checks it and what
is left unchecked.

.. list-table::
   :header-rows: 1
   :widths: 13 27 30 30

   * - View
     - Made by
     - Checked by
     - Not checked
   * - GDS, ``NAME.gds``
     - KLayout, merging the final DEF with the kit's cell layouts and, at the
       top, with the partition's GDS. The SRAMs and register files ship no
       layout and stay empty cells.
     - The sign-off command's DRC and LVS (partition run S3, top run S8, where
       DRC is open). No own check.
     - The macros' layout.
   * - LEF, ``NAME.lef``
     - write_abstract_lef in the session of the SS view, with every layer in
       use blocked over the whole outline.
     - ``handoff-lef-NAME``: outline, pin names, direction, use and shapes,
       and the metal layers in use, against the final DEF.
     - Antenna data, which the abstract does not carry, and pin access from
       the level above.
   * - Liberty, ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - write_timing_model, in one session for each corner with only that
       corner's Liberty and SPEF loaded, from the func constraints without
       their driving cell.
     - ``handoff-timing-NAME``: setup and hold slack at every data port
       against flat timing of the routed netlist at the same corner, within
       4 ps.
     - Shift mode, which has no view. Clock pins and clock tree arcs, the
       reset inputs and clock uncertainty (see below), slews and loads other
       than the constraints' (ideal inputs, 5 fF), and power.
   * - Netlist, ``NAME.v``
     - write_verilog in the final stage, fill and tap cells included.
     - ``handoff-netlist-NAME``: the file is the routed netlist that the
       equivalence checks prove against the synthesized netlist, which they
       prove against the RTL.
     - Scan paths, since scan_en is held at 0 in the proof, glitches on
       clocks and resets, and the partitions inside the top, which are
       compared at their pins.
   * - SPEF, ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - The final stage, with one extraction for each corner from its model of
       the kit's rules.
     - Read by the flat side of the Liberty check. No own check.
     - The kit's rules hold one model, so the three files are the same and
       carry no RC spread. They are not compared with the sign-off command's
       own extraction.
   * - SDC, ``NAME.func.sdc``, ``NAME.shift.sdc``
     - write_sdc, after the source constraints are read on the final layout
       at SS, with port reference pins and PHY clock latencies resolved to
       values.
     - ``handoff-sdc-NAME``: read by the timer on the routed netlist (at the
       top with the partition's SS view) without an object that matches
       nothing.
     - The resolved values at other corners. The PHY clocks' latency is the
       SS figure and each reference pin is the register nearest the mean
       clock arrival at SS. Unconstrained endpoints are not counted.

The Liberty check instantiates a view alone and times it against the routed
netlist with its extracted parasitics, the top with its four partitions as
netlists. Both sides read the view's func constraints without driving cell.
Port budgets count from the bare clock and clock uncertainty is removed on
both sides, because a view holds neither the registers that the mean arrival
is taken from nor any uncertainty. The bound of 4 ps is half the 8 ps hold
uncertainty that every clock carries, so that an error of a view can take at
most half of that margin at a port. Optimistic and pessimistic differences
are bounded alike, because one view serves setup and hold.

The reset inputs are bounded by set_max_delay with -ignore_clock_latency,
which a view cannot model, because its arcs count from the clock pin with the
clock's path inside folded in. The check lists these ports with their
difference and leaves them out. At SS the views are optimistic on them by
about the inner clock latency (137.8 ps on core_rst_n and 236.0 ps on
mclk_rst_n of the partition, 236.7 to 457.2 ps at the top), so reset paths
must be timed flat, as the flat timing check does. The partition's mclk_div2
carries 60 ps of setup uncertainty against 35 ps on mclk, which its view
cannot carry either. The one func input that mclk_div2 captures,
``scan_in[8N+6]`` at the top, is therefore timed there with 25 ps less
uncertainty than in the partition's own constraints.

The checks gave the results below on layouts C14 and T28.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - wpq_channel (C14)
     - wpq_top (T28)
   * - LEF against DEF
     - 769 pins and 821 shapes on M5 and M6 agree, M1 to M6 in use
     - 1,627 pins and 1,883 shapes on M5 and M7 agree, M1 to M7 in use
   * - Liberty, largest difference at SS, TT and FF
     - setup -0.9, -0.7, -0.5 ps, hold -0.4, -0.3, -0.2 ps
     - setup -3.1, -2.8, -1.8 ps, hold -1.5, -1.3, -1.1 ps
   * - Liberty, most optimistic difference
     - +0.0 ps
     - +1.2 ps (setup at SS, ``scan_in[24]``)
   * - Netlist
     - both proofs pass
     - both proofs pass
   * - SDC, unmatched objects in func and shift
     - 0 and 0
     - 0 and 0

Each check was seen to fail on the bad input below.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - Bad input
     - Failure
   * - LEF against DEF
     - Pin search_valid of the partition's abstract moved by 0.432 um
     - pin_shapes
   * - Liberty
     - The partition's FF view given as its SS view
     - setup_SS and hold_SS (+246.2 and -201.3 ps)
   * - Netlist
     - The first AND2x2 of the partition's copy made an OR2x2
     - same_netlist. The equivalence self-tests find the same change in the
       checked netlists.
   * - SDC
     - Port search_valid renamed in the partition's func constraints
     - unmatched_objects

The top's supplies are reached on its M7 straps. The chip grid connects to them
at points at most 40 um apart, which is how the block's static IR share of 2.0%
at the top and 0.5% in each partition was planned. The static drop of the chip
grid above those points is outside the block's 2.5%.
