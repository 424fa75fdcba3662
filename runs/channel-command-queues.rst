.. ============================================================================
.. channel-command-queues.rst : partition routes after the FIFO command queues
.. ============================================================================

Runs C12 and C13: FIFO command queues
=====================================

The two-clock FIFOs gained a metadata-only command queue in each direction (commits b3f86e4 and 2429e49), so that
read commands pass queued write lines and write answers leave the rx line queue free for read data. C12 routed
that RTL with constraints that did not yet name the new queues, so their Gray pointers and metadata were timed as
synchronous paths, and C12 ended at -332 ps on core_clk (u_rx_fifo.command_queue.meta into the write answer tag)
and -252 ps on mclk_div2 (command_queue.read_gray into its synchronizer). The constraints now find the pointer
synchronizers and metadata of every queue inside both FIFOs by pattern, with the same bounds as the line queue
(commit 9e85f3c), and C13 met setup and hold in every scene.

.. table:: Partition before and after the command-queue constraints

   ======================================= ======================= ========================
   Figure                                  C12                     C13
   ======================================= ======================= ========================
   Setup WNS SS core_clk                   -332.0 ps               +53.8 ps
   Setup WNS SS mclk                       +26.5 ps                +57.8 ps
   Setup WNS SS mclk_div2                  -252.0 ps               +228.1 ps
   Setup TNS SS core_clk / mclk_div2       -3,830 / -963 ps        0 / 0
   Hold WNS FF core_clk / mclk / mclk_div2 +8.5 / +10.2 / +12.4 ps +10.1 / +13.9 / +14.6 ps
   Hold WNS shift SS / FF                  +29.8 / +2.2 ps         +31.9 / +10.1 ps
   Instances (no filler, no decap)         71,347                  71,028
   Cell area, utilization                  10,209 um2, 61.7%       10,139 um2, 61.6%
   Hold cells                              2,473, 1.76%            2,294, 1.63%
   Gate counts (checks.txt)                all 0                   all 0
   ======================================= ======================= ========================

C13 has about 9% more instances than the 65,000 of the estimate, because the RTL grew after MATCH_ENTRIES was set
from a placement of 64,905 instances (run C6). The sizing parameter is kept, as the specification requires. The
outline of C13 is 124.578 x 149.04 um. The sign-off groups routing (6 of 6), drc (3 of 3) and lvs (7 of 7) passed
on its layout, with the FIFO macros compared as black boxes by their LEF pins.
