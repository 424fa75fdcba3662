=====================================
Wetterhorn-WPQ design review
=====================================

The plan was reviewed against the requirements by readers who had no part in
writing it. They worked concrete cases through it step by step, recomputed its
budgets and reported only faults that they could show. Rows OP, LE, BU and GE
come from the first review and rows SR from a second reading of the plan. The
plan, and so the specification, carries each fix. Rows RT were found later by
the bench and by simulation of the RTL from random start states, and the
specification carries each change.

The findings are listed below. Bench runs are named by their +test name. The
two protocol models are in model/murphi/, and their counterexamples (P and M)
are described in the specification's ordering section.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP-1
     - Two hits on consecutive cycles with host_rsp_ready low have read the
       SRAM on schedule, and the data has nowhere to wait.
     - high
     - 8-line response buffer. Every read takes a response credit at
       acceptance, a miss returns it at the miss report and a hit at its last
       beat.
     - response_backpressure, random_mix (host_rsp_ready at random), and the
       handshake assertion that the payload holds while valid is high and
       ready low
   * - OP-2
     - W1(L,A), W2(L,B), R(L) back to back. R sees W1 in the array and W2
       through the bypass, and can return A.
     - medium
     - A bypass match overrides every array match in the same compare.
     - wpq_search_pipeline (one candidate at E6, case P1), read_write_order
   * - OP-3
     - R(L) misses behind a full FIFO and W(L,B) follows. If W is issued
       first, R returns B, written after R.
     - medium
     - A write is not issued while an older missed read of its line is
       unissued. The message model showed that a read issued and not yet
       answered must hold the write too, since the PHY may reorder, and the
       rule now says so.
     - wpq_retry_protocol (case M1), read_write_order
   * - OP-4
     - The kit's SRAM model ORs new data into the old word, and its register
       file model has one clock and other pin names.
     - medium
     - Own model for each wrapper, with Liberty pin names, two clocks and a
       replacing write.
     - workload (over 1,024 writes, complementary data on slot reuse),
       read_write_order (a write with the complement of the freed line's data
       takes each freed slot), gate simulation of the routed wpq_channel
       netlist
   * - OP-5
     - With read commands and completions on the data lane, a channel gets
       12.5 ns of PHY work in every 11.43 ns, and writes slow to one per 3.3
       cycles.
     - low
     - Separate command and response lanes that take no data beats.
     - workload (write_cycles_per_line, missing reads included)
   * - LE-1
     - A read outstanding at the PHY meets an mclk or core reset. Its tag is
       reused after the reset and the new read gets the old data, and a core
       reset that cuts a line leaves the PHY misframed.
     - high
     - mclkN_rst_n also resets PHY N. After a core reset, responses to older
       commands are counted in the mclk domain and dropped. A started line is
       finished first.
     - core_reset, mclk_reset (PHY model with long read latency that checks
       eight beats per write), random_mix (resets at random in mid-traffic)
   * - LE-2
     - W1(L) is remapped to S and W2(L) is released to S. After the report the
       host reads S and misses W2, still keyed L.
     - high
     - Queued entries of L are re-keyed to S, searches are translated at E4,
       and the entry lives until every earlier request has passed E4.
     - wpq_retry_protocol (case M3), wpq_search_pipeline (case P4),
       retry_remap
   * - LE-3
     - An mclk reset stops the divider, so the mclk_div2 pointers keep their
       value while the core side clears and leaves reset first.
     - high
     - mclk_div2 has its own reset synchronizer, and the core side of each
       FIFO leaves reset after the mclk_div2 side.
     - mclk_reset (release phase swept), four-state reset simulation of
       wpq_channel, every bench run from random register contents
   * - LE-4
     - A reissue that fails at its spare takes a second entry for the line.
       Repeated failures fill the table and stop the request port.
     - medium
     - A failing reissue keeps its entry and takes the next spare.
     - wpq_retry_protocol (liveness, one entry per line, case M6),
       retry_remap (PHY fails the first write to every spare)
   * - LE-5
     - With Gray bits bounded only to 2.5 ns, the mclk_div2 side can sample a
       pointer that combines two core_clk steps.
     - medium
     - Gray pointers bounded to 0.952 ns both ways.
     - Timing report of each Gray bus's arrival spread at both corners, and
       sign-off timing with the bound on the pointers of the line and command
       queues
   * - BU-1
     - Flat 50 ps macro hold takes about five BUFx2 on each of 1,104 SRAM
       inputs, twice the top's hold-buffer budget.
     - high
     - Macro clock pins one buffer stage above the leaves, HB hold cells,
       chains in placement order, hold estimate per cluster.
     - Minimum-delay report into every macro input at the fast corner, and
       the hold-buffer share script per level, both corners and modes
   * - BU-2
     - ASAP7 grids fed at 50 um drop 2.7% or more, so 1.5% at a
       top that ends at M7 was out of reach.
     - medium
     - Share of 0.5% in the partition and 2.0% at the top, M7 dense over the
       partitions, feed points on a 40 um grid.
     - Sign-off power and IR check on each level's first routed layout
   * - BU-3
     - The PHY port buffers would land in the untapped channels and end gaps.
     - medium
     - Hard blockages over channels and end gaps, a tapped strip for port
       buffers.
     - Floorplan check in CI, early sign-off on the top's placed layout
   * - BU-4
     - Sizing on synthesized cells, which grow by 20 to 35% in layout, would
       overfill the outline.
     - low
     - Size MATCH_ENTRIES on the placed count and derive outlines after the
       first placement.
     - First synthesis and placement of wpq_channel at 128 entries (runs C1
       and C2), placements at 64, 79, 80 and 96 entries (runs C3 to C6), which
       set MATCH_ENTRIES to 79
   * - BU-5
     - A 250 ps partition tree target is below what a tuned tree gives on this
       kit, and a stock tree breaks 640 ps.
     - low
     - Partition target 300 ps, top sinks balanced to 530 ps, M5 clock wiring,
       BUFx12-class trees.
     - Insertion-delay script after the partition's first tree, flat core_clk
       latency from the top pin
   * - GE-1
     - With spares exhausted the held writes are released to the failed line
       and lost unreported.
     - medium
     - Spare exhaustion is a named loss, always reported with
       host_remap_error.
     - spare_exhausted
   * - SR-1
     - A write translated in the cycle before a re-key registers the old key,
       misses the re-keyed entries and is issued to the failed line.
     - high
     - The key change of a re-key cycle also applies to the keys loaded at E4
       and E5 and to the entry being written.
     - wpq_search_pipeline (case P2), read_write_order
   * - SR-2
     - After a core reset the allocator starts again at the first spare and
       overwrites a spare that holds live data.
     - high
     - SPARE_NEXT and SPARE_LIMIT per channel. After a core reset a failed
       write waits until the host loads SPARE_NEXT.
     - wpq_retry_protocol (case M5), core_reset
   * - SR-3
     - A released write fails at S while L to S is live. A second entry S to
       S2 leaves reads of L translated once, to S, and stale.
     - medium
     - The write waits, with younger writes held, until L to S is freed, then
       takes S to S2.
     - wpq_retry_protocol (case M2), wpq_search_pipeline (case P3),
       retry_remap
   * - SR-4
     - After a core reset a new write reuses the tag of an old write still at
       the PHY, and the old completion is taken as the new one.
     - high
     - No new command goes to the PHY until every command from before the
       reset has been answered and dropped.
     - wpq_retry_protocol (case M4), core_reset, random_mix
   * - SR-5
     - A core reset clears the FIFO that holds the rest of a line being sent,
       or a late reset clears commands written after a short one.
     - high
     - A line starts only when all four words and its command are in the
       FIFO. The core reset is latched in mclk_div2 and applied at a line end,
       and the core side stays in reset until then.
     - core_reset (reset with word 1 on the lane, eight beats checked per
       write), random_mix
   * - SR-6
     - An mclk reset reaches core-side FIFO flops on different edges, the
       empty rx FIFO looks full for one cycle and an old completion frees a
       live write.
     - medium
     - The mclk_div2 FIFO reset enters core_clk through a synchronizer for
       assertion too, so every core-side flop resets on one edge.
     - mclk_reset (reset with an empty rx FIFO and non-zero pointers),
       random_mix, the sign-off crossing check
   * - RT-1
     - Under mixed traffic a channel drained about one line every 16 ns. The
       issue opened no write line while a missed read waited, a read command
       took a line of the tx FIFO, and read lines waited behind write answers
       in the rx FIFO. Write or read credits ran out, and the workload run
       fell below the write rate at some seeds (write_cycles_per_line up to
       3.129).
     - medium
     - Read commands cross in a command queue of their own beside the tx
       lines and may pass queued writes of other lines. Write answers cross
       in a command queue of the rx FIFO, and read answers wait for their data
       in a 4-entry queue, so read lines keep the rx lane's rate.
     - workload from random start states over many seeds, drain,
       read_write_order, wpq_retry_protocol (PHY performs commands in any
       order)
   * - RT-2
     - From some start states the media side stayed out of reset through an
       mclk reset. Its synchronizer is clocked by the stopped mclk_div2, and
       its clear saw no falling edge. The tx lanes then sent commands and
       beats from uninitialised state (a reused tag, wrong check bits, a first
       beat without phy_tx_first).
     - high
     - Two mclk_div2 reset synchronizers, one cleared by the mclk synchronizer
       and one by the mclk_rst_n pin, ANDed into the media reset. The core
       modules are held in reset from the first core_clk edge.
     - every bench run from random register contents, four-state reset
       simulation of wpq_channel
   * - RT-3
     - A write whose kind-0 answer is in the gearbox or the rx FIFO when
       mclkN_rst_n falls loses the answer with the FIFOs. The core cannot tell
       it from a lost command and issues the write again, so the media
       receives it twice.
     - low
     - None. The repeat carries the same data to the same address and is the
       oldest write of its line, so order and media content hold. The
       specification names it as the one case of a write reaching the media
       twice, and the integration notes ask the PHY to accept it.
     - mclk_reset, random_mix (one repeat allowed when the first answer came
       less than 100 ns before the reset)
