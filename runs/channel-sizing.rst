.. ============================================================================
.. channel-sizing.rst : choice of MATCH_ENTRIES from placed instance counts
.. ============================================================================

Runs C3 to C6: sizing of the match array
=========================================

MATCH_ENTRIES is set so that a placed partition comes nearest 65,000 instances, filler and decap excluded. The RTL
of bc81474 was placed with the parameter changed alone, in copies of the tree, with the same flow and settings
as run C2.

.. table:: Placed instances against MATCH_ENTRIES

   ============= =================== =================== =============== ============================
   Entries       Synthesized cells   Placed instances    Utilization     WNS core_clk
   ============= =================== =================== =============== ============================
   64 (C3)       50,343              57,218              60.4%           +52.8 ps
   79 (C6)       57,535              64,905              60.1%           +59.9 ps
   80 (C5)       57,824              65,287              60.0%           +55.3 ps
   96 (C4)       63,482              72,329              60.2%           +50.7 ps
   128 (C2)      75,983              86,540              60.4%           +62.7 ps
   ============= =================== =================== =============== ============================

A match entry costs about 470 placed instances. At 79 entries the partition lies 95 instances under the
estimate, against 287 over it at 80, so MATCH_ENTRIES is 79 from commit 2d8f948 on. The 512 slots at the top are
unchanged, so only the queue capacity per channel moves. Setup slack at placement varies by
12 ps across the range, with no trend in the size.
