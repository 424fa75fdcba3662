.. ============================================================================
.. scan-clock-lag.rst : shift-mode balance of the partition's three trees
.. ============================================================================

Runs C19, C20, T37 and T38: scan_clk delays on the muxes' scan inputs
=====================================================================

In shift mode scan_clk reaches the partition's core_clk tree at its core_clk pin, behind the top's core_clk mux,
and its mclk and mclk_div2 trees at its scan_clk pin, behind its own two muxes. On layout C17 the top fed both
pins at the same time, and the sinks of the three trees spread over 197.5 ps at SS against the 60 ps of a domain.
The divided clock's tree misses the divider in shift, and the mclk tree carries the delay that matches it to the
divider in func, so the three trees stood apart as below.

.. code-block:: text

   scan_clk_skew_core_clk         43.7 ps, 9295 sinks, insertion 171.3 to 215.0 ps (at most 60 ps)
   scan_clk_skew_mclk_div2        53.8 ps, 1431 sinks, insertion 198.8 to 252.6 ps (at most 60 ps)
   scan_clk_skew_mclk             8.1 ps, 1536 sinks, insertion 360.7 to 368.8 ps (at most 60 ps)

No tree may change in func, so every delay stands ahead of a mux, on its scan_clk input. In the partition the
clock tree script now measures both media trees in shift and adds lag buffers ahead of the earlier tree's mux
until the middles of their sinks meet. Three buffers went ahead of u_mclk_div2_mux. The core_clk tree cannot be
delayed in the partition, since its mux is at the top. The partition's shift constraints therefore give the
core_clk pin scan_clk's waveform under the name core_clk, with a source latency that puts the middle of the
core_clk sinks on the middle of the media sinks, taken from the layout at the corner being timed. Each stage of
the partition now times every mode and corner as a mode of its own and reads the constraints again after its
parasitics, and the final stage writes the lag at SS and FF for the top.

C19 put that latency on the core_clk port of the one scan_clk. Its sign-off run failed it in the sdc check and was
stopped, and the constraints took the form above for C20.

.. code-block:: text

   FAIL  sdc          23 of 24 items passed, 1766 s
           fail read/shift: core_clk: set a source latency on the clock, not on a pin or port

At the top the feeds of the partitions' scan_clk pins are taken ahead of new lag buffers on the core_clk mux's
scan input. Four buffers delayed the core_clk tree in shift on T38 until every feed led its core_clk pin by the
lag, and the feeds were then trimmed at the pins, as before, to the partition's lag instead of to the core_clk
pin. The cfg_clk delay moved the same way, from fourteen buffers behind the cfg_clk mux to thirteen ahead of it,
so cfg_clk keeps the insertion of its own tree in func.

.. code-block:: text

   partition core_clk pin lag in shift: 143.6 ps at SS, 76.9 ps at FF
   shift mode after 4 lag buffers on the core_clk leg: scan_clk pins -16.7 ps short of the lead
   u_channel1: scan_clk pin -142.1 / -75.6 ps from the core_clk pin after 3 lag buffers, aimed at -143.6 / -76.9 ps (shift, SS / FF)
   shift mode after 13 lag buffers on the cfg_clk leg: cfg_clk registers 710.9 ps

The table below compares the own checks on the final layouts (make insertion-delay-wpq_channel
insertion-delay-wpq_top hold-buffers-wpq_channel hold-buffers-wpq_top flat-timing).

.. table:: Runs C17 and T34 against C20 and T38

   ===================================================== ========================= =========================
   Figure                                                C17, T34                  C20, T38
   ===================================================== ========================= =========================
   Partition scan_clk spread, SS / FF                    197.5 / 112.9 ps          53.5 / 41.8 ps
   Partition core_clk insertion in func, SS              171.3 to 215.0 ps         171.0 to 214.9 ps
   Partition mclk insertion in func, SS                  297.4 to 305.6 ps         297.1 to 305.9 ps
   Partition mclk_div2 insertion in func, SS             278.3 to 332.1 ps         279.0 to 332.5 ps
   Partition hold cells, share of cell area              1.56%                     1.22%
   cfg_clk insertion in func, SS / FF                    599.6 to 600.9 /          126.7 to 128.3 /
                                                         319.9 to 321.7 ps         75.4 to 77.2 ps
   cfg_clk registers in shift, SS / FF                   677.5 to 678.8 /          671.4 to 673.0 /
                                                         351.4 to 353.1 ps         347.0 to 348.8 ps
   Top scan_clk spread, SS                               38.4 ps                   58.7 ps
   Hold endpoints before the top's repair, func cfg_clk  34 SS, 36 FF              0, 0
   Hold cells at u_reg_port register inputs              73 at 47 registers        76 at 43 registers
   Top hold cells, share of cell area                    3.38%                     2.97%
   Flat timing setup, func SS                            +25.1 ps                  +49.0 ps
   Flat timing hold, func FF / shift SS / shift FF       +9.3 / +24.1 / +6.9 ps    +9.1 / +9.7 / +6.9 ps
   ===================================================== ========================= =========================

The partition's spread now passes, and the own check judges it against the 60 ps limit. Flat shift hold is at
a crossing between the trees on T38, the first stage of u_channel0's rx read-pointer synchronizer, whose
scan_clk pin came out 3.9 ps later than the lag at SS, and it is the margin to watch.

.. code-block:: text

   PASS shift_slow_hold                WNS 9.7 ps  TNS 0.0 ps
        shift_slow_hold_endpoint       u_channel0/u_rx_fifo.u_read_gray_sync.first_stage[2]$_DFF_P_/D
   PASS shift_fast_hold                WNS 6.9 ps  TNS 0.0 ps Functional insertion
moved by at most 0.7 ps, which is the spread of placing and routing again. The cfg_clk domain needs no hold
repair in func any more, but the register port's inputs kept their hold cells, because in shift they count
from the mean of all scan_clk registers at the top and the cfg_clk registers stand within a lag buffer of it,
as before.

The top was synthesized again on each new partition view, and its func tree came out differently each time.
On T37 (on C19) the SRAM branch was 35.1 to 43.8 ps ahead of the registers' mean and the core_clk skew 64.8 ps.
On T38 the skew is 58.7 ps, but the top feeds u_channel1 and u_channel2 so early that their mean sinks lie 30.3
and 25.3 ps ahead of the top registers against the 20 ps of the split, which signoff/pending lists. The shift
delays stand on the muxes' scan inputs and do not reach these func figures. Sign-off of the top, slack and
electrical only, passed on T37 with setup +45.9 ps and hold +19.5 ps and on T38 with setup +51.5 ps and hold
+18.8 ps over every mode and corner (signoff run signoff/wpq_top.toml -j 4 --only slack,electrical).
