=====================================
Wetterhorn-WPQ interface
=====================================

.. contents::
   :local:
   :depth: 1

1 Ports of wpq_top
==================

wpq_top is the queue as chip integration sees it. The host side has a request
port, a response port and a remap report port, all on core_clk, and a register
port on cfg_clk. Each media channel N has four PHY lanes on its own clock
mclkN. Every port is registered inside the top or inside the partition behind
it, so no path runs from an input port to an output port.

1.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below. Resets are active low and
asynchronous, and each is synchronized inside the design.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - core_clk
     - in
     - 1
     - Core clock, 1.05 GHz
   * - core_rst_n
     - in
     - 1
     - Core domain reset, also passed to every partition
   * - cfg_clk
     - in
     - 1
     - Register port clock, 100 MHz
   * - cfg_rst_n
     - in
     - 1
     - Register port reset
   * - mclk0 to mclk3
     - in
     - 1 each
     - Media clock of channel N, 800 MHz, from PHY N
   * - mclk0_rst_n to mclk3_rst_n
     - in
     - 1 each
     - Media domain reset of channel N, which also resets PHY N
   * - scan_clk
     - in
     - 1
     - Shift clock, 100 MHz
   * - scan_mode
     - in
     - 1
     - 1 selects scan_clk on every clock root and forces reset synchronizers
       inactive
   * - scan_en
     - in
     - 1
     - 1 shifts the chains
   * - scan_in, scan_out
     - in, out
     - 36 each
     - Chain ends. Bits 8N to 8N+7 belong to partition N, bits 32 to 35 to the
       top (Section 6)

1.2 Host request port
---------------------

The request port carries line writes and line reads on core_clk.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - host_req_valid
     - in
     - 1
     - Beat present
   * - host_req_ready
     - out
     - 1
     - Beat can be taken, driven from a register
   * - host_req_write
     - in
     - 1
     - 1 for a line write (two beats), 0 for a line read (one beat)
   * - host_req_line
     - in
     - 34
     - Host line address. Bits 1:0 select the channel, bits 33:2 are the
       channel line address
   * - host_req_id
     - in
     - 8
     - Returned with the response of a read
   * - host_req_data
     - in
     - 256
     - Write data. Beat 0 carries line bits 255:0 (bytes 0 to 31), beat 1
       line bits 511:256 (bytes 32 to 63). Ignored on a read
   * - host_req_last
     - in
     - 1
     - 1 on beat 1 of a write and on the only beat of a read

1.3 Host response port
----------------------

The response port returns the data of each read in two beats.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - host_rsp_valid
     - out
     - 1
     - Beat present
   * - host_rsp_ready
     - in
     - 1
     - Beat taken
   * - host_rsp_id
     - out
     - 8
     - host_req_id of the read, on both beats
   * - host_rsp_data
     - out
     - 256
     - Beat 0 carries line bits 255:0, beat 1 line bits 511:256
   * - host_rsp_last
     - out
     - 1
     - 1 on beat 1
   * - host_rsp_error
     - out
     - 1
     - The data is not valid. Set on both beats for an uncorrectable word, a
       failed media read, or a read cut by an mclk reset

1.4 Remap report port
---------------------

The report port tells the host where the data of a failed line now lives.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - host_remap_valid
     - out
     - 1
     - Report present
   * - host_remap_ready
     - in
     - 1
     - Report taken. Must not depend on host_req_ready
   * - host_remap_channel
     - out
     - 2
     - Channel of the report
   * - host_remap_line
     - out
     - 32
     - Channel line address L that failed, as the host addressed it
   * - host_remap_spare
     - out
     - 32
     - Channel line address S that now holds L's data. Undefined when
       host_remap_error = 1
   * - host_remap_error
     - out
     - 1
     - Spares exhausted, the failed write was dropped

1.5 Register port
-----------------

The register port runs on cfg_clk with a 4-phase request/acknowledge
handshake (Section 3).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - reg_req
     - in
     - 1
     - Access requested
   * - reg_write
     - in
     - 1
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 12
     - Byte address of a 32-bit register
   * - reg_wdata
     - in
     - 32
     - Write data
   * - reg_ack
     - out
     - 1
     - Access done
   * - reg_rdata
     - out
     - 32
     - Read data, valid while reg_ack is 1

1.6 PHY lanes
-------------

Each channel N has the ports below, all on mclkN (Section 5).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - phyN_tx_cmd_valid
     - out
     - 1
     - Command lane, command present
   * - phyN_tx_cmd_ready
     - in
     - 1
     - Command lane credit level
   * - phyN_tx_cmd_write
     - out
     - 1
     - 1 for a write, whose eight beats follow on the tx data lane, 0 for a read
   * - phyN_tx_cmd_tag
     - out
     - 8
     - Returned on the response lane
   * - phyN_tx_cmd_addr
     - out
     - 32
     - Media line address, already remapped to a spare where one applies
   * - phyN_tx_valid
     - out
     - 1
     - tx data lane, beat present
   * - phyN_tx_ready
     - in
     - 1
     - tx data lane credit level
   * - phyN_tx_first
     - out
     - 1
     - 1 on the first beat of each pair (beats 0, 2, 4 and 6 of a line)
   * - phyN_tx_data
     - out
     - 72
     - Bits 63:0 data, bits 71:64 check bits
   * - phyN_rx_rsp_valid
     - in
     - 1
     - Response lane, response present
   * - phyN_rx_rsp_ready
     - out
     - 1
     - Response lane credit level
   * - phyN_rx_rsp_kind
     - in
     - 2
     - 0 write done, 1 write failed, 2 read data follows, 3 read failed
   * - phyN_rx_rsp_tag
     - in
     - 8
     - Tag of the command answered
   * - phyN_rx_valid
     - in
     - 1
     - rx data lane, beat present
   * - phyN_rx_ready
     - out
     - 1
     - rx data lane credit level
   * - phyN_rx_first
     - in
     - 1
     - 1 on the first beat of each pair
   * - phyN_rx_data
     - in
     - 72
     - Bits 63:0 data, bits 71:64 check bits

2 Host ports
============

2.1 Requests
------------

A beat is transferred at each core_clk edge at which host_req_valid and
host_req_ready are both 1. Once the host raises host_req_valid it holds it and
every payload signal until the beat is transferred. host_req_ready comes from a
register and does not depend on the request in the same cycle. It can be 0 in
any cycle, and it is 0 while the core domain is in reset.

A write is two beats, beat 0 with host_req_last = 0 and beat 1 with
host_req_last = 1, on two consecutive transfers. Idle cycles may separate them,
but no other request may come between them, and host_req_write and
host_req_line must be equal on both beats. A read is one beat with
host_req_last = 1. A request is accepted at the edge that transfers its last
beat, and acceptance sets the order of Section 7.

The port is in order. A request whose channel has no credit left waits in the
two-beat request buffer, and host_req_ready falls while the buffer is full, so
the port takes at most two beats beyond the credits. The queue sustains one line write every three
core cycles with a read in each third cycle. After core_rst_n is released,
host_req_ready rises within 32 core_clk cycles, and a request presented in the
first cycle after the release is accepted then. A channel returns its credits
after a core reset only while its mclkN runs and mclkN_rst_n is 1, so a request
for a channel whose media clock is stopped or held in reset holds the port
until then.

The host may reuse an id while a read with that id is outstanding. The queue
does not check ids.

2.2 Responses
-------------

Every accepted read gets one response of two beats, unless a core reset comes
first. A beat is transferred at each edge at which host_rsp_valid and
host_rsp_ready are both 1. Once host_rsp_valid is 1, it and the payload hold
until the transfer. The two beats of one response are consecutive transfers,
with no beat of another response between them. host_rsp_ready can be 0 in any
cycle for any length of time.

A read that hits returns its first beat 10 core cycles after acceptance when
``host_rsp_`` is free (the uncontended hit latency). Reads that hit leave in the
order in which they were accepted. Between responses a hit goes ahead of a
media line, but a media line that has waited through one hit response leaves
next, so a stream of hits delays a media response by one hit response at most.
Otherwise the order between a hit and a media read, and between media reads, is
free, and the host matches responses by id.

2.3 Remap reports
-----------------

A report is transferred at each edge at which host_remap_valid and
host_remap_ready are both 1, and its payload holds while it waits. A channel has
at most one report outstanding, and its reports leave in the order in which
its remaps commit. The order between channels is free.

The host must accept reports without waiting for progress on ``host_req_``,
because a report that is not accepted keeps its remap entry live and can in
the end stop the channel's credits. host_remap_ready must therefore never
depend on host_req_ready.

A report with host_remap_error = 0 says that the data of line L of channel C
is now at spare S. The host addresses S in place of L from the cycle after it
accepts the report, for reads and for writes. Every request for L that the
host presented by the acceptance edge goes to S, whether it was transferred by
then or is still held on the port. A request for L presented later may go to L
or to S, so the host must not address L again.

A report with host_remap_error = 1 says that the spares of channel C are
exhausted, the failed write to L was dropped, and later writes of L go to L
again (specification, Section 7.5).

3 Register port
===============

3.1 Handshake
-------------

The register port is a 4-phase handshake on cfg_clk. The host and the port
follow these phases in order.

1. The host raises reg_req with reg_write, reg_addr and reg_wdata stable, and
   holds them until reg_ack is 1.
2. The port performs the access once, in core_clk, and raises reg_ack. For a
   read, reg_rdata is valid while reg_ack is 1.
3. The host lowers reg_req. It may change the other inputs from then on.
4. The port lowers reg_ack after it has seen reg_req low. The host raises
   reg_req again only after reg_ack is 0.

While the core domain is out of reset, reg_ack rises within 8 cfg_clk cycles
of the edge at which reg_req is first sampled 1, and falls within 8 cfg_clk
cycles of the edge at which reg_req is first sampled 0.

3.2 Resets
----------

After power-up and after scan shift, a cfg_clk edge must sample reg_req at 0,
with reg_ack at 0, before the host first raises reg_req; a request raised
before such an edge may never be acknowledged. While cfg_rst_n is 0, reg_ack is
0 and reg_req is ignored, so a host that holds reg_req at 0 through the
power-up reset, with cfg_clk running, meets the first rule. An access in
progress when cfg_rst_n falls may or may not take effect, and it is not
acknowledged, so the host repeats it. A SPARE_NEXT write that cfg_rst_n cut is
repeated only if CHANNEL_STATUS bit 0 reads 0 or SPARE_NEXT reads below the
value written. After cfg_rst_n rises the port waits
until a pending acknowledge from the core side has cleared, and then takes the
next request. Counting the first cfg_clk edge that samples cfg_rst_n at 1 as
the first, it takes a request at the sixth edge at the earliest, so a request
that is first sampled at the first edge is acknowledged within 13 cfg_clk
cycles of it.

While the core domain is in reset, reg_ack is 0, and a request waits and is
not acknowledged. The port sees core_rst_n through a synchronizer of its own in
cfg_clk, so after core_rst_n rises it takes or acknowledges a request at the
sixth cfg_clk edge at the earliest, counted as after cfg_rst_n.
An access that is pending or in progress when core_rst_n falls is performed
after the core reset ends and is acknowledged then. An access whose reg_ack
has risen when core_rst_n falls may also be performed again after the reset. A
write can therefore take effect before and again after the reset, which leaves
every writable register with the written value. A read returns the value after
the reset.

Once a cfg_clk edge has sampled reg_ack at 1, the port takes no request until
an edge has sampled reg_req at 0, whether a core reset, a cfg reset or both
fall in between. The host may therefore keep reg_req at 1 through either reset
after it has sampled reg_ack, as phase 3 allows: that access is not performed
again, and the next access gets its own acknowledge. Only an access whose
reg_ack rose and was cleared by a reset before the next cfg_clk edge could
sample it is performed again.

4 Register map
==============

The registers are 32 bits wide at byte addresses, held in core_clk and reset
by core_rst_n. Unmapped addresses read 0 and ignore writes, and they are
acknowledged. Writes to read-only registers are ignored. Counters are 32 bits
and wrap. The map is given below, with N the channel.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5750_0100
     - Identification
   * - 0x004
     - PARAMS
     - RO
     - 0x0810_104F
     - [7:0] MATCH_ENTRIES, [15:8] REMAP_ENTRIES, [23:16] READ_TRACKERS,
       [31:24] RSP_CREDITS. The reset value is for 79 entries
   * - 0x008
     - SCRATCH
     - RW
     - 0
     - No function
   * - 0x010
     - WRITES_ACCEPTED
     - RO
     - 0
     - Line writes accepted on ``host_req_``, counted as they leave the
       request buffer, so one waiting there for credits is not yet counted
   * - 0x014
     - READS_ACCEPTED
     - RO
     - 0
     - Line reads accepted on ``host_req_``, counted as they leave the request
       buffer, so one waiting there for credits is not yet counted
   * - 0x018
     - READ_HITS
     - RO
     - 0
     - Reads answered from the queue
   * - 0x100 + 0x40 N
     - SPARE_NEXT
     - RW
     - 0
     - A write loads channel N's spare allocator with its next free spare and
       marks it loaded. A write made while the channel's core logic is still
       in reset after a core reset is held in the channel and loads the
       allocator when the channel leaves reset. A read returns the allocator's
       current next free spare
   * - 0x104 + 0x40 N
     - SPARE_LIMIT
     - RW
     - 0
     - End of channel N's spare region, exclusive
   * - 0x108 + 0x40 N
     - CHANNEL_STATUS
     - RO
     - 0x0000_0002
     - [0] allocator loaded since the last core reset, [1] spares exhausted
       (SPARE_NEXT >= SPARE_LIMIT), [15:8] writes held in the channel's
       match entries, so a write waiting in the request buffer for a credit
       is not counted
   * - 0x10C + 0x40 N
     - WRITES_DONE
     - RO
     - 0
     - Media write completions (kind 0) taken, reissues included
   * - 0x110 + 0x40 N
     - WRITE_FAILS
     - RO
     - 0
     - Media write failures (kind 1) taken
   * - 0x114 + 0x40 N
     - ECC_CORRECTED
     - RO
     - 0
     - Media read lines with at least one corrected word
   * - 0x118 + 0x40 N
     - ECC_UNCORRECTABLE
     - RO
     - 0
     - Media read lines with at least one uncorrectable word
   * - 0x11C + 0x40 N
     - REMAPS
     - RO
     - 0
     - Remap reports sent with host_remap_error = 0. A committed remap is
       counted when its channel passes the report to the host port, which can
       be before it is presented or accepted. Drops are not counted

Responses that a channel drops after a core reset (Section 5.7) are not
counted. A line with both a corrected and an uncorrectable word counts in both
ECC counters.

Spares of a channel are taken one at a time in increasing order from
SPARE_NEXT, and allocation stops when SPARE_NEXT reaches SPARE_LIMIT. After a
core reset the allocator is not loaded, and a failed write that needs a spare
waits until SPARE_NEXT of its channel is written. SPARE_LIMIT must therefore
be written before SPARE_NEXT. The host may load SPARE_NEXT at any time, and
must not load a value below a spare that holds live data.

5 PHY lanes
===========

5.1 Transfers
-------------

The four lanes of a channel use one rule, because every lane is registered on
both sides of the partition boundary. A transfer takes place at every mclkN
edge at which valid is 1, whatever ready is at that edge. ready is a level
that permits new transfers. When ready is first sampled 0 at edge t, the sender
can still make transfers at edges t and t + 1, and makes none after that until
it has sampled ready 1 again. A receiver therefore lowers ready while it still
has room for two transfers.

On the tx lanes the channel is the sender and PHY N the receiver, which must
take every beat or command presented with valid = 1. On the rx lanes PHY N is
the sender under the same rule, and the channel takes every valid transfer.

5.2 Command lane
----------------

Each command names a media line address, already remapped, and a tag. A write
tag is the index of the write's match entry (0 to 78) and a read tag the index
of its read tracker entry (0 to 15). A write and a read can therefore carry the
same tag value at once, and the pair (write or read, tag) is unique among the
commands outstanding at a channel. At most 79 writes and 16 reads are
outstanding. The queue never has two writes of one media line outstanding, and
it sends no write while an older read of its line is outstanding, so the PHY
may perform and answer commands in any order. Read commands can come on the
lane ahead of write commands issued before them, for other lines.

5.3 tx data lane
----------------

Each write command has one line of eight beats on the tx data lane. Lines
follow the order of the write commands, and the PHY pairs them in that order.
The order between a command and its line is free. Beat k of a line carries
line bits 64k+63:64k in bits 63:0 and their check bits in bits 71:64.
phyN_tx_first is 1 on beats 0, 2, 4 and 6. Beats may be separated by idle
cycles. A line that has started is always finished, through a core reset too.

5.4 Response lane
-----------------

PHY N answers every command with exactly one response carrying its tag. Kind 0
and kind 1 answer writes, kind 2 and kind 3 answer reads. A kind-2 response
has one line of eight beats on the rx data lane, and a kind-3 response has
none.

5.5 rx data lane
----------------

Lines on the rx data lane follow the order of the kind-2 responses, and the
channel pairs them in that order. A line's beats may come before or after its
response is transferred. Beat k carries line bits 64k+63:64k and their check
bits as on the tx lane, and phyN_rx_first is 1 on beats 0, 2, 4 and 6. A pair
may start on any edge, and beats may be separated by idle cycles.

5.6 Check bits
--------------

Each 64-bit word carries eight check bits of the Hsiao (72,64) code. Data bit i
has an 8-bit column h(i). For i = 0 to 55, h(i) is the i-th value of weight
three in ascending order (7, 11, 13, 14, 19 and so on). For i = 56 to 63, h(i)
is taken from the values of weight five in ascending order (31, 47, 55, 59, 61,
62, 79, 87). Check bit k, in bit 64 + k, is the XOR of the data bits whose
column has bit k set. The channel corrects a word whose syndrome equals a
column h(i) or has weight one, and marks every other nonzero syndrome
uncorrectable.

5.7 Resets
----------

While mclkN_rst_n is 0, phyN_tx_cmd_valid, phyN_tx_valid, phyN_rx_rsp_ready
and phyN_rx_ready are 0. By integration rule mclkN_rst_n also resets PHY N,
which then holds no command and sends no response or beat for a command given
before the reset.

The channel leaves reset on a fixed mclkN edge. Counting the first edge that
samples mclkN_rst_n at 1 as the first, the mclk synchronizer releases at the
second, mclk_div2 starts again at the third, the media synchronizers release
at the fifth, and phyN_rx_ready and phyN_rx_rsp_ready rise at the sixth. PHY N
may therefore present its first transfer at the eighth edge.

A write that PHY N answered with kind 0 shortly before mclkN_rst_n fell is sent
again after the reset, with the same address, tag and data, when its answer
was still inside the channel. The media then receives it a second time, as the
oldest write of its line (specification, Section 3.5).

A core reset does not reset PHY N. After it, the channel sends no new command
until every command sent before the reset has been answered. It takes those
responses and their data beats and drops them.

6 Scan ports
============

Each chain stays in one clock domain. The chains are numbered as below, and a
chain's scan_in and scan_out bits share the number.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Bits
     - Level
     - Domain in func
   * - 8N to 8N+5
     - partition N
     - core_clk
   * - 8N+6
     - partition N
     - mclk_div2
   * - 8N+7
     - partition N
     - mclk
   * - 32 to 34
     - top
     - core_clk
   * - 35
     - top
     - cfg_clk

In RTL, scan_out is driven 0 and the chains are stitched in the layout.

7 Requests that meet
====================

Wherever two requests can meet on one address or resource, the outcome is
given below, or that the order is free. Section numbers in the second column
refer to the specification's ordering rules, which the reference model
follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - Read and write to one line
     - A read returns the data of the youngest write to its line accepted
       before it, queued or already on the media. W1(L), W2(L), R(L) accepted
       back to back return W2.
   * - Read that misses, then a write of its line
     - The read returns media data older than the later write. The write is
       not issued while the older missed read is unissued or not yet answered
       by the PHY.
   * - Two writes of one line
     - They reach the media in acceptance order, one at a time, and the media
       ends with the younger.
   * - Requests to different lines or channels
     - No order between them at the media. A read command can reach the PHY
       ahead of writes of other lines queued before it. Responses follow
       Section 2.2.
   * - Write that fails, later writes of its line
     - The failed write is reissued to a spare S. Later writes of the line are
       held and then issued to S in order once the reissue completes. Reads of
       the line meanwhile return the youngest earlier write from the queue.
   * - Reissue that fails again
     - The line keeps one remap entry and moves to the next spare. One report
       names the final spare.
   * - Report and the host's use of S
     - The host addresses S from the cycle after it accepts the report.
       Requests for L presented by that edge go to S. Requests for L
       presented later may go to L or to S.
   * - Write to S that fails while L to S is live
     - It waits, with later writes held, until the entry L to S is freed
       after its report is accepted. It then moves to a new spare S2 and is
       reported with line S.
   * - Spare exhaustion
     - The failed write is dropped and reported with host_remap_error = 1.
       Its held writes are released to L, the line the host addresses. A read
       of L that would return the dropped data returns it or undefined data,
       until a younger write of L is accepted.
   * - Failed write after a core reset, SPARE_NEXT not yet written
     - It waits, with later writes of its line held, until SPARE_NEXT of its
       channel is written.
   * - Slot reuse
     - A slot is freed only when its write completes or is dropped, and is
       free again two cycles after the top registers the free. A hit that
       names the slot in the same or the next cycle still reads the freed
       line's data.
   * - SRAM port of a bank
     - Forwarded read first, line write second, drain read last. A hit whose
       line is still in the write buffer reads it from there, and a drain read
       waits until its line has left the buffer.
   * - ``host_rsp_`` busy
     - Hits wait in the 8-line response buffer, which the response credits keep
       from overflowing, and leave in acceptance order, ahead of media data
       except as the next case gives. Media data waits in the channel's 4-word
       skid buffer and then in the channel, which stops taking rx beats when
       full.
   * - Media line and hit ready together
     - A response in progress is finished first. Between responses a hit goes
       first, but a media line that has waited through one hit response goes
       next. Media lines take turns between channels.
   * - Tags at the PHY
     - A write and a read can carry the same tag value. (kind class, tag) is
       unique among a channel's outstanding commands.
   * - core_rst_n in mid-transfer
     - Writes not completed at the media are lost, and each media line holds
       the data of a prefix of its accepted writes. A line that has started on
       ``phyN_tx_`` is finished. Reads and reports outstanding produce nothing. No
       new command goes to a PHY until every older one has been answered, and
       those answers are dropped.
   * - mclkN_rst_n in mid-transfer
     - No write is lost. Issued writes of channel N whose answer has not
       reached the core logic are issued again after the reset. One whose
       kind-0 answer was already inside the channel reaches the media a second
       time with the same data, ahead of every younger write of its line. This
       is the one case in which a write reaches the media twice. A read of channel N
       outstanding when the reset falls returns its data or
       host_rsp_error = 1. A read accepted during or after the reset returns
       its data. Other channels and the host ports keep running.
   * - cfg_rst_n in mid-access
     - The access may or may not take effect and is not acknowledged. The port
       takes the next request once the core side's acknowledge has cleared.
   * - Register access during a core reset
     - It waits and is performed after the reset ends. A repeated write leaves
       the written value.
   * - Host ids
     - The queue does not check them. Responses carry the id of their read.

8 Ports of wpq_channel
======================

8.1 Core side
-------------

The partition's core-side ports are on core_clk, registered on both sides of
the boundary. Direction is seen from the partition. The top drives ``search_``
from its dispatch register (E2), and the partition registers them at E3.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - core_clk
     - in
     - 1
     - Core clock, already muxed with scan_clk at the top
   * - core_rst_n
     - in
     - 1
     - Core reset from the top's port, synchronized in the partition
   * - search_valid
     - in
     - 1
     - One search a cycle at most
   * - search_write
     - in
     - 1
     - 1 for a write, 0 for a read
   * - search_line
     - in
     - 32
     - Channel line address
   * - search_slot
     - in
     - 9
     - Write: slot holding the line data
   * - search_id
     - in
     - 8
     - Read: host id, kept in the read tracker for a miss
   * - search_tag
     - in
     - 3
     - Read: response buffer index, returned on hit_tag
   * - hit_valid
     - out
     - 1
     - One result for each read search, registered at E6, four edges after the
       edge that drove ``search_``. Writes give no result
   * - hit_hit
     - out
     - 1
     - 1 forwarded from the queue, 0 miss sent to the media
   * - hit_tag
     - out
     - 3
     - search_tag of the read
   * - hit_slot
     - out
     - 9
     - Slot to read on a hit
   * - free_entry
     - out
     - 1
     - One write credit returned. After reset, MATCH_ENTRIES pulses one a cycle
   * - free_read
     - out
     - 2
     - Read credits returned this cycle (0 to 2). After reset, 16 in all
   * - free_slot_valid
     - out
     - 1
     - A slot whose write completed or was dropped returns to the top
   * - free_slot
     - out
     - 9
     - The slot
   * - drain_req_valid
     - out
     - 1
     - Request for a line's data, held until drain_req_ack is seen
   * - drain_req_slot
     - out
     - 9
     - Slot of the line
   * - drain_req_ack
     - in
     - 1
     - Pulse, the top took the request and its data follows
   * - drain_data_valid
     - in
     - 1
     - One word of the requested line
   * - drain_data
     - in
     - 128
     - Word k carries line bits 128k+127:128k
   * - rdata_valid
     - out
     - 1
     - One word of a media read line
   * - rdata_ready
     - in
     - 1
     - Credit level from the top
   * - rdata_id
     - out
     - 8
     - Host id of the read
   * - rdata_data
     - out
     - 128
     - Words 0 to 3 of the line in order
   * - rdata_last
     - out
     - 1
     - 1 on word 3
   * - rdata_error
     - out
     - 1
     - The word's line is not valid (uncorrectable, failed read or cut by an
       mclk reset)
   * - remap_valid
     - out
     - 1
     - Pulse, one report outstanding at most
   * - remap_line, remap_spare
     - out
     - 32 each
     - As host_remap_line and host_remap_spare
   * - remap_error
     - out
     - 1
     - Spares exhausted, write dropped
   * - remap_ack
     - in
     - 1
     - Pulse, the host accepted the report and every request accepted before
       that has been dispatched
   * - cfg_spare_next
     - in
     - 32
     - SPARE_NEXT register value
   * - cfg_spare_load
     - in
     - 1
     - Pulse when the host writes SPARE_NEXT, loads the allocator
   * - cfg_spare_limit
     - in
     - 32
     - SPARE_LIMIT register value
   * - status_spare_next
     - out
     - 32
     - Allocator's next free spare
   * - status_spare_loaded
     - out
     - 1
     - Allocator loaded since the last core reset
   * - status_queue_level
     - out
     - 8
     - Valid match entries
   * - status_write_done, status_write_fail
     - out
     - 1 each
     - Pulse for each counted kind-0 or kind-1 response
   * - status_ecc_corrected, status_ecc_uncorrectable
     - out
     - 1 each
     - Pulse for each counted media read line
   * - status_remap
     - out
     - 1
     - Pulse for each remap report sent with remap_error = 0

8.2 Core-side protocols
-----------------------

The top registers every output of the partition before use, and the partition
registers every input, so each round trip across the boundary takes at least
two cycles more than the logic alone.

drain_req_valid stays 1 until the partition sees drain_req_ack, falls in the
next cycle and stays 0 for at least the four data words, so every rise is a
new request. The top answers requests in order. The four words of a request
arrive in order on drain_data_valid, not necessarily in consecutive cycles.

rdata_ready is a credit level. The partition launches a word only while its
registered copy of rdata_ready is 1. The top keeps a 4-word skid buffer per
channel and lowers rdata_ready when fewer than four places are free, which
covers the two register stages each way. rdata_error may be set on any word of
a line, and the top sets host_rsp_error on both beats if any word of the line
has it. The top starts ``host_rsp_`` for a media line only when all four words are
in its buffer.

remap_valid is a one-cycle pulse. The partition sends no other report until it
sees remap_ack, and it frees the remap entry two cycles after that.

free_slot_valid can reach the top one cycle before a ``hit_`` that names the same
slot, because an entry can complete between its compare and its select.

8.3 Media side and scan
-----------------------

The partition's ``phy_`` ports carry the same names, widths and protocol as the
top's ``phyN_`` ports without the channel number, on the partition's mclk with
mclk_rst_n. The partition's scan ports are scan_clk, scan_mode, scan_en,
scan_in[7:0] and scan_out[7:0], numbered as in Section 6.
