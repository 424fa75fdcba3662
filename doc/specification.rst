=====================================
Wetterhorn-WPQ write-pending queue
=====================================

.. contents::
   :local:
   :depth: 1

1 Design
========

Wetterhorn-WPQ is the write-pending queue of a persistent-memory module
controller. It takes 64-byte line writes and line reads from the link layer on a
256-bit valid/ready channel, keeps the written lines in on-die SRAM and drains
them to four media channels. A read that finds a queued write of its line is
answered from the queue, and a read that misses is sent to the media. A media
write that fails is reissued to a spare line, and later writes to the line wait
until the new location is known.

The queue runs at 1.05 GHz (core_clk, 952 ps) in ASAP7. It accepts one line
write every three core cycles, which is 22.4 GB/s of line data. Each channel
drains one line every four mclk_div2 cycles (10 ns), so the four channels
together drain one line every 2.5 ns against one write every 2.857 ns. A read
that hits the queue returns its first data 10 core cycles after acceptance.

The host line address has 34 bits. Its two low bits select the channel, and
the channel works on the 32-bit channel line address (line[33:2]). Every line
of the media and every spare line is named by such a channel line address.

2 Levels and units
==================

The design has two implementation levels. The top, wpq_top, holds the host
interface, the line data and the response merge. It contains four copies of the
hardened partition wpq_channel (u_channel0 to u_channel3), one per media
channel. The units of each level are listed below, one module per file.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Level
     - Module
     - Function
   * - top
     - wpq_top
     - Top netlist, clock muxes, reset synchronizers
   * - top
     - wpq_ingress
     - Host request port, channel selection, dispatch credits
   * - top
     - wpq_slot_alloc
     - Free list of the 512 line slots
   * - top
     - wpq_line_store
     - Eight 256x128 SRAMs, port arbitration, two-line write buffer
   * - top
     - wpq_response_merge
     - Host response port, 8-line response buffer, merge of forwarded and media reads
   * - top
     - wpq_reg_port, wpq_regs
     - cfg_clk request/acknowledge handshake, register file in core_clk
   * - channel
     - wpq_channel
     - Partition netlist, clock divider and muxes, reset synchronizers, pin registers
   * - channel
     - wpq_match_array
     - MATCH_ENTRIES address entries in flops, one search a cycle
   * - channel
     - wpq_issue
     - Drain selection, media command build, read tracker (16 reads)
   * - channel
     - wpq_retry_engine
     - 16-entry pending-remap table, spare allocation, hold release
   * - channel
     - wpq_secded_enc, wpq_secded_dec
     - SEC-DED (72,64) per 64 bits
   * - channel
     - wpq_async_fifo
     - Two-clock FIFO, one each way, with a 16-line queue on two 64x64
       register files and an 8-entry command queue, each on Gray pointers
   * - channel
     - wpq_gearbox_tx, wpq_gearbox_rx
     - 1:2 and 2:1 between mclk_div2 and mclk
   * - both
     - wpq_sram_256x128, wpq_regfile_64x64, wpq_clock_gate, wpq_clock_mux,
       wpq_clock_divider, wpq_sync, wpq_reset_sync
     - Wrappers around macros and special cells

The package wpq_pkg holds the sizes that both levels share. They are given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Name
     - Value
     - Meaning
   * - MATCH_ENTRIES
     - 79
     - Match entries per channel, the sizing parameter (32 to 160), set from
       the placed size (Section 9)
   * - ENTRY_BITS
     - 8
     - Match entry index and write tag, wide enough for 160 entries
   * - SLOTS
     - 512
     - Line slots at the top, slot[8] is the bank and slot[7:0] the SRAM address
   * - READ_TRACKERS
     - 16
     - Missed reads outstanding per channel
   * - REMAP_ENTRIES
     - 16
     - Pending-remap entries per channel
   * - RSP_CREDITS
     - 8
     - Lines of the response buffer
   * - LINE_BITS, CHANNEL_LINE_BITS
     - 34, 32
     - Host line address, channel line address
   * - ID_BITS, TAG_BITS
     - 8, 8
     - Host request id, media command tag

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed below. core_clk, each mclk and cfg_clk are mutually
asynchronous. mclk_div2 is divided from mclk in each partition, and the paths
between mclk and mclk_div2 are timed both ways without exceptions.

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 20 20

   * - Clock
     - Period
     - Source
     - Uncertainty (setup / hold)
     - Insertion limit
   * - core_clk
     - 0.952 ns
     - top port core_clk, muxed at the top, partition pin core_clk
     - 30 / 8 ps
     - 640 ps from the top pin to any sink
   * - mclk
     - 1.25 ns
     - top ports mclk0 to mclk3, partition pin mclk
     - 35 / 8 ps
     - 380 ps from the partition pin
   * - mclk_div2
     - 2.5 ns
     - divide-by-2 register on mclk in each partition
     - 60 / 8 ps
     - 450 ps from the partition pin
   * - cfg_clk
     - 10 ns
     - top port cfg_clk
     - none / 8 ps
     - none
   * - scan_clk
     - 10 ns
     - top port scan_clk, partition pin scan_clk
     - none / 8 ps
     - none

Each level muxes each of its own clock roots with scan_clk in wpq_clock_mux,
selected by scan_mode. The top muxes core_clk and cfg_clk and feeds the muxed
core_clk to the partitions, which do not mux it again. A partition muxes mclk,
and the divider output is muxed again, so scan_clk drives every flop in shift.

3.2 Modes
---------

Two modes are signed off. In func, scan_mode and scan_en are 0. In shift,
both are 1 and scan_clk drives every chain. Capture is not a signed-off mode.
scan_mode and scan_en are held by case analysis in each mode.

3.3 Resets
----------

Each clock domain has its own active-low asynchronous reset input. These are
core_rst_n, cfg_rst_n and mclk0_rst_n to mclk3_rst_n at the top, and
core_rst_n and mclk_rst_n at a partition. The top passes its core_rst_n port
unsynchronized to every partition, and each level synchronizes its own resets in
wpq_reset_sync, which asserts asynchronously and releases after two
synchronous stages. Logic flops take a synchronous reset from the synchronizer
output, so that they map to scan flops. Only the synchronizer flops and the
divider flop have an asynchronous clear. In shift mode every synchronizer output
is forced inactive.

The synchronized mclk reset clears the divider, which stops mclk_div2 until the
reset is released. The media side, its mclk logic as well as its mclk_div2
logic, takes one reset from two reset synchronizers clocked by mclk_div2. It is
in reset while the output of either is low. One synchronizer is cleared by the
output of the mclk synchronizer and the other by the mclk_rst_n pin directly.
With mclk_div2 stopped, only these clears can assert them. In simulation a clear
acts on its falling edge alone. The pin has no such edge when a run starts with
it low, and the mclk synchronizer's output has none when its flop starts at 0,
so every start state gives an edge to at least one of the two. Both release on
the same two mclk_div2 edges after the divider starts again. The media logic is
reset on those two edges, and its mclk and mclk_div2 flops leave reset together
on an edge of both clocks.

No port accepts a transfer while the logic behind it is in reset.
host_req_ready is 0 while the core domain is in reset. phyN_tx_cmd_valid,
phyN_tx_valid, phyN_rx_rsp_ready and phyN_rx_ready are 0 while channel N's mclk
domain is in reset, because they are gated with the mclk reset synchronizer's
output, which asserts at once with mclkN_rst_n even while mclkN is stopped.
reg_ack stays 0 while the cfg domain or the core domain is in reset.

3.4 FIFO resets
---------------

Each channel FIFO has a core_clk side and an mclk_div2 side, and each side has a
reset of its own, which its line queue and its command queue share
(Section 6.3). The rules below keep the two sides consistent whichever domain
is reset.

1. The mclk_div2 side is reset by the mclk_div2 domain reset, or by the core
   reset latched in mclk_div2. The latched core reset is applied only between
   lines, so a line that has started on ``phyN_tx_`` is always finished.
2. The tx side starts a line only when its four words and its command are all
   in the FIFO. A line therefore never waits for words that a core reset has
   cleared.
3. The core side is reset only by the mclk_div2 side's FIFO reset, which is
   held for the latched core reset as well as for the mclk_div2 domain reset.
   It enters core_clk through a synchronizer for assertion as well as release,
   so every core-side FIFO flop is reset on the same core_clk edge.
4. After a core reset the channel's core logic stays in reset until the
   mclk_div2 side has applied the latched core reset, seen the core side in
   reset, cleared its own pointers and released its FIFO reset. No new command
   can enter the FIFO before the mclk_div2 side has been cleared.

The core side therefore always leaves reset last, after the mclk_div2 pointers
have been cleared on a running clock, and the two resets form no loop.

Because the mclk_div2 side acknowledges the FIFO reset, a core reset completes
in a channel only while its mclk runs and mclkN_rst_n is high. Until then the
channel's core logic stays in reset and returns no credits, so a request for
that channel holds the host port.

3.5 Reset of one domain alone
-----------------------------

A reset of core_rst_n alone has these effects.

- The whole queue, the read trackers, the remap tables, the response buffer,
  the write buffer, the registers and the core side of every channel FIFO are
  cleared. Writes accepted and not yet completed at the media are lost, which
  is one of the two events that lose an accepted write. Reads accepted before
  the reset get no response. A remap not yet reported is not reported.
- The spare allocators are unloaded. A failed write that needs a spare waits
  until the host has written SPARE_NEXT of its channel (Section 7.6).
- The mclk_div2 side of each FIFO finishes the line that it is sending, then
  applies the reset (Section 3.4). A channel's core logic leaves reset only
  after that.
- Each channel counts the commands outstanding at its PHY in its mclk_div2
  logic, which a core reset does not clear. After a core reset the channel sends no
  new command until every command sent before the reset has been answered. It
  drops those responses, and the eight data beats of a dropped read, so a late
  response never meets a reused tag and an old write never reaches the media
  after a new write of the same line.
- Credits start at zero and are returned on ``free_`` once the partition leaves
  reset (Section 5.5).

A reset of mclkN_rst_n alone has these effects.

- Channel N's mclk and mclk_div2 logic, its gearboxes, both FIFOs and the
  outstanding-command count are cleared. The core side of both FIFOs is cleared
  through the synchronized FIFO reset (Section 3.4, rule 3).
- By integration rule, mclkN_rst_n also resets PHY N, which cancels every
  command that it holds.
- The channel's core logic is not reset. Writes of the channel that were issued
  and not completed are issued again after the reset, to their current media
  address. Missed reads that were issued and whose answer had not reached the
  core logic are answered with host_rsp_error = 1. Reads that were not yet
  issued are issued after the reset and return normal data.
- A write is completed only when its answer reaches the core logic. A write
  whose kind-0 answer PHY N had already sent, but which was still in the
  gearbox or the rx FIFO when mclkN_rst_n fell, is therefore issued again and
  reaches the media a second time with the same data. It is the oldest queued
  write of its line and no younger write of the line is in flight, so the
  order of the line's writes and the media content hold. This repeat is the
  one exception to the rule that an accepted write reaches the media exactly
  once (Section 7.7). A kind-1 answer cut in the same way leaves no trace, and
  the write is issued again to the same address.
- A media read line that has started on ``rdata_`` is finished with rdata_error set
  on its remaining words, and the top sets host_rsp_error on both beats.
- The host port stays open. Requests for channel N wait only for credits.

A reset of cfg_rst_n alone resets the register port handshake on the cfg_clk
side and nothing else. The registers keep their values. After the reset the port
waits until a pending acknowledge from the core side has cleared before it
accepts a request. The port's record that a cfg_clk edge has sampled reg_ack at
1 has no reset: it clears at the first edge that samples reg_req at 0, and
until then the port takes no request, so a request that the host holds through
either reset after its acknowledge is not taken again (Interface, Section 3.2).
After power-up and after scan shift the record may hold 1 until such an edge,
which is why the interface specification, Section 3.2, asks the host for one
before its first request.

4 Interfaces
============

Ports are grouped by interface, and each group has a fixed prefix. Every port,
the lane protocols, the register port and the register map are specified in the
interface specification. The groups are summarized below, with their port
budgets from Section 12.

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 16 10 26

   * - Level
     - Prefix
     - Clock
     - Budget (max)
     - Edge
     - Content
   * - top
     - ``host_req_``, ``host_rsp_``, ``host_remap_``
     - core_clk
     - 400 ps
     - north
     - requests, read responses, remap reports
   * - top
     - ``reg_``
     - cfg_clk
     - 5 ns
     - north
     - register port, 4-phase
   * - top
     - ``phy0_`` to ``phy3_``
     - mclkN
     - 450 ps
     - south
     - command, tx data, response and rx data lanes
   * - top
     - ``scan_``
     - scan_clk
     - 2.0 ns
     - north
     - scan_mode, scan_en, scan_in[35:0], scan_out[35:0]
   * - channel
     - ``search_``, ``hit_``, ``free_``, ``drain_``, ``rdata_``, ``remap_``, ``cfg_``, ``status_``
     - core_clk
     - 190 ps in, 150 ps out
     - north
     - search, results, credits, line data, read data, reports, configuration
   * - channel
     - ``phy_``
     - mclk
     - 490 ps
     - south
     - as the top's ``phyN_`` ports
   * - channel
     - ``scan_``
     - scan_clk
     - 2.2 ns
     - north
     - scan_mode, scan_en, scan_in[7:0], scan_out[7:0]

Every signal that crosses the partition boundary is registered on both sides,
at the launching level and again at the pin of the capturing level. No port is
timed on mclk_div2. The gearbox marks the first mclk beat of each pair on
phy_tx_first and takes the same mark on phy_rx_first, so the divided clock's
phase is visible at the boundary.

5 Pipelines
===========

5.1 Write path
--------------

A write is two beats on ``host_req_`` and is accepted at the edge that transfers
its second beat. At the ingress register (E1) the write takes a slot from
wpq_slot_alloc and a write credit of its channel. Its beats fill
an entry of the two-line write buffer of wpq_line_store, beat 0 for slices 0
and 1 and beat 1 for slices 2 and 3, and the complete line is written to the
four slices of the slot's bank in one access. The dispatch register (E2) sends the
write's channel line address and slot on ``search_``, and the partition stores the
write in a match entry at E6.

5.2 Read-hit pipeline
---------------------

A read that hits is planned at ten cycles from acceptance to first data,
against the limit of eleven. The stages are listed below as edges after the
accepting edge E0.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Edge
     - Level
     - Stage
   * - E1
     - top
     - Ingress register, channel selected, read credit and response credit taken
   * - E2
     - top
     - Dispatch register, drives the partition's ``search_`` pins
   * - E3
     - channel
     - Search pin register
   * - E4
     - channel
     - Key translated through the pending-remap table
   * - E5
     - channel
     - Key compared against every entry and against the write one stage
       ahead (bypass), match vector registered
   * - E6
     - channel
     - Single candidate selected, slot registered on the ``hit_`` pins
   * - E7
     - top
     - Hit register, SRAM read requested at top priority
   * - E8
     - top
     - SRAM clocked, data out within the cycle
   * - E9
     - top
     - Read data registered
   * - E10
     - top
     - Response merge register on ``host_rsp_``, first beat valid

The hit latency is E10 - E0 = 10 cycles. The spare cycle may be spent on
boundary retiming only. The compare at E5 completes in one cycle against all
MATCH_ENTRIES entries. It also matches the key against the write one stage
ahead, which is written into the array at the same edge, and that is the one
bypass of the pipeline. A bypass match overrides every array match in the same
compare, because that write is younger than every entry in the array and the
superseded flag of its predecessor is set at the same edge. Each entry keeps that superseded flag, so the youngest match is
the single unsuperseded one and no sequence comparison is needed.

The writes of one line form a chain. When a write is stored at E6, its
predecessor (the array match or the bypass) gets a successor link to it and
the superseded flag, and the new entry waits for the predecessor. Stores happen
in acceptance order, because the search pipeline never reorders, so the link
order is the write sequence of the line. It takes the place of a sequence
number, and no sequence number crosses the partition boundary.

A read that misses takes a read tracker entry at E6 and reports the miss on
``hit_`` (hit_hit = 0). Its media data returns on ``rdata_`` and merges into ``host_rsp_``.

A forwarded read that finds ``host_rsp_`` busy waits in the response buffer. Hits
leave the response buffer in the order in which they were accepted.

5.3 SRAM port priority and write buffer
---------------------------------------

Each SRAM is single-ported. The line store arbitrates each bank in this order.

1. Forwarded read (E7 request, E8 access), which always wins.
2. Line write from the two-line write buffer.
3. Drain read for a partition.

Because forwarded reads always win, a hit reads its slot two cycles after the
hit is registered at the top. A hit can reach the line store while its line is
still in the write buffer. The hit's slot is therefore compared with the buffer
at E7, and a buffered line replaces the SRAM output at E9. A buffer entry is
not reloaded before that hit has taken it. A drain read waits while its line
is in the write buffer, so it never passes a buffered write.

Each SRAM is clocked through a clock gate of its own, which is open only in the
cycles in which its bank is accessed, and the macro's enable pin is tied high.
The macro draws its clock power at every edge whatever its enable, and a bank
that is not accessed is not clocked for that reason. In shift mode scan_en
opens every gate.

5.4 Slot reuse
--------------

A slot and its match entry are freed only when the line's media write has
completed, or the write has been dropped (Section 7.5). The partition returns
the slot on free_slot. Because an entry can complete between its compare (E5)
and the select (E6), free_slot can reach the top one cycle before a hit that
names the same slot. The top therefore makes a returned slot free again two
cycles after it registers free_slot, through a capture and a delay register.
The hit is then at its SRAM read, and a write can take the slot only later.

5.5 Credits
-----------

The top dispatches to a channel only against credits, so the search pipeline
never stalls. The credits are listed below. All of them start at zero after a
core reset.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Credit
     - Count
     - Taken and returned
   * - Write
     - MATCH_ENTRIES per channel
     - Taken by a write at E1. Returned on free_entry when the entry is freed.
       After reset the partition gives MATCH_ENTRIES pulses, one a cycle.
   * - Read
     - 16 per channel
     - Taken by a read at E1. Returned on free_read, one cycle after a hit or
       when a tracker entry is freed, up to two a cycle. After reset 16 in all.
   * - Response
     - 8 at the top
     - Taken by every read at acceptance. Returned when the partition reports a
       miss, or when the last beat of a hit is accepted on ``host_rsp_``.
   * - Slot
     - 512 at the top
     - Taken by a write at E1. Returned by free_slot through the delay of
       Section 5.4.

The response buffer therefore never overflows. The queue holds at most
MATCH_ENTRIES lines per channel, 79 lines or 316 in all, so the 512 slots do not
limit it. The host port is in order, so a request that cannot take its credits
holds the port until they return.

6 Drain and media path
======================

6.1 Issue
---------

wpq_issue picks the next issuable write round-robin. An entry is issuable when
it is the oldest queued write of its line, is not in flight and is not waiting
for a spare. When the pick is made, it is also checked against every read
tracker entry, and a write with an older missed read of its line that is
unissued or not yet answered is not issued (Section 7.2, rule 3). The order
between reads and writes is otherwise free, and write picks do not wait for
pending reads.

For a write the partition asks the top for the line on ``drain_``, and the four
128-bit words that return are written into the line queue of the tx FIFO. The
line is then committed with its command (media address and tag), and only a
committed line is visible to the mclk_div2 side. The issue keeps up to two
lines open, one taking its words and one requested behind it, so the drain
round trip of a line overlaps the words of the line before it.

A missed read takes no line. Its command (media address and tracker index)
goes into the command queue of the tx FIFO as soon as that queue has room,
whatever the write lines are doing.

6.2 mclk_div2 and mclk side
---------------------------

On the mclk_div2 side a committed line starts only when its four words are
present. Its write command goes to the command lane as the line starts, and
one word a cycle is then read, encoded into two 72-bit halves and split by the
gearbox into two mclk beats. A line takes four mclk_div2 cycles and eight mclk
beats. In any mclk_div2 cycle that starts no line, the oldest read command in
the command queue takes the command lane instead. A read command can therefore
reach the PHY ahead of write lines that were queued before it (Section 7.2).
The command lane is separate from the data lane, so neither read commands nor
write answers take data beats.

The rx path mirrors this. Responses leave the gearbox one a cycle. A write
answer (kind 0 or 1) crosses in the command queue of the rx FIFO without
waiting for read data. A read answer (kind 2 or 3) waits in a 4-entry queue on
the mclk_div2 side, where kind-2 answers are paired in order with the lines of
the rx data lane. Two mclk beats form 144 bits, each 72-bit half is decoded,
single errors are corrected and double errors are flagged, and the 128-bit
words of a kind-2 answer are written into the line queue of the rx FIFO. The
answer is committed with the line's metadata (tag, failed flag and error
flags), and a kind-3 answer is committed as a line without words. The core side reads a kind-2 line only when its four
words are present. Read lines thus keep the full rate of the rx data lane, and
write answers run beside them.

The 4-entry read-answer queue and the gearbox are kept through a core reset,
so the data of an old read still meets its answer while both are dropped
(Section 3.5).

6.3 FIFO queues
---------------

Each two-clock FIFO holds a line queue and a command queue, each with its own
pair of Gray-coded pointers and two-stage synchronizers. The queues are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 26 32

   * - FIFO
     - Queue
     - Entries
     - Storage
     - Content
   * - tx
     - line queue
     - 16 lines
     - two 64x64 register files side by side, metadata in flops
     - write line of four words, media address, match entry tag
   * - tx
     - command queue
     - 8
     - flops
     - read command, media address, tracker index
   * - rx
     - line queue
     - 16 lines
     - two 64x64 register files side by side, metadata in flops
     - read answer, tag, failed flag, corrected and uncorrectable flags, four
       words for kind 2
   * - rx
     - command queue
     - 8
     - flops
     - write answer, tag, failed flag

Metadata is written in the source domain and read in the destination domain
only after the pointer step of its entry has crossed, so it is stable when it
is read. Core-side pointer steps of every queue are at least three core_clk
cycles (2.86 ns) apart, longer than an mclk_div2 period, so every mclk_div2
sample of a core-side pointer sees at most one Gray step. The FIFOs need
Tcore < 2 Tmclk < 3 Tcore, so mclkN must lie between 700 MHz and 2.1 GHz when
core_clk runs at 1.05 GHz. The pointers of both queues of a FIFO clear
together under the rules of Section 3.4.

6.4 SEC-DED code
----------------

Each 64-bit word carries eight check bits as a Hsiao (72,64) code. Data bit i
has an 8-bit column h(i). For i = 0 to 55, h(i) is the i-th 8-bit value of
weight three in ascending numeric order. For i = 56 to 63, h(i) is the
(i - 55)-th value of weight five in ascending order. Check bit k is the XOR of
the data bits whose column has bit k set. On the lanes, bits 63:0 are data and
bit 64 + k is check bit k.

The decoder forms the syndrome as the recomputed check bits XOR the received
ones. A zero syndrome is clean. A syndrome equal to h(i) corrects data bit i,
and a syndrome of weight one marks a corrected check bit. Every other syndrome
is uncorrectable.

6.5 Media rates
---------------

The rates below set the throughput that the bench measures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Value
     - Basis
   * - Host line writes
     - 1 per 3 core cycles (2.857 ns)
     - requirement
   * - Writes per channel, spread evenly
     - 1 per 12 core cycles (11.43 ns)
     - line[1:0] selects the channel
   * - Drain per channel
     - 1 line per 4 mclk_div2 cycles (10 ns)
     - 8 beats of 72 bits at 800 MHz
   * - tx data lane load, even spread
     - 87.5%
     - 10 ns per 11.43 ns

7 Ordering and retry rules
==========================

These rules are the protocol of the queue, written so that a reference model
can follow them transaction by transaction. They hold per channel, since
channels share no line.

7.1 State
---------

A channel has this state, which the reference model keeps too.

- The queue. Each queued write has its media key (the channel line address,
  or a spare after a re-key), its slot and its data. The writes of one key form
  a chain in acceptance order.
- The remap table. Each live entry maps an original line L to a spare S and
  has one owner, the write that is being reissued.
- The spare allocator, with its next free spare, its limit (exclusive) and a
  loaded flag that is cleared by a core reset.
- The media, a line of data for each channel line address.

7.2 Order and reads
-------------------

1. Requests are ordered by acceptance. A write is accepted at the edge of its
   last beat, and a read at the edge of its only beat.
2. A read of L returns the data of the youngest write of L accepted before it,
   whether that write is still queued or already on the media. With no such
   write it returns the media data of L. For example W1(L), W2(L), R(L)
   accepted back to back return W2, which R finds through the bypass.
3. A read that misses returns media data older than every write accepted after
   it. A write of L is not issued while an older missed read of L is unissued,
   or issued and not yet answered, because the PHY may perform commands in any
   order.
4. A read of a line that is being remapped is translated to the spare at E4
   and finds the queued writes there, so rule 2 holds through a remap.

A read command can reach the PHY ahead of write lines queued before it
(Section 6.2), and rules 2 and 3 still hold. A read that misses has no write
of its line queued or in flight, because such a write stays a valid,
unsuperseded entry until its answer reaches the core logic, and the read would
have hit it. The read therefore passes writes of other lines only, and a
younger write of its line waits under rule 3, which is checked at every write
pick. The PHY may reorder commands in any case (interface specification,
Section 5.2). The message model lets its PHY perform commands in any order, so
it covers a read performed ahead of older write commands.

7.3 Writes to the media
-----------------------

5. Media writes to one line are issued in acceptance order, with at most one in
   flight.
6. A line's slot and entry are freed only when its write has completed, or it
   has been dropped (rule 13).

7.4 Failure and remap
---------------------

7. A failed write of key K that is not a reissue is handled in this order. If
   the allocator is not loaded, it waits. If a live remap entry has L = K or S = K, it waits until
   that entry is freed. If the spares are exhausted, it is dropped (rule 13).
   If the remap table is full, it waits. Otherwise it takes the entry K to S,
   with S the next free spare, and is reissued to S.
8. Every queued write of K is re-keyed to S at the edge T at which the entry is
   written. At the same edge the key change is applied to the keys being loaded
   at E4 and E5 and to the entry being written, so a search that was
   translated with the old table in the cycle before T still finds its line.
9. Every younger write of the line is held (not issued) while the failed write
   waits or is reissued.
10. A reissue that fails again keeps its entry and takes the next spare S2,
    or is dropped if the spares are exhausted (rule 13). The entry becomes K
    to S2 and the queued writes are re-keyed from S to S2. A line never holds
    two entries.
11. The remap commits when the reissued write completes. The held writes are
    then released and issued to S in order, and the remap is reported on
    ``host_remap_`` with line K and spare S. The host addresses S from the cycle
    after it accepts the report. The entry is freed only after the report has
    been accepted. In the cycle after the acceptance the top moves to S every
    request for L that is still in its request buffer or held on ``host_req_``,
    so only searches already dispatched can carry L. It sends remap_ack once
    those have reached the partition, which waits at most for the beat 1 of a
    write whose header has left the buffer. The entry is freed two cycles
    after the partition sees remap_ack, so each of them passes E4 while it is
    live. remap_ack never waits on credits.
12. A released write that fails at S while the entry L to S is live waits, with
    the younger writes held, until that entry is freed. It then takes a new
    entry S to S2 and is reported with line S, which is the address the host
    then uses.

7.5 Spare exhaustion
--------------------

13. If the spares are exhausted the failed write is dropped. Its entry and slot
    are freed and it is reported on ``host_remap_`` with error = 1 and line K (for
    a reissue that failed at a spare, the original line L). Its held writes are
    re-keyed to that line and released to it. This loss is always reported.

Spares are taken one at a time in increasing order from SPARE_NEXT, one for
each handled failure. The order in which the failures of one channel are
handled is free.

7.6 Spare allocation across resets
----------------------------------

The allocator state is not kept through a core reset. After a core reset a
failed write waits until the host has written SPARE_NEXT of its channel, which
loads the allocator. The host keeps the next free spare of each channel, from
the last value it read back or one past the highest spare it has been told of,
and loads it after every power-up and every core reset. This keeps a spare
that holds live data from being allocated twice.

7.7 Loss and error outcomes
---------------------------

Every accepted write reaches the media, and reaches it once, except in the
cases below. A core reset and spare exhaustion can lose writes, and an mclk
reset can repeat one. The reference model treats these cases as follows.

- Core reset. Writes not completed at the media are lost. Each line of the
  media holds the data of a prefix of its accepted writes in acceptance order,
  and a line is never torn. Reads and reports outstanding at the reset produce
  nothing.
- mclkN reset. No write is lost. A write whose kind-0 answer was still inside
  the channel when mclkN_rst_n fell reaches the media a second time with the
  same data, as the oldest write of its line (Section 3.5), so the line's order
  and content hold. This repeat is the one case in which a write reaches the
  media twice. The bench accepts one repeat of a write, to the same address
  with the same data, when its first answer came less than 100 ns before
  mclkN_rst_n fell. A read of channel N outstanding when mclkN_rst_n falls
  returns either its correct data or host_rsp_error = 1. A read accepted while
  mclkN_rst_n is low or after it returns correct data.
- Spare exhaustion. A read of the dropped write's line that would return the
  dropped write's data returns either that data or undefined data, until a
  younger write of the line is accepted.
- Media errors. An uncorrectable word or a failed media read (kind 3) sets
  host_rsp_error on both beats, and the data is undefined.

7.8 Protocol models
-------------------

The rules of Sections 7.2 to 7.5 were checked by two Murphi models in
model/murphi/ before wpq_match_array, wpq_issue and wpq_retry_engine were
written. make model runs them outside CI, in about two and a half minutes, and
each model also runs once with each plan rule cleared, which must fail.

The message model (wpq_retry_protocol) follows one channel as events. Requests
are accepted in order and pass E4 in order, missed reads take a tracker, and
commands pass a one-line tx FIFO to a PHY that holds two commands and answers
them in any order. Any write may fail, and the host accepts reports as an
event. One core reset may come at any point. A message that the receiving
state does not expect fails an assertion. It checks rules 1 to 3, 5 and 7 to
13, the drop of pre-reset responses and the spare reload of Section 7.6, and
that every accepted request retires, which includes freedom from deadlock. It
also runs without the reset, because a reset empties the queue and would hide
a deadlock.

The pipeline model (wpq_search_pipeline) follows the search pipeline edge by
edge from E3 to the E8 SRAM read, with the match entries and their
superseded, successor and waiting fields, the entry reserved at E5, the remap
table, the slot free list with its release delay, the SRAM and the media. It
checks that the select sees at most one candidate, that hits and misses return
the youngest earlier write, that every queued entry and every key at E4 and E5
follows its line through each re-key (rules 4, 8, 10 and 12), that the chain
flags follow acceptance order, and that no slot is owned twice.

The sizes and what each model leaves out are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Model
     - Size
     - Left out
   * - message
     - 1 or 2 lines, 2 spares, 3 writes, 2 reads, 3 entries, 2 trackers, 2
       remap entries, a PHY of 2 commands, 1 core reset
     - Pipeline timing (E4 to E6 is one step), the bypass, slot reuse, mclk
       resets, media read errors, the response port and credits, and the
       separate read command queue, whose passing the PHY's free order covers
   * - pipeline
     - 1 line, 2 spares, 3 writes, 2 reads, 3 entries, 4 slots, 2 remap
       entries
     - The PHY, read trackers, resets, the media write order and the one write
       in flight per line. No stall exists to leave out

The models found these counterexamples to the plan as first written, and each
is a case of the bench run named.

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - Case
     - Failure without the rule
     - Bench run
   * - P1
     - W1, W2, R of one line back to back give two candidates at E6
       (Section 5.2, bypass override).
     - read_write_order
   * - P2
     - A read or write loaded into E4 on the re-key edge keeps the failed
       line's key (rule 8).
     - read_write_order
   * - P3, M2
     - A released write that fails at S while L to S is live takes a second
       entry, and a read of L returns the failed write (rule 12).
     - retry_remap
   * - P4, M3
     - An entry freed at the report's acceptance leaves a request accepted
       before it untranslated (rule 11).
     - retry_remap
   * - P5
     - A read that matched an entry freed after E5 loses the entry's slot.
     - read_write_order
   * - P6
     - A slot free again one edge after its entry lets a younger write rewrite
       it before a hit reads it (Section 5.4).
     - read_write_order
   * - P7
     - Two writes in successive cycles reserve the same entry.
     - read_write_order
   * - M1
     - An issued read that the PHY performs after a younger write of its line
       returns that write (rule 3).
     - read_write_order
   * - M4
     - After a core reset a new command's response is dropped in place of an
       old one (Section 3.5).
     - core_reset
   * - M5
     - After a core reset the allocator reuses a spare that holds live data
       (Section 7.6).
     - core_reset
   * - M6
     - A reissue that fails again and asks for a second entry never commits
       (rule 10).
     - retry_remap

The model writing settled these points, which the RTL follows.

- The remap table is read at E4 as it stands before the edge. The entry of a
  re-key is written at edge T, and the key change applies at T to every valid
  entry of the old key, to the entry stored at T and to the keys loaded into E4
  and E5 at T. Vectors already registered at E5 are not touched. The same holds
  for a re-failure (S to S2) and for the drop after a re-failure (S to L).
- After a report is accepted, the entry may be freed at the earliest at the
  edge that loads into E4 the last request accepted before the acceptance.
- A bypass at E5 applies to writes too. The registered vector then holds only
  the bypass entry, which becomes the write's predecessor.
- The entry reserved at E5 excludes the entry being stored at the same edge.
- Freeing an entry clears only its valid flag. The slot field stays until the
  entry is stored again, because a read that matched at E5 takes the slot at
  E6.
- A slot whose entry is freed at edge F is not rewritten in the SRAM before
  F + 3, the E8 of the last hit that can name it, and at F + 3 the hit wins the
  port. The top's two-cycle return delay and its allocation path give more.
- On a drop after exhaustion the message model keeps the entry, translating L
  to L, until the error report is accepted. The design frees it at the drop.
  Both keep requests for L at L, and the difference is not checked.

8 Memories
==========

The macros are the kit's, behind wrappers, and none is replaced by flops. They
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 14 28 14

   * - Level
     - Macro
     - Size
     - Count
     - Use
     - IR figure
   * - top
     - fakeram_256x128
     - 16.72 x 84.0 um
     - 8
     - 512 lines, two banks of four 128-bit slices
     - 3 mW each
   * - channel
     - fakeregfile_64x64
     - 8.36 x 28.0 um
     - 4 per channel
     - tx and rx FIFO, two side by side for 128 bits
     - 1.5 mW each

The macros' Liberty is a typical view only (0.7 V, 25 C). It gives 218 ps
access and a flat 50 ps setup and hold on every input at every corner. The
macros' arcs therefore carry a 10% derate, against 5% on the cells, and every
figure in this document that rests on these views is an estimate. With the
derate the access is 240 ps and the hold 55 ps. Every input pin of a macro lies
on one edge on M4.

Each wrapper has its own simulation model with the Liberty pin names and a
write that replaces the stored word, and the register file model has two
clocks. The kit's Verilog models are not used, because they OR new data into
the stored word and the register file model has one clock.

9 Size
======

The estimates are 65,000 instances per partition and 25,000 at the top,
285,000 in all, counted as every instance of the final database except
filler and decap cells. At 0.145 um2 a cell, that is 9,425 um2 of cells in a
partition and 3,625 um2 at the top.

The register inventory gave about 12,000 flops in a partition at 128 entries,
of which the match array held about 7,800 (about 61 bits an entry). The first
synthesis at 128 entries (run C1) counted 14,081 registers. At 79 entries the
match array holds about 4,800 flops.

MATCH_ENTRIES is sized by this rule. Cells are counted at the first synthesis
and the first placement. MATCH_ENTRIES is then set within 32 to 160 so that
placed instances per partition come nearest 65,000, and the value is kept from
then on. The first placements at 128 entries gave 86,409 and 86,540 instances
(runs C1 and C2), a third over the estimate. The same RTL placed at 64, 79, 80
and 96 entries (runs C3 to C6) costs about 470 instances an entry, and 79
entries bring the partition nearest 65,000 (64,905, which is 95 under it,
against 287 over at 80). MATCH_ENTRIES is therefore 79. Slots stay at 512, so
only the queue capacity moves (Section 5.5), and the throughput holds at any
value. Above 128 entries the slots, not the entries, would bound the queue.

The top does not fit its estimate, and its planned size is taken from its own
inventory. The register inventory gave about 12,700 flops at the top, of which
the response buffer holds 4,200 and the read-data skid buffers 2,200. As scan
flops (0.36 um2) these alone take about 4,600 um2, above the 3,625 um2 of the
estimate. Synthesis gives the top's units 13,740 registers, and its first
synthesis counted 34,517 cells (run T3). Placement adds taps, port buffers and
repair, 61% at the top against 13% in a partition (runs T4 and C6). Taps alone
are 9,863 of the top's 55,186 placed instances at run T28, against 2,505 in
the partition's placement of run C14. The first placement of the top held
55,649 instances (run T4), so the top is planned at about 55,000 instances,
2.2 times its estimate. The design as placed holds about 315,000 instances
(partition 64,905 at run C6, top 55,649 at run T4) against the 285,000 of the
estimates. The top outline is therefore derived from the measured area
(Section 10).

The inventory of the top by unit is given in the table below, generated by
``scripts/top_inventory.py`` from the synthesized netlist of release 1.3 in run
T56 (35,449 cells; 35,429 in release 1.2, 34,032 in release 1.1, 34,438 on the frozen RTL of release
1.0 and 34,517 on the RTL of run T3). Registers, clock gates
and macros count in the unit that holds them. Every other cell counts in the
unit whose registers, macros or gates it feeds, or, where it feeds only ports
and partition pins, in the unit that feeds it. Cells that feed two or more
units are counted as shared. The response merge and the line store take 64%
of the cells and 75% of the registers, mostly in the response buffer (4,096
registers), the media skid stores (2,724), the drain port (2,056) and the
write buffer (1,042).

.. top inventory begin

.. Generated by scripts/top_inventory.py from build/wpq_top/synth/wpq_top.v; do not edit.

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 12 12

   * - Unit
     - Function
     - Cells
     - Registers
     - Share
   * - Ingress
     - request buffer, dispatch credits, response tags
     - 2,141
     - 993
     - 6.0%
   * - Slot free list
     - two-stage bitmap search, look-ahead queue
     - 3,986
     - 640
     - 11.2%
   * - Line store
     - eight SRAMs, write buffer, drain port
     - 9,018
     - 3,180
     - 25.4%
   * - Response merge
     - hit register, response buffer, media skid stores
     - 13,502
     - 7,264
     - 38.1%
   * - Register block
     - identification, spares, status, event counters
     - 5,590
     - 1,251
     - 15.8%
   * - Register port
     - cfg_clk handshake, held access, read data
     - 277
     - 86
     - 0.8%
   * - Remap reports
     - capture per partition, arbitration, redirect, acknowledge
     - 776
     - 421
     - 2.2%
   * - Clocks and resets
     - scan clock muxes, reset synchronizers
     - 13
     - 6
     - 0.0%
   * - Scan
     - top chains 32 to 35, tied low until stitched
     - 5
     - 0
     - 0.0%
   * - Partitions
     - hardened channels, black boxes
     - 4
     - 0
     - 0.0%
   * - Shared
     - logic that feeds two or more units
     - 137
     - 0
     - 0.4%
   * - Total
     - \-
     - 35,449
     - 13,841
     - 100.0%

.. top inventory end

The counts are recorded in the table below. The plan keeps the estimate
except at the top, where it follows the inventory.

.. list-table::
   :header-rows: 1
   :widths: 31 15 22 32

   * - Figure
     - Estimate
     - Plan
     - Measured
   * - Partition instances, synthesized
     - 54,000
     - 54,000
     - 57,535 at 79 entries (run C6)
   * - Partition instances, placed
     - 65,000
     - 65,000
     - 64,905 at 79 entries (run C6)
   * - Top cells, synthesized
     - \-
     - 34,517, 13,740 registers
     - 34,517 (run T3)
   * - Top instances, placed
     - 25,000
     - 55,000
     - 55,649, taps included (run T4)
   * - Instances, placed
     - 285,000
     - 315,000
     - 315,269 (4 x run C6, run T4)
   * - MATCH_ENTRIES kept
     - 128
     - 79
     - 79 (runs C3 to C6)
   * - Partition instances, routed
     - 65,000
     - 65,000
     - 71,028 at 79 entries (run C13)
   * - RTL freeze commit
     - not applicable
     - not applicable
     - 2429e49

The synthesized estimate allows 20% for scan, the clock tree and repair. The
RTL grew after the size was set, by the FIFO command queues (Section 6.3) and
the reset fixes, so the routed partition lies 9% over the estimate. The size
is kept, as the rule above requires.

The RTL is frozen at commit 2429e49. Later changes to the RTL are made as ECOs
on the frozen database.

10 Floorplan
============

10.1 Outline estimate
---------------------

The outline is derived from the measured area after the first placement,
because scan, the clock tree and repair add 20% or more to synthesized area.
The estimate below, recomputed from the sizes of Sections 8 and 9, shows that
the plan fits. Top utilization counts every instance of the top, and the
partitions at their full outline, over the top's core.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Item
     - Estimate
   * - Partition cells
     - 65,000 x 0.145 um2 = 9,425 um2
   * - Partition macros
     - 4 x 8.36 x 28.0 um = 936 um2
   * - Partition core at 64%
     - 10,361 / 0.64 = 16,190 um2, 114.0 um wide and 142.0 um high
   * - Top partitions
     - 4 x 16,190 um2 = 64,760 um2
   * - Top SRAMs
     - 8 x 16.72 x 84.0 um = 11,236 um2
   * - Top cells
     - 25,000 x 0.145 um2 = 3,625 um2
   * - Top core at 62%
     - 79,621 / 0.62 = 128,420 um2
   * - Top core at 2:1
     - 506.8 um wide and 253.4 um high
   * - Partition row
     - 4 x 114.0 + 3 x 12.0 = 492.0 um, leaving 7.4 um at each end
   * - Height
     - 10 um port-buffer strip, 142.0 um partitions, 101.4 um above them

The partition width follows from the row. Four partitions and three 12 um
channels must fit the top's width, and the height of each partition then
follows from its area. If the top's cells come out at the 4,600 um2 that the
register inventory suggests, the top core grows to 130,000 um2 (509.9 by
255.0 um), and the partitions keep their outline.

The measured outline of the routed layouts is recorded in the table below.
The partition's height is what the top's stack leaves it, and its width
follows from its area at 64% with the growth of 1.19 that its routed layout
showed. The top's 2:1 core is rounded down to the 2.16 um grid, so that its
utilization is at least 62%. Utilization counts every instance, filler and
decap cells excepted, over the core.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Estimate
     - Measured (partition run C29, top run T56)
   * - Partition die
     - \-
     - 117.396 x 141.480 um, 16,609 um2 (goal at most 17,850 um2)
   * - Partition core
     - 114.0 x 142.0 um, 16,190 um2
     - 115.236 x 139.320 um, 16,055 um2
   * - Partition utilization
     - 64%
     - 66.1% (9,670 um2 of cells, 4 FIFO macros)
   * - Top die
     - \-
     - 535.680 x 267.840 um, 143,477 um2 (goal at most 152,600 um2)
   * - Top core
     - 506.8 x 253.4 um, 128,420 um2
     - 527.040 x 263.520 um, 138,886 um2
   * - Top utilization
     - 62%
     - 62.7% (9,383 um2 of cells, 8 SRAMs, 4 partitions)

The core's height is set by its stack: the 5.4 um port strip, the 141.5 um
partitions, the 84 um SRAM band and 32 um of routing room around the band (the two gaps
of 16 um of the stack), three quarters of it below. The row of four partitions
with its three channels of 11.74 to 11.77 um takes 504.9 um of the 527.04 um core. In
release 1.0 the partitions were 125.55 um wide and filled a 540 um core at
62.6% with 39 um of room; with the clock gates they narrowed to 117.3 um,
and the same core held 59.4% (T41) until the room came down to 32 um.

10.2 Top
--------

The four partitions stand in a row along the south edge with channels of at
most 12 um between them. Their PHY pins face the die's south edge, and each
mclkN port lies directly under its partition's mclk pin. A strip of tapped rows
between the partitions and the south core edge holds the PHY port buffers. The
channels and the gaps at each end carry hard placement blockages, because rows
under 14 um beside a macro get no taps.

The band above the partitions holds the eight SRAMs upright (84 um high) in
four mirrored pairs, whose pin edges face a shared logic channel. The pairs are
centred under the host ports. Ingress and response merge sit along the north
edge, and the dispatch and drain logic between the SRAMs and the partitions'
north pins.

The SRAMs block M2 and M4 over the band, so a wire from one side of the band to
the other passes above or below it, or on M6 over it. 32 um is kept free for
these wires, three quarters of it below the band, where the drain and read
data meet the line store and the response merge.

10.3 Partition
--------------

In the partition, core-side pins are on the north edge and PHY pins, mclk and
mclk_rst_n on the south edge. Signal pins are on M5 and supply pins on M6. The
match array takes the northern half next to the ``search_`` and ``hit_`` pins. The four
FIFO macros sit in the southern third with their pin edges towards the media
logic, and the gearboxes lie along the south edge.

The pin counts are checked against the edges in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Edge
     - Pins
     - Fit
   * - Partition north
     - 560
     - 251 inputs, 288 outputs and 21 clock, reset and scan pins. At every
       third M5 track (0.144 um) they take 81 um of 114 um.
   * - Partition south
     - 207
     - 87 inputs, 118 outputs, mclk and mclk_rst_n, 30 um at the same pitch
   * - Top north
     - 797
     - ``host_``, ``reg_``, ``scan_``, core and cfg clocks and resets, 115 um
   * - Top south
     - 828
     - 207 for each channel, each group under its partition

Partitions route on M1 to M6 and the top on M1 to M7, supplies included.

11 Clock trees
==============

The split of core_clk's 640 ps between the top's feed and the partition's
tree was planned at 230 and 300 ps. The routed partition's tree came out at
171 to 215 ps in release 1.0, so the split is taken from the measured trees:
the top feeds each partition pin so that the partition's mean sink lands on
the mean of the top's own registers within 20 ps, and the partition's tree may
take up to 230 ps, which leaves the latest sink well under the limit. With the
clock gates of release 1.1 the partition's tree first reached 226 to 262 ps
(layout C22); the SLVT tree cells and the aimed register-file gates below
bring it to 168 to 201 ps. The insertion check holds both levels to this
split. The targets below leave margin under the limits of Section 3.1.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Segment
     - Target
     - Against the limit
   * - core_clk
     - partition pin to sinks
     - 230 ps
     - with the pin near 240 ps, 470 ps of 640 ps from the top pin
   * - core_clk
     - top pin to partition pin
     - top registers' mean less the partition's mean sink, within 20 ps
     - as above
   * - core_clk
     - top pin to top sinks
     - 530 ps
     - balanced to the partitions' sinks
   * - mclk
     - partition pin to sinks
     - 330 ps
     - 50 ps under 380 ps, balanced to mclk_div2 within 30 ps
   * - mclk_div2
     - partition pin to sinks
     - 350 ps
     - 100 ps under 450 ps, including the divider

Skew is at most 60 ps within a domain at one level and 120 ps for core_clk
across the hierarchy. With a spread of 60 ps at each level and means matched
within 20 ps, the flat spread is at most 80 ps.

Trees are built on M5 clock wiring with BUFx12-class buffers, which gave about
300 ps at 52,000 cells on this kit. Macros are clocked ahead of the registers
that drive them. In the partition each FIFO clock pin joins the
input net of the nearest leaf buffer of its own clock, one stage above the
registers. At the top each SRAM's clock gate stands at
its clock pin and is fed from the ungated tree at the level that clocks the
macro 30 to 50 ps before its registers, because a pin hung straight on a tree
net put 25 fF at the end of a long wire and clocked the macro late. The gate is
sized up to ICGx5 in the layout, because the ICGx1 of the RTL drove the 25 fF
pin with 388 ps of slew. At the slow corner a leaf stage is worth about 50 ps
and at the fast corner about 30 ps, which is inside the 60 ps window and covers
most of the macros' 55 ps hold (Section 13).

In the partition a register file's port gate drives the clock pins of two
files, through an ICGx5 and some 30 ps of wire. Hung one stage above the
leaves, it clocked the files 25 to 27 ps after the registers' mean. Each
core_clk port gate is therefore fed through a buffer beside the driver of a
tree net higher up, the latest net that clocks its files no later than 35 ps
before the registers' mean, or else the earliest. On layout C29 the files are
clocked 17 to 24 ps ahead. The mclk_div2 gates stay one stage above the leaves,
because that tree begins at its scan mux, and its files are clocked 12 to 19 ps
after its registers' mean, within its budget.

The partition's tree is built from LVT buffers and then swapped, buffer by
buffer and gate by gate, to the SLVT twins of the same footprint, in place and
with its balance. A clock gate adds a stage to each gated branch, and the tree
builder pads the free branches to match, so with the aimed gates the LVT tree
still reached its latest register at 253 ps (layout C23) against the 230 ps
share; the SLVT tree reaches 167 to 199 ps with 32 ps of skew (C29). The flow
bars SLVT from every other use, and the partition's cells are 1.50% SLVT. The
tree's power rises from 3.14 to 4.25 mW and leakage from 0.70 to 1.09 mW
(Section 14).

The top's tree builder balances the partition pins as macro sinks from the
partition's timing view, and left them up to 24 ps early (T41) or 16 ps late
(T46). The partition's final stage writes its mean core_clk sink at each
corner, and after the SRAM branch each pin is aimed at the top registers' mean
within 5 ps: a late pin climbs its branch, onto the net above in place of a
leaf that fed it alone or through a buffer beside that net's driver, and an
early pin gets trim buffers in front of it. A pin on the core_clk mux's output
gets a buffer beside the mux, so that the mux drives short wires only.

These aims rest on estimates, which the extracted wires can move by tens of ps
(layout T50: SRAM lead 45.7 ps against 32.7 ps on the global routes, two
partition pins 12 and 19 ps early, and the core_clk registers 27 ps earlier in
shift than the cfg_clk leg's lag buffers were aimed at; layout T53: u_channel3
43 ps early). The route stage
therefore aims the SRAM tap buffer's size, the cfg_clk leg's last lag buffer
and the partition pins' trim buffers again after its first detailed route, on
the extracted figures, and routes and extracts the changed nets again before
its repairs.

In each partition the divided clock passes the divider register, an inverter,
a buffer and the second scan mux before its own tree, and the mclk tree is
delayed to match it. These cells and both scan muxes are kept single, at their
size and at the low threshold voltage, because copies made by the tree builder
behind long wires reached their registers up to 600 ps late. The divider
register is left out of the mclk skew.

In shift scan_clk reaches every tree through its mux, and every delay that
balances the trees in shift stands on a mux's scan_clk input, so that no tree
changes in func. In the partition the divided clock's tree misses the divider
and comes out some 140 ps ahead of the mclk tree. Lag buffers ahead of its mux
bring the middles of the two trees' sinks together, and the clock tree script
counts them on the trees as built. The core_clk tree is then the earliest by
about 150 ps at SS, and its mux is at the top. The partition's shift
constraints therefore clock the core_clk pin with scan_clk's waveform under
the name core_clk, with a source latency behind the scan_clk pin that puts
the middle of its sinks on the middle of the media sinks, taken from the
layout at the corner being timed. The top delays its core_clk tree
in shift by buffers ahead of the core_clk mux until every partition's
scan_clk feed, taken ahead of them, can lead its core_clk pin by that lag,
and aims each feed at the lag at SS and FF. Buffers ahead of the cfg_clk mux
delay the cfg_clk tree in shift to the arrival of the core_clk registers, so
that the register port's paths meet hold where scan_clk clocks both domains,
while cfg_clk keeps the insertion of its own tree in func.

The routed trees are measured by the project's insertion check at SS on the
extracted layouts of partition run C29 and top run T56, as recorded in the
table below. The partition's clock gates (Section 14) add a stage ahead of the
gated registers and register-file ports.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Target or limit
     - Measured
   * - core_clk, partition pin to sinks
     - 230 ps
     - 166.5 to 198.7 ps, mean 190.5 ps (226.3 to 262.3 ps on C22)
   * - mclk, partition pin to sinks
     - 330 ps
     - 281.4 to 286.9 ps
   * - mclk_div2, partition pin to sinks
     - 350 ps
     - 299.6 to 323.9 ps, FIFO read clocks latest
   * - core_clk, partition register files
     - ahead of the registers
     - 166.5 to 173.8 ps, 16.7 to 24.0 ps before the registers' mean
   * - core_clk, top pin to partition pins
     - mean sinks matched within 20 ps
     - 245.7 to 260.0 ps, means -5.7 to +8.6 ps from the top registers'
       441.9 ps
   * - core_clk, top pin to top registers
     - 530 ps
     - 409.0 to 466.0 ps, SRAM clock pins included (registers 417.9 to
       466.0 ps)
   * - core_clk, top pin to SRAM clock pins
     - 30 to 50 ps before the registers
     - 409.0 to 415.9 ps, 26.1 to 32.9 ps before the registers' mean
   * - core_clk, top pin to any sink
     - 640 ps
     - 466.0 ps
   * - Skew within a domain, partition
     - 60 ps
     - 32.2 ps core_clk, 5.5 ps mclk, 24.2 ps mclk_div2
   * - Skew within a domain, top
     - 60 ps
     - 57.0 ps core_clk with the SRAM clock pins, 3.1 ps cfg_clk
   * - core_clk skew across the hierarchy
     - 120 ps
     - 57.0 ps, SRAM clock pins included
   * - scan_clk in shift, partition, all three trees
     - 60 ps
     - 34.5 ps at SS, 37.8 ps at FF
   * - scan_clk in shift, top, all sinks of the level
     - 60 ps
     - 57.0 ps at SS, 55.2 ps at FF
   * - cfg_clk, top pin to sinks in func
     - 
     - 142.9 to 145.9 ps (599.6 to 600.9 ps before the lag buffers moved
       ahead of the cfg_clk mux)

The SRAM clock pins stand behind their own clock gates, each on the row above
its SRAM's clock pin, and the gates' clock pins hang on a branch of their own,
which the tree builder balances and the global route stage aims 35 ps ahead of
the registers, and the route stage again on the extracted wires. In release 1.0,
with the SRAM pins on the branch directly, the lead was 12.8 to 15.6 ps.

The top's core_clk skew and its scan_clk spread in shift are the same 57.0 ps:
the SRAM clock pins lead by 26 to 33 ps, and the latest register trails the
mean by 24 ps. The route stage takes the SRAM branch's tap buffer whose skew
over registers and SRAM clock pins is least when none keeps within its 54 ps
aim, as on T56, where the nearest to the 35 ps lead would have left 67.1 ps.
Sign-off timing is met in both modes with these trees, and flat timing across
the hierarchy gives +10.7 ps of hold at FF in func and +10.2 ps in shift.

12 Port budgets
===============

12.1 Basis
----------

Port budgets count from the mean clock arrival at the registers behind the
port. The top's budgets are given (400 ps on host ports, 450 ps on PHY ports,
5 ns on the register port). The host and register ports end on the top's own
registers, so these budgets stay at the top. The partition's budgets are
derived below from the top's clock and wire plan. The figures used are these.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Figure
     - Value
     - Source
   * - Flop clock to output, slow corner, with 5% late derate
     - 65 ps
     - 62 ps, kit Liberty
   * - Flop clock to output, fast corner, with 5% early derate
     - 31 ps
     - 33 ps, kit Liberty
   * - Flop setup, slow corner / hold, fast corner
     - 20 / 5 ps
     - kit Liberty, rounded up
   * - Top wire and buffers, boundary register to partition pin, slow / fast
     - 75 / 2 ps
     - allotment for up to 100 um on M4 and M5
   * - Top path, PHY port to partition pin, slow / fast
     - 40 / 10 ps
     - port buffer in the strip and about 20 um of wire
   * - Top path, scan port to partition pin, slow
     - 200 ps
     - up to 400 um across the top, buffered
   * - Top boundary register against the partition mean, either way
     - 50 ps
     - 30 ps half window at the top, 20 ps mismatch of means

The partition's mean core_clk arrival is 230 + 300 = 530 ps from the top pin,
which is the target of the top's own sinks, so the two levels' boundary
registers are clocked together within the 50 ps allowance.

12.2 core_clk ports of the partition
------------------------------------

The partition's core_clk inputs are launched by a top register and its outputs
are captured by one. The arithmetic is as follows.

- Input, max: 65 (clock to output) + 75 (top wire) + 50 (top register late) =
  190 ps.
- Input, min: 31 (clock to output) + 2 (top wire) - 50 (top register early) =
  -17 ps, taken as -20 ps.
- Output, max: 75 (top wire) + 20 (top setup) + 50 (top register early) =
  145 ps, taken as 150 ps.
- Output, min: 2 (top wire) - 5 (top hold) - 50 (top register late) = -53 ps,
  taken as -55 ps.

The partition then has 952 - 30 - 190 - 20 = 712 ps from an input pin to its
register, and 952 - 30 - 150 = 772 ps from its register to an output pin. The
negative minimum delays place the hold repair of the boundary inside the
partition (Section 13).

12.3 mclk ports of the partition
--------------------------------

The ``phy_`` pins connect to the top's ``phyN_`` ports through a port buffer, and the
registers behind both are the partition's own, so the top's 450 ps grows by the
top's path.

- Input and output, max: 450 + 40 = 490 ps.
- Input and output, min: 0 ps. The top's path of 10 ps at the fast corner is
  kept as margin.

The partition then has 1250 - 35 - 490 - 20 = 705 ps from a ``phy_`` input pin to
its register.

12.4 Scan ports
---------------

The top's scan ports are given 2.0 ns each way, 20% of the 10 ns scan_clk
period, and a chain's first and last flop lie in a partition. The partition's
scan ports get 2.0 + 0.2 = 2.2 ns max and 0 ps min, leaving 10 - 2.2 - 2.2 =
5.6 ns for the chain ends inside it.

12.5 Summary
------------

The budgets are collected below for the constraints of each level.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Level
     - Ports
     - In max
     - In min
     - Out max
     - Out min
   * - top
     - ``host_``
     - 400
     - 0
     - 400
     - 0
   * - top
     - ``phyN_``
     - 450
     - 0
     - 450
     - 0
   * - top
     - ``reg_``
     - 5000
     - 0
     - 5000
     - 0
   * - top
     - ``scan_`` (shift)
     - 2000
     - 0
     - 2000
     - 0
   * - channel
     - core_clk ports
     - 190
     - -20
     - 150
     - -55
   * - channel
     - ``phy_``
     - 490
     - 0
     - 490
     - 0
   * - channel
     - ``scan_`` (shift)
     - 2200
     - 0
     - 2200
     - 0

All values are in ps.

13 Hold-buffer estimate
=======================

13.1 Basis
----------

Hold buffers must stay under 5% of cell area at each level, with hold met in
both modes at both corners. That is 471 um2 in a partition and 181 um2 at the
top. Fast-corner short paths cluster in four places: partition boundaries,
SRAM clock pins, the mclk divider and scan chains. The estimate below uses the
HB hold cells, whose delays at the fast corner are taken from the kit's
Liberty at 20 ps slew and 2.9 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Cell
     - Delay, fast
     - Area
     - Delay per area
   * - BUFx2
     - 16 ps
     - 0.073 um2
     - 218 ps/um2
   * - HB1xp67
     - 14 ps
     - 0.058 um2
     - 240 ps/um2
   * - HB2xp67
     - 21 ps
     - 0.073 um2
     - 285 ps/um2
   * - HB4xp67
     - 34 ps
     - 0.102 um2
     - 334 ps/um2

At light load HB4xp67 gives 2.7 times the delay of a BUFx2 for 1.4 times its
area. The hold need of each cluster follows from the flat 55 ps macro hold, the
fast-corner clock to output of 31 ps, 8 ps of hold uncertainty and the clock
offsets of Sections 11 and 12.

13.2 Clusters
-------------

The clusters are estimated below for each level.

.. list-table::
   :header-rows: 1
   :widths: 12 18 34 22 14

   * - Level
     - Cluster
     - Need
     - Repair
     - Area
   * - channel
     - Boundary, core side
     - 539 pins, about 30 ps on average from the budgets of Section 12.2
     - one HB4xp67 a pin
     - 55 um2
   * - channel
     - Boundary, PHY side
     - 87 inputs, 0 to 30 ps, outputs none
     - one HB2xp67 on half
     - 3 um2
   * - channel
     - FIFO clock pins
     - 312 switching inputs (wmask is tied), 0 to 10 ps after the early tap
     - one HB1xp67 on half
     - 9 um2
   * - channel
     - mclk divider
     - about 300 paths across the gearboxes, up to 28 ps
     - one HB2xp67 on a third
     - 7 um2
   * - channel
     - Scan chains
     - 9,000 flops at 79 entries, one link in ten crosses leaf clusters and
       needs 10 to 20 ps
     - one HB2xp67 a crossing link
     - 66 um2
   * - channel
     - Total
     - 
     - 
     - 140 um2, 1.5%
   * - top
     - Boundary
     - 349 host and register inputs, 0 to 30 ps
     - one HB1xp67 on half
     - 10 um2
   * - top
     - SRAM clock pins
     - 1,104 switching inputs, 0 to 10 ps after the early tap
     - one HB1xp67 on half
     - 32 um2
   * - top
     - mclk divider
     - none at the top
     - 
     - 0 um2
   * - top
     - Scan chains
     - 12,700 flops, one link in ten as in the partition
     - one HB2xp67 a crossing link
     - 93 um2
   * - top
     - Total
     - 
     - 
     - 135 um2, 3.7%

The SRAM clock pins show why the tree plan matters. With the macro clocked
30 ps early at the fast corner, the arrival is 30 + 31 + 2 = 63 ps against a
required 55 + 8 = 63 ps, so most pins need nothing. Without the early tap every
pin would need about 30 ps. That is one HB4xp67 a pin (113 um2) or three
BUFx2 a pin (242 um2), and the top would reach 5.8% or 9.4%. The boundary of the
partition's core side is placed in the partition by the negative minimum delays
of Section 12.2, so the top needs no repair on those paths. Chains stay in one
clock domain, so the cluster of chains that cross domains does not arise.

The project's hold-buffer check counts the delay cells and buffers that hold
repair added on the routed layouts (partition run C29, top run T56), by
cluster, as recorded below. Shares are of the cell area without filler, decap,
tap cells and macros. Hold is met in both modes at SS and FF at both levels.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cluster
     - wpq_channel estimate
     - wpq_channel measured
     - wpq_top estimate
     - wpq_top measured
   * - Boundary
     - 58 um2
     - 79.8 um2, 0.83%
     - 10 um2
     - 131.6 um2, 1.44%
   * - Macro clock pins
     - 9 um2
     - 21.4 um2, 0.22%
     - 32 um2
     - 34.4 um2, 0.38%
   * - mclk divider
     - 7 um2
     - 19.3 um2, 0.20%
     - 0 um2
     - 0 um2
   * - Scan chains
     - 66 um2
     - 39.8 um2, 0.41%
     - 93 um2
     - 93.8 um2, 1.03%
   * - Other paths
     - \-
     - 11.5 um2, 0.12%
     - \-
     - 108.7 um2, 1.19%
   * - Total
     - 140 um2, 1.5%
     - 171.7 um2, 1.79%
     - 135 um2, 3.7%
     - 368.5 um2, 4.04%

Both levels stay under 5%. The boundary clusters are about one and a third and
eleven times their estimates. The top's share fell from 4.91% on T41 to 3.89%
on T49 with the faster partition tree and the aimed partition pins, and is
4.04% on T56 (3.40% on T53 of release 1.2), where the scan and other clusters
are larger. The causes have not been traced path by path. The top repairs its partition pins against the
partitions' timing views. The partition's count includes the delay that the
synchronizers' first stages get for shift mode (Section 15).

14 Power and IR drop
====================

Registers and macro ports that load only on some cycles are clocked through
wpq_clock_gate (the kit's integrated clock gate with a test enable), whose test
enable is scan_en, so that every gated register shifts in shift mode. The
gates replace the enable multiplexers, so a gated register loads on every edge
that its gate passes. The gated groups and their enables are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Level
     - Group
     - Enable
   * - wpq_channel
     - Register-file write ports (enable pin tied high)
     - a write of the port
   * - wpq_channel
     - Register-file read ports (enable pin kept)
     - every read on the core side; a line available on the mclk_div2 side
   * - wpq_channel
     - Key, slot and successor of each of the 79 match entries
     - a store, a re-key or a link of that entry
   * - wpq_channel
     - Search key and its copies, compare stage, free-entry take
     - search_valid, a valid stage 4, a take
   * - wpq_channel
     - Remap table line, owner and spare
     - the table write of that entry
   * - wpq_channel
     - Drain data pin register, read data words
     - drain_data_valid, a word sent
   * - wpq_top
     - Each line-store SRAM (ce_in tied high)
     - an access of its bank

The search key holds while no search is valid, so the compare tree of every
entry stays quiet on idle cycles, and the compare stays single-cycle with the
read-hit latency of 10 cycles. The FIFO metadata and the command queues keep
their enables, because their read on the mclk_div2 side waits on a count kept
on mclk, which a gate on the divided clock would sample differently from the
registers in a zero-delay simulation. The macros' Liberty views charge their
internal power on every clock edge, so a gated port saves it on the cycles
without access. Power on the workload at SS, by the sign-off command, is given
below (release 1.0 runs S15 and S16; release 1.1 runs S29 and S30 on layouts C22
and T41, before the partition's clock tree took the SLVT cells of Section 11,
S37 and S38 on layouts C24 and T49, the layouts of release 1.1; release 1.2 runs
S48 and S49 on layouts C28 and T53; release 1.3 runs S53 and S54 on layouts C29
and T56).

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 12 12 12

   * - Level
     - Part
     - Release 1.0, mW
     - C22 and T41, mW
     - Release 1.1, mW
     - Release 1.2, mW
     - Release 1.3, mW
   * - wpq_channel
     - Register files (Liberty and 4 x 1.5 mW)
     - 22.13
     - 8.72
     - 8.72
     - 8.72
     - 8.72
   * - wpq_channel
     - Sequential
     - 11.05
     - 5.54
     - 5.56
     - 5.53
     - 5.53
   * - wpq_channel
     - Clock tree
     - 4.71
     - 3.14
     - 4.20
     - 4.19
     - 4.19
   * - wpq_channel
     - Combinational
     - 0.52
     - 0.49
     - 0.48
     - 0.50
     - 0.50
   * - wpq_channel
     - Leakage
     - 0.67
     - 0.70
     - 1.04
     - 1.07
     - 1.07
   * - wpq_channel
     - Total
     - 38.40
     - 17.90
     - 18.96
     - 18.95
     - 18.95
   * - wpq_top
     - Four partitions, each at its own run
     - 153.62
     - 71.60
     - 75.83
     - 75.79
     - 75.79
   * - wpq_top
     - Eight SRAMs (Liberty and 8 x 3 mW)
     - 47.76
     - 28.33
     - 28.34
     - 28.35
     - 28.34
   * - wpq_top
     - The top's own cells
     - 10.01
     - 9.70
     - 9.89
     - 10.51
     - 10.60
   * - wpq_top
     - Total
     - 211.39
     - 109.63
     - 114.06
     - 114.65
     - 114.74

The SLVT clock tree adds 1.06 mW to each partition, mostly clock power and
leakage, for a tree that fits the partition's share of core_clk (Section 11).
The partition's worst static drop lies at one clock cell, where the tree's
switching current gathers: on C29 the rx FIFO read gate's tap buffer, at
0.434%, and on C26 an mclk leaf buffer beside a register file, at 0.483%,
against an average of 0.02%. The grid is that of C24 (0.281%).

Each partition has M1 and M2 rails, M5 straps every 5.4 um and M6 straps
0.544 um wide every 3.6 um, which are its supply pins, and straps over the FIFO
macros' M4 pins. Each of those straps lands on a macro's 0.096 um M4 bar with a
V4 array whose M4 is 0.072 um tall and lies inside the bar. The landing is then
legal on its own, as it must be where an integrator reads the macros as empty
abstracts, and adds no edge to the bar. The top has the same rails and M5 and M6 straps outside the
partitions, and M7 straps 0.544 um wide every 2.16 um a net over the whole
core, which cross the partitions' M6 pins with V6 arrays. The M7 straps carry
the current along the core's height from the feed points. Nothing above M6
runs across the partitions, so a partition's own M6 pins carry its current
sideways, up to 37 um from the nearest fed strap over it, and they are as wide
as the rules allow for that reason. Static IR drop is computed at the SS corner
(0.63 V) with the macro powers of Section 8.

The limit of 2.5% per rail is shared between the levels, because their drops
add. The top carries every partition's current from the feed points to its
pins, so it takes the larger share. The shares are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - Drop at 0.63 V
   * - wpq_channel
     - 0.5%
     - 3.15 mV, from the partition's M6 pins to its cells
   * - wpq_top
     - 2.0%
     - 12.6 mV, from the feed points to every cell and partition pin
   * - Sum
     - 2.5%
     - 15.75 mV

The top is fed at points on its M7 straps on a 40 um grid, which stand for the
chip grid above it. Over the measured top core of Section 10.1 that is 14 by 7 points a
rail, and no point of the core lies more than 28.3 um from a feed point. The
macro currents are 4.76 mA for each SRAM (38.1 mA at the top) and 2.38 mA for
each register file (9.5 mA a partition). The standard-cell current comes from
the workload's activity.

The measured drop of each rail is given below, from the sign-off runs of
release 1.3 on the routed layouts (partition run S53 on layout C29, top run S54
on layout T56) and from the project's own check of the top.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Level
     - Limit
     - Worst static drop at SS
   * - wpq_channel
     - 0.5%
     - 0.434% VDD (2.73 mV at a clock gate's tap buffer), 0.384% VSS, at
       18.95 mW on the workload (0.281% and 0.264% on C24, 0.407% and 0.367%
       at 38.4 mW in release 1.0)
   * - wpq_top, sign-off
     - 2.0%
     - 1.34% VDD (8.45 mV at u_channel0's supply node), 1.28% VSS
       (8.04 mV), at 114.7 mW (2.68% and 2.61% at 211.4 mW in release 1.0)
   * - wpq_top, own check
     - 2.0%
     - 0.89% VDD and 0.88% VSS at the partitions' pins with their current
       spread along them (1.89% and 1.96% in release 1.0)

The sign-off command draws a hardened partition's current at one node in the
middle of each of its M6 supply pins, so that the whole partition's current
enters on one line through its centre, where the worst drop then lies. The own
check ``partition-ir`` solves the top's M6 and M7 grid from the same feed points
with the same power, with each partition's current spread along its pins. In
release 1.0 the command read 2.68% that way against 1.96% spread. With the clock
gates the partitions draw less than half their former current, and both
figures are under the top's share. The PHY port strip under the partitions draws little
current of its own and follows the M7 straps above it.

15 Scan
=======

Chains stay in one clock domain, so no lockup latch is needed, and they are
stitched in placement order. At the top they are stitched again after the
clock tree, with the flops of one leaf buffer linked in a row, so that skew
between neighbours is left only where a chain passes from one leaf to the
next. The chains are listed below with their lengths in the routed layouts
(partition run C29, top run T56). The partitions' chains run straight to the
top's scan ports, 36 in all, and the longest shifts in 4,583 scan_clk cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Level
     - Chain
     - Clock in func
     - Top port
   * - channel N
     - scan_in[0] to [5]
     - core_clk
     - scan_in[8N] to scan_in[8N+5], 1,545 flops each (1,543 in the last)
   * - channel N
     - scan_in[6]
     - mclk_div2
     - scan_in[8N+6], 1,403 flops
   * - channel N
     - scan_in[7]
     - mclk
     - scan_in[8N+7], 1,534 flops
   * - top
     - three chains
     - core_clk
     - scan_in[32] to scan_in[34], 4,583, 4,583 and 4,582 flops
   * - top
     - one chain
     - cfg_clk
     - scan_in[35], 85 flops

scan_out has the same numbering. Clock gates (wpq_clock_gate on ICGx1, the
SRAM gates sized to ICGx5 in the layout) take scan_en as their test enable.
Reset synchronizer flops are not scanned, and no chain ends on a
synchronizer's first stage. In RTL scan_out is driven low and
the chains are stitched in the layout.

In shift mode scan_clk reaches a partition's core_clk registers through its
core_clk pin and its media registers through its scan_clk pin, on two feeds
of the top. A synchronizer's first stage then takes the pointer of the other
domain across the two. The top aims each partition's scan_clk pin at its
core_clk pin, within about 5 ps at FF, and the partition's hold repair gives
the 45 first stages 23 ps of hold uncertainty in shift mode, 15 ps more than
the constraints, so that an offset of up to 15 ps between the pins leaves them
met. Flat timing of the top with the partitions reads +10.2 ps of hold in shift
at FF (runs C29 and T56), at a register of u_channel1's read path.

16 Timing exceptions
====================

Every asynchronous crossing has set_max_delay -ignore_clock_latency of one
destination period, with set_false_path -hold. No multicycle path is planned.
The crossings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 36 20 32

   * - Level
     - Crossing
     - Bound
     - Reason
   * - channel
     - Gray pointers of the line queue and the command queue of both FIFOs,
       core_clk to mclk_div2 and back
     - 0.952 ns both ways
     - Bit skew under one core_clk period keeps a sample from combining two
       pointer steps, in either direction
   * - channel
     - tx line and read command metadata into mclk_div2
     - 2.5 ns
     - Read only after its queue's write pointer has crossed
   * - channel
     - rx line and write answer metadata into core_clk
     - 0.952 ns
     - As above
   * - channel
     - Core reset request and FIFO reset acknowledge into mclk_div2
     - 2.5 ns
     - Level handshake, each through a synchronizer
   * - channel
     - FIFO reset of the mclk_div2 side (media hold and media reset) and
       reset-done flag into core_clk
     - 0.952 ns
     - Through synchronizers, for assertion and release
   * - channel
     - core_rst_n input
     - 0.952 ns
     - Asynchronous, enters through its synchronizer
   * - channel
     - mclk_rst_n input
     - 1.25 ns
     - Asynchronous, clears the mclk synchronizer and one of the two media
       reset synchronizers directly
   * - top
     - Register port into core_clk
     - 0.952 ns
     - Request synchronized, address and data held until acknowledge
   * - top
     - Register port into cfg_clk
     - 10 ns
     - Acknowledge synchronized, read data held while it is high
   * - top
     - core_rst_n, cfg_rst_n, mclkN_rst_n inputs
     - one period of their domain
     - Asynchronous, enter through their synchronizers

The register files' two clocks have no arc between them, so the FIFO data
needs no exception. The Gray pointers are bounded to 0.952 ns both ways, which
is within one destination period and also within one source period. The
command queues are bounded exactly like the line queues, because their
pointers and metadata cross under the same rules (Section 6.3).

17 Verification
===============

17.1 Bench runs
---------------

The self-checking testbench drives every port of wpq_top and compares what
the ports show with the reference model, the handshake rules of the interface
specification and the port states that Section 3.3 gives for each reset. The
partition is judged by the same bench, with u_channel0 as its instance. Every
run starts from one power-on sequence, which releases the domains one at a
time and loads the spare regions, and each run is chosen with +test=NAME.
The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Content
   * - workload
     - 1,100 writes over every channel, each with a read in its third cycle
       that hits or misses, and write_cycles_per_line
   * - drain
     - 96 lines into channel 0 at the PHY's line rate, and
       drain_cycles_per_line
   * - hit_latency
     - Uncontended hits on every channel, and hit_latency_cycles
   * - read_write_order
     - W1, W2, R of one line at every spacing, the bypass, a missed read
       ahead of a later write of its line, and slot reuse
   * - response_backpressure
     - Back-to-back hits with host_rsp_ready high, low and at random
   * - retry_remap
     - Remaps with held reports, re-failures, a failure at a live spare,
       near misses and a full remap table
   * - spare_exhausted
     - No spare left, exhaustion inside a chain and beside reissues, and the
       spare reload after a core reset
   * - core_reset
     - core_rst_n alone in mid-traffic (Section 17.2)
   * - mclk_reset
     - Each mclkN_rst_n alone in mid-traffic, an mclk reset overlapping a core
       reset, and shift-mode clocking (Sections 17.2 and 17.3)
   * - register_port
     - The register map, cfg_rst_n alone at each phase of an access, and
       register accesses across a core reset
   * - media_errors
     - Corrected and uncorrectable words on every beat, and failed media reads
   * - random_mix
     - Every feature at once, with random latencies, backpressure, failures
       and resets

17.2 Resets of one domain
-------------------------

Each reset is applied alone in mid-traffic, with an access in the first cycle
after it ends, and the outcome is checked against Section 3.5. The runs are
given below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Run
     - Traffic, first access and outcome
   * - core_rst_n
     - core_reset
     - 16 reads and 16 writes outstanding at PHY 0 with traffic on every
       channel, in three rounds of 3.1 to 95.3 ns, two of them with a line
       cut on ``phy0_tx_``. The requests that follow are queued while the reset
       is held, so the first is presented at the first edge that samples
       core_rst_n at 1. The lost writes and unanswered reads must be those of
       the model, the cut line is finished, the answers to commands from
       before the reset are dropped, the remap table and spares start empty,
       and every credit returns.
   * - mclk0_rst_n to mclk3_rst_n
     - mclk_reset
     - Eight rounds, two on each channel, with 16 reads and 16 writes
       outstanding at the PHY and both FIFOs backed up, four of them with
       failing writes, and the release phase moved 50 ps each round. A read
       of the channel is sent during the reset and more as it ends.
       phyN_rx_ready and phyN_rx_rsp_ready must rise at the sixth mclkN edge
       (interface specification, Section 5.7). Issued writes go out again,
       missed reads in flight end with host_rsp_error = 1, the host port stays
       open, and a write whose answer was cut reaches the media at most twice.
   * - cfg_rst_n
     - register_port
     - At each of the three phases of a register access, with 150 host
       requests running. A read queued during the reset raises reg_req with
       the release, so it is sampled at the first cfg_clk edge, and must be
       acknowledged within 13 cycles (interface specification, Section 3.2).
       The registers keep their values.

17.3 Shift-mode clocking
------------------------

The mclk_reset run also takes every channel through shift-mode clocking
(scan_mode = 1, scan_en = 0), which the RTL otherwise never sees, because its
chains are stitched in the layout. The channels are first released with no
traffic after it, so that every rx pointer is zero, and then held in mclk
reset with their media clocks low. scan_mode rises between two scan_clk edges,
and the readies of every channel must stay 0 until the next scan_clk edge and
rise at it, because the synchronizers are forced inactive and every clock root
takes scan_clk. The resets are released, one more scan_clk edge loads the first
stage of each mclk synchronizer, and scan_mode falls. The output of the mclk
synchronizer then falls again, because its second stage is still 0, and rises
at the first edge of the restarted mclkN, one edge earlier than after a plain
release, so the readies must rise at the fifth edge.

17.4 Mutants
------------

The sign-off command's mutant check left four survivors at each level in the
runs that signed off the partition (run S3) and the top (run S8). Each is given
below with the check that now catches it, or the reason that no bench can.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Outcome
   * - top 18
     - u_channel0.u_mclk_reset_sync output stuck at 1
     - mclk_div2 of channel 0 never stops and its media side leaves reset one
       or two mclk0 edges early. Caught in every run at the power-on release of
       mclk0_rst_n (Section 17.2).
   * - channel 10
     - First stage of u_media_reset_sync never reset
     - That synchronizer releases one mclk_div2 edge early when it is cleared
       without the pin's synchronizer, which happens when scan_mode falls with
       the mclk synchronizer half released. Caught by the fifth-edge check of
       Section 17.3.
   * - channel 11
     - scan_clk input of the partition's mclk mux stuck at 1
     - The mclk root gets no scan_clk, so the readies do not follow the
       scan_clk edge. Caught in Section 17.3.
   * - top 14
     - SE of the word gate of drain channel 3 in wpq_line_store inverted
     - Equivalent at the ports in functional mode, by the argument below.
   * - top 90
     - In wpq_issue, the unused-code term of the drain selection stuck at 0
     - Equivalent: select_state never holds an unused code.
   * - channel 94
     - In wpq_issue, !next_valid stuck at 1 in the first term of can_open
     - Equivalent: next_valid implies head_valid.
   * - channel 102
     - In wpq_match_array, stage5_valid stuck at 1 in store
     - Equivalent: stage5_write implies stage5_valid.
   * - top 103
     - In wpq_retry_engine, !spare_loaded stuck at 0 in the wait of an owned
       failure
     - Equivalent: an owned failure in ACT implies a loaded allocator.

The invariants behind mutants 90, 94, 102 and 103 are properties bound to the
RTL of wpq_issue, wpq_match_array and wpq_retry_engine, proved by k-induction
from a reset in the first cycle with every other register free (about five
seconds for these three units). select_state is only ever loaded with a
defined code, so the unused codes that mutant 90 changes are never reached.
next_valid is set only while head_valid is 1, and head_valid is cleared only
when a line closes, at which point it takes next_valid, so mutant 94 drops a
term that is always 1 where it matters. A stage 5 write flag is loaded from the
stage 4 write flag and valid flag together, so mutant 102 changes store only in
states that never occur. A remap entry is made only by a TAKE_NEW action, which
needs a loaded allocator, and only a core reset unloads the allocator, which
also clears every entry. An owned failure in ACT therefore always finds the
allocator loaded, and the wait that mutant 103 removes never applies.

Mutant 14 holds the test pin of that clock gate high in func mode, so the word
register of drain channel 3 and its three hold registers also load at the
core_clk edges at which the gate would have stopped them. Two further units of
make invariants show that no port of the top can see this in functional mode
(scan_en low).

In wpq_line_store every clock gate is modelled as a latch that opens whenever
its enable or test pin is high and may also open at any other edge, and the
SRAM read data is free. The properties record the four words of each drain read
and require that every word presented with drain_data_valid[c] is the next
word of the last read for channel c, and that no word is presented without such
a read. The gate as built and the mutant are both cases of this model, so
drain_data[c] is the same in both designs whenever drain_data_valid[c] is 1.
drain_data_valid itself is clocked by the ungated core_clk in both.

In wpq_channel the partition's RTL is read with every submodule except the
clock gates as a black box. A structural check requires that drain_data has exactly one
reader, the register that drives drain_data_pin, so the rest of the partition
sees drain_data only through that register. The register is clocked through
the drain clock gate, whose enable is drain_data_valid and whose test pin is
scan_en. The gate is modelled as the cell's latch, open while core_clk is low,
and an AND gate. With scan_en held low, the property requires that at every
rising edge of core_clk drain_data_pin takes drain_data if drain_data_valid was
1 before the edge and keeps its value otherwise, and that it never changes at a
falling edge. The property needs no reset and is proved by induction in under
a second. In functional mode the partition therefore depends on drain_data
only at the edges at which drain_data_valid is 1. The same unit checks that at
the top drain_data is driven by the line store and read by the four partitions
alone, so the idle words that mutant 14 changes reach nothing.

The two units together show that mutant 14 is equivalent at the top's ports in
functional mode. Nothing is claimed for scan mode, because the drain gate then
opens whenever scan_en is high, and the property fails at its first rising
edge when scan_en is left free. The sign-off command still lists the mutant as
surviving, because its own proof does not finish on the whole top.

The mutant figures before and after these checks are given below. Runs S3 and
S8 are recorded in runs/, and so are the later whole runs S13 and S14 on the RTL
frozen at 2429e49 with the bench that this section describes.

.. list-table::
   :header-rows: 1
   :widths: 12 34 27 27

   * - Level
     - Run
     - All
     - Control
   * - channel
     - S3
     - 28 of 30, 2 more proved equivalent
     - 18 of 20, 1 more proved equivalent
   * - channel
     - S13
     - 30 of 30, 2 more proved equivalent
     - 18 of 20, 1 more proved equivalent
   * - top
     - S8
     - 28 of 30
     - 18 of 20
   * - top
     - S14
     - 29 of 30
     - 18 of 20

18 Sign-off
===========

The levels are wpq_channel and wpq_top. Their limits are
signoff/wpq_channel.limits.toml and signoff/wpq_top.limits.toml, included by
signoff/wpq_channel.toml and signoff/wpq_top.toml. The modes are func and
shift.

The top's bench prints three figures, each from one run, and no other run
prints these names. They are given below with their limits.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - Figure
     - Run
     - Limit
     - Plan
   * - write_cycles_per_line
     - sustained workload, a read in the third cycle of each write, reads both
       hitting and missing
     - 3.0
     - 3.0
   * - drain_cycles_per_line
     - one channel kept full, in mclk_div2 cycles
     - 4.0
     - 4.0
   * - hit_latency_cycles
     - uncontended read hit, acceptance to first data
     - 11
     - 10

The sign-off command checks the rest at every level. The project's own scripts
in scripts/ measure what it does not. These are utilization, insertion delay
per domain, skew, hold-buffer share per level at both corners and in both
modes, SLVT share (at most 25% of cells per level), channel width, flat timing
across the hierarchy, scan shift through every chain, a four-state
simulation in which no control output is unknown after reset, and the top's
grid drop at the partitions' supply pins with their current spread along them
(Section 14). A check in CI
holds the placed design and the flow's settings to the floorplan and scan
targets (utilization, keep-outs, pin sides, macro orientation, chains and
routing layers).

The clock gates of the partition and of the line store moved the draw. The
function run on that RTL leaves four survivors in the partition and three at
the top, within the bars of 26 of 30 drawn and 14 of 20 in control logic.
Partition mutants 94 and 102 and top mutants 90 and 105 are the release's 94,
102, 90 and 103, and the proofs above still hold for them. The other three are
real changes that the bench did not reach, and are given below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Outcome
   * - channel 24
     - Bit 2 of the successor of match entry 51 stuck at 0
     - When entry 52 follows entry 51, entry 48 is released in its place and
       entry 52 waits forever. Caught by successor_chain.
   * - channel 96
     - In wpq_retry_engine, take_again of remap entry 5 stuck at 0
     - When the reissue held by entry 5 fails again, the entry keeps its
       first spare, so the report names the spare that failed. Caught by
       spare_refailure.
   * - top 16
     - Enable of the successor gate of match entry 71 in u_channel2 inverted
     - The successor loads at every edge except the one that links it, so
       entry 71 releases the last write taken and its own successor waits
       forever. Caught by successor_chain.

Both runs belong to the testbench wpq_deep_queue_tb, which the configuration
of each level lists as an extra bench. They are described in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Traffic and check
   * - successor_chain
     - One line of each channel is written once for every match entry while
       the PHYs hold their write answers, so every entry is linked to the
       next. When the answers are let go, every write must reach the media in
       order and the queue must drain.
   * - spare_refailure
     - With the reports held, 16 lines of each channel fail in turn, so line k
       takes remap entry k. The first write to each spare fails as well. Every
       report must name the second spare of its line, and each second spare
       is read back.

With this bench the partition's mutant check catches 30 of 30 drawn and 18 of
20 in control logic, and only mutants 94 and 102 survive. The top's mutant
check was not run with it. Mutant 16 was applied by hand to the match array of
u_channel2 alone, and successor_chain failed on it.

Three more mutants of the new draw (partition 19, 27 and 105) are proved
equivalent by the sign-off command on the integrated RTL but were left
undecided by an earlier run, so make invariants covers them as well.
next_aborted is read only while next_valid is 1, and then agrees with a copy
that is not cleared when a line closes (mutant 19). A re-key that is neither
TAKE_NEW nor DROP_AGAIN always names a valid remap entry (mutant 27), and
action is read only in the cycle after ACT (mutant 105).

The testbench wpq_port_rules_tb checks the port rules at remaps, resets and
the response merge, and the configuration of each level lists it as an extra
bench too. make bench-port-rules runs each of its runs with MATCH_ENTRIES at 79
and at 160. The runs are described in the table below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Traffic and check
   * - remap_release_deadlock
     - Write W0 of line L of channel 0 fails at L and commits at spare S while
       its report is held. L is written once for every match entry behind it,
       another line of channel 0 then waits for a write credit, and the first
       released write fails at S. The report is accepted 500 ns after both are
       seen. The queue must then drain, and that write must move to the next
       spare and be reported with line S.
   * - remap_release_race_read
     - W0 of line L of channel 2 commits at S with its report held. Reads that
       miss take every read tracker of the channel, and a read of L waits on
       the port when the report is accepted. The PHY then answers the first
       four reads 150 to 400 ns apart and the rest together. The read of L
       must return W0 from S.
   * - remap_release_race_write
     - As remap_release_race_read on channel 1, with writes whose answers the
       PHY holds in every match entry and a write of L waiting on the port.
       The PHY answers one write every 150 to 400 ns until the write of L is
       accepted. The write must be issued to S, and a later read of S must
       return it.
   * - spare_load_in_reset
     - PHY N holds phyN_tx_ready at 0 after the first beats of a line, and
       core_rst_n is pulsed for 8 ns. SPARE_LIMIT and SPARE_NEXT are written
       while the channel's core logic is still in reset, and the lane is let
       go from 6 ns before to 45 ns after reg_req rises for SPARE_NEXT, in
       three rounds. CHANNEL_STATUS bit 0 must then read 1, SPARE_NEXT must
       read the value written, and a write that fails must take that spare.
   * - spare_load_mclk_stopped
     - As spare_load_in_reset, with mclkN stopped from the core reset until
       5 to 160 ns after reg_req rises for SPARE_NEXT.
   * - reg_access_across_reset
     - SCRATCH writes, ID and PARAMS reads and a SPARE_NEXT write, each cut by
       a core reset of 3 to 60 cycles that falls 3 to 58 ns after reg_req
       rises. reg_ack must be 0 while core_rst_n is 0, at every cfg_clk edge
       and just after the fall, and the access must take effect after the
       reset. A write acknowledged before the fall may read the reset value.
   * - phy_lanes_in_reset
     - On each channel mclkN_rst_n falls just after an edge that started a
       write on both tx lanes, with mclkN stopped until the release, and again
       with mclkN running. The four lane controls must be 0 whenever
       mclkN_rst_n is 0 and at the first edge after the release, and the
       readies must rise at the sixth edge. After the shift-mode clocking of
       Section 17.3 the readies must be 0 until the fifth edge.
   * - response_starvation
     - Eight writes of channel 0 wait at PHY 0, a read of channel 1 misses,
       and the host reads the eight lines back to back with host_rsp_ready
       at 1. The missed read's response must start within 300 ns of its last
       beat at PHY 1 while the hits go on, and an uncontended hit must still
       return its first beat 10 cycles after acceptance.
   * - reg_ack_held_across_reset
     - The bench drives the register port as a host that keeps reg_req at 1
       for 4 to 40 edges after the edge that samples reg_ack at 1, and raises
       it for the next access at the first edge that samples reg_ack at 0.
       A core reset of 3 to 60 cycles or a cfg reset of 25 to 95 ns falls 0
       to 5 edges after that edge. The held read of SCRATCH must return the
       value loaded, the next access must get its own acknowledge and data (a
       write of SCRATCH read back, a read of ID or of PARAMS), and reg_ack
       must not rise again while the host holds its request. In three more
       rounds a core reset clears reg_ack 0.2 to 8.4 ns after it rose, before
       the host samples it, and the read must be performed again after the
       reset. In every run, reg_ack first sampled 1 with reg_req sampled 0 is
       a failure.
