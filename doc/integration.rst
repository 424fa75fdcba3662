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
design, its budgets and its floorplan. Measured clock and hold figures of the
current layouts are in the hold-buffer and clock report, which is generated
from the layouts.

2 Clocks
========

The chip provides the clocks below. core_clk, each mclk and cfg_clk are
mutually asynchronous, and the block bounds every crossing between them
itself. mclk_div2 is divided from mclk inside each partition and has no port.
The uncertainty is the one that the block was closed with, so the chip's own
jitter and skew at the ports must stay within it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 16 28

   * - Port
     - Frequency
     - Source
     - Uncertainty, setup / hold
     - Insertion delay in the block
   * - core_clk
     - 1.05 GHz
     - Chip PLL
     - 30 / 8 ps
     - At most 640 ps from the pin to any sink, partitions included
   * - mclk0 to mclk3
     - 800 MHz
     - PHY N
     - 35 / 8 ps
     - At most 380 ps from the partition pin, which the port feeds
       directly
   * - cfg_clk
     - 100 MHz
     - Configuration clock
     - 100 / 8 ps
     - No limit
   * - scan_clk
     - 100 MHz
     - Tester, shift only
     - 100 / 8 ps
     - No limit

The FIFOs need Tcore < 2 Tmclk < 3 Tcore, so mclkN must lie between 700 MHz
and 2.1 GHz when core_clk runs at 1.05 GHz.

The link layer and the PHYs see the block's insertion delay as latency. The
port budgets of Section 5 count from the mean clock arrival at the block's
registers behind each port, so the chip must clock its registers on these
interfaces at that arrival. The measured arrivals at SS and FF, with the
earliest and latest sinks, are in the hold-buffer and clock report, Section 3.

3 Resets
========

All resets are active low. Each asserts asynchronously, and the block
releases it through its own two-stage synchronizers, so the domain's clock must
run while its reset is released. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Port
     - Domain
     - Effect
   * - core_rst_n
     - core_clk
     - Empties the whole queue, the registers and the core side of every
       channel, and unloads the spare allocators. Accepted writes that have
       not completed are lost.
   * - mclk0_rst_n to mclk3_rst_n
     - mclkN, mclk_div2
     - Empties channel N's FIFOs, gearboxes and media side. Must also reset
       PHY N (Section 4).
   * - cfg_rst_n
     - cfg_clk
     - Resets the register port handshake only. The registers keep their
       values. A request that the host holds through it after sampling
       reg_ack at 1 is not taken again (Interface, Section 3.2).

The resets may be released in this order after power-up:

1. Start core_clk, mclk0 to mclk3 and cfg_clk with every reset asserted, and
   hold reg_req at 0 until a cfg_clk edge has sampled it there (Interface,
   Section 3.2).
2. Release mclk0_rst_n to mclk3_rst_n, each with the reset of its PHY.
3. Release core_rst_n and cfg_rst_n.
4. Program the registers (Section 8), then start traffic.

Steps 2 and 3 may come in either order, and each reset may later be asserted
alone at any time. A core reset completes in channel N only while mclkN runs and
mclkN_rst_n is high, because the channel's media side must acknowledge the reset
of its FIFOs. Until then channel N returns no credits, and a request for it holds
the host port, which is in order, so requests for the other channels wait
behind it. Every mclk must therefore run, with its reset released, before
traffic starts after a core reset. The time from release to host_req_ready is
given in the interface specification, Section 2.1.

4 Reset integration rule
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

5 Port timing
=============

Each budget counts from the mean clock arrival at the registers behind the
port, and the PHY ports count from the latest media register behind partition
N's mclk pin. The block assumes a BUFx4 driving each input and 5 fF on each
output. The budgets of each interface in each mode are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 10 16 22 22

   * - Ports
     - Mode
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``host_req_``, ``host_rsp_``, ``host_remap_``
     - func
     - core_clk
     - 400 / 0 ps
     - 400 / 0 ps
   * - ``reg_``
     - func
     - cfg_clk
     - 5 / 0 ns
     - 5 / 0 ns
   * - ``phyN_``
     - func
     - mclkN
     - 450 / 0 ps
     - 450 / 0 ps
   * - scan_in, scan_out
     - func
     - clock of the chain
     - 100 / 0 ps
     - 100 / 0 ps
   * - Every data and scan port
     - shift
     - scan_clk
     - 2.0 / 0 ns
     - 2.0 / 0 ns

The resets enter through synchronizers and are bounded to one period of their
domain. The PHY lanes transfer on every edge at which valid is 1, and ready is
a credit level that the sender obeys within two edges. A PHY must therefore
take two more transfers after it lowers ready, and follows the same two-edge
rule when it sends on an rx lane. The link layer's
host_remap_ready must not depend on host_req_ready.

6 Scan
======

Shift is entered with scan_mode = 1 and scan_en = 1. scan_clk then drives every
flop, and scan_mode holds every reset synchronizer inactive. The functional
clocks reach only deselected clock mux inputs in shift and may run or stop.
Each chain stays in one clock domain, and a chain's scan_in and scan_out bits
share its number. Partition N owns bits 8N to 8N+7.

The chains of the routed layout of run T56 (commit f81dd7c), as the project's
scan shift check traced and shifted them, are listed below. An inverting chain delivers the
complement of the bit shifted in.

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 14 30

   * - Bits
     - Level
     - Domain in func
     - Flops
     - Polarity
   * - 8N to 8N+4
     - partition N
     - core_clk
     - 1,545
     - inverting
   * - 8N+5
     - partition N
     - core_clk
     - 1,543
     - inverting
   * - 8N+6
     - partition N
     - mclk_div2
     - 1,403
     - inverting
   * - 8N+7
     - partition N
     - mclk
     - 1,534
     - in phase
   * - 32, 33
     - top
     - core_clk
     - 4,583
     - inverting
   * - 34
     - top
     - core_clk
     - 4,582
     - in phase
   * - 35
     - top
     - cfg_clk
     - 85
     - in phase

A full load therefore takes 4,583 scan_clk cycles.

7 Power, pins and layers
========================

7.1 Power feed
--------------

The block has one supply pair, VDD and VSS, with its supply pins on M7 straps
0.544 um wide across the whole core. VDD and VSS straps alternate, and each net
repeats every 2.16 um. The chip grid must connect to these straps at feed
points no more than 40 um apart. The points for which the block was analysed
lie on a 40 um grid centred on the core, 14 by 7 of them a rail, and are listed
in signoff/wpq_top.sources.toml.

On the bench's workload at the SS corner (0.63 V) the sign-off command gives the
power below for release 1.3 (runs S53 and S54 on layouts C29 and T56), about
182 mA a rail in all. The macros count at their Liberty views plus the
specification's figure for each (1.5 mW a register file, 3 mW an SRAM), which
can only overstate their current.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - mW
     - Of which
   * - Each partition (wpq_channel)
     - 18.95
     - register files 8.72, clock tree 4.19, sequential 5.53, combinational
       0.50, leakage 1.07
   * - Four partitions
     - 75.79
     - 
   * - Eight line-store SRAMs
     - 28.34
     - Liberty 4.34, specification 24.0
   * - The top's own cells
     - 10.60
     - 
   * - The block (wpq_top)
     - 114.74
     - 

The specification's static IR-drop limit of 2.5% per rail covers the block
from its feed points to every cell. Because the drops of the two levels add,
the limit is shared out as given below. The drop of the chip grid above the feed
points is outside it. The measured drops are in the specification, Section 14:
1.34% VDD and 1.28% VSS at the top by the sign-off command, and 0.434% and
0.384% in the partition.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Level
     - Share
     - Path
   * - wpq_channel
     - 0.5%
     - From the partition's M6 supply pins to its cells
   * - wpq_top
     - 2.0%
     - From the feed points on M7 to every cell and partition pin

7.2 Pins and keep-outs
----------------------

The die of run T56 (commit f81dd7c) is 535.680 x 267.840 um. Every signal pin is on M5, 0.3 um
long, on the north or the south edge. The north edge carries the host ports,
the register port, the scan ports and the clocks and resets of core_clk,
cfg_clk and scan_clk, within the middle 70% of the edge. The south edge
carries each ``phyN_`` group with mclkN and mclkN_rst_n, directly under
partition N. The pin counts per edge are in the specification, Section 10.3.

The abstract view blocks every layer that the block uses over its whole
outline, so the chip places no cell inside it and routes over it on M8 and M9
only. The feed points are reached from M8 through vias onto the M7 straps.

7.3 Routing layers
------------------

The layers that each level uses are given below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Level
     - Signals
     - Clock trees
     - Supplies
   * - wpq_top
     - M2 to M7
     - M4 to M7
     - M1 and M2 rails, M5, M6 and M7 straps, M7 pins
   * - wpq_channel
     - M2 to M6
     - M4 to M6
     - M1 and M2 rails, M5 and M6 straps, M6 pins

8 Register programming
======================

The spare allocator of each channel keeps no state through a core reset or a
power cycle. The host keeps it, and restores it as follows.

1. Release the resets with the clocks running.
2. For each channel N, write SPARE_LIMIT (0x104 + 0x40 N) with the end of the
   channel's spare region, exclusive. Then write SPARE_NEXT (0x100 + 0x40 N)
   with the next free spare kept from the last session, or with the start of
   the region on first use.
3. Read CHANNEL_STATUS (0x108 + 0x40 N) and check that bit 0 (loaded) is 1
   and bit 1 (exhausted) is 0. After a core reset, bit 0 rises only once the
   channel's core logic has left reset, which needs its mclkN running
   (Section 3).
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

9 Hand-off views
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
     - The sign-off command's DRC and LVS (partition run S13, top run S12),
       and the top's DRC again with the register files read as empty (run
       S24). The own check ``macro-landings-wpq_channel`` holds the grid's
       landings on the register files to their supply pins and to rule
       M4.W.3.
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
about the inner clock latency (147.1 ps on core_rst_n and 234.2 ps on
mclk_rst_n of the partition, 113.1 to 355.5 ps at the top, on C29 and T56), so reset paths
must be timed flat, as the flat timing check does. The partition's mclk_div2
carries 60 ps of setup uncertainty against 35 ps on mclk, which its view
cannot carry either. The one func input that mclk_div2 captures,
``scan_in[8N+6]`` at the top, is therefore timed there with 25 ps less
uncertainty than in the partition's own constraints.

The checks gave the results below on layouts C29 and T56 (commit f81dd7c),
the layouts of release 1.3, in the clone of its release run
(``make handoff handoff-checks``, 74 checks, all passing).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - wpq_channel (C29)
     - wpq_top (T56)
   * - LEF against DEF
     - 769 pins and 843 shapes on M5 and M6 agree, M1 to M6 in use
     - 1,627 pins and 2,113 shapes on M5 and M7 agree, M1 to M7 in use
   * - Liberty, largest difference at SS, TT and FF
     - setup -0.7, -0.7, -0.5 ps, hold -0.5, -0.3, -0.2 ps
     - setup -1.9, -1.8, -1.2 ps, hold -0.8, -0.7, -0.7 ps
   * - Liberty, most optimistic difference
     - +0.2 ps (setup at SS and TT, ``rdata_data``)
     - +0.6 ps (setup at FF, ``scan_in[10]``); hold +0.5 ps at SS and TT,
       ``scan_in[7]``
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
