.. ============================================================================
.. README.rst : table of the layout runs of both levels
.. ============================================================================

Runs
====

Every run that decided something is listed below, failed ones too, with a record of its cause and outcome
in this folder. Slack is setup slack at the SS corner with 5% OCV and the specified uncertainty, in ps; hold is
given once the flow analyses it. Instances exclude filler and decap cells; area is standard-cell area. A dash
means the stage did not produce the figure.

.. table:: Runs of wpq_channel and wpq_top

   ===== =========== ========= ========= ========================= ========= ====== ======== ===== ========== =========================
   Run   Level       RTL       Stage     WNS core / mclk / div2    TNS       Hold   Overflow DRC   Instances  Area (um2), utilization
   ===== =========== ========= ========= ========================= ========= ====== ======== ===== ========== =========================
   C1    wpq_channel 3d454cb   place     +71.8 / +444.1 / +317.5   0         \-     \-       \-    86,409     10,473 synthesized, 60.2%
   C2    wpq_channel bc81474   place     +62.7 / +466.6 / +368.2   0         \-     \-       \-    86,540     11,401 synthesized, 60.4%
   C3    wpq_channel bc81474   place     +52.8 / +458.6 / +356.0   0         \-     \-       \-    57,218     8,448 placed, 60.4%
   C4    wpq_channel bc81474   place     +50.7 / +474.4 / +272.0   0         \-     \-       \-    72,329     10,363 placed, 60.2%
   C5    wpq_channel bc81474   place     +55.3 / +357.2 / +317.9   0         \-     \-       \-    65,287     9,410 placed, 60.0%
   C6    wpq_channel bc81474   place     +59.9 / +447.5 / +252.3   0         \-     \-       \-    64,905     9,388 placed, 60.1%
   T3    wpq_top     ae8c75f   place     +38.2 (core_clk)          0         \-     \-       \-    54,749     8,335 placed, 61.7%
   T4    wpq_top     ae8c75f   place     +48.2 (core_clk)          0         \-     \-       \-    55,649     8,391 placed, 60.8%
   ===== =========== ========= ========= ========================= ========= ====== ======== ===== ========== =========================

Runs C1 and C2 are at MATCH_ENTRIES = 128; C3 to C6 are the sizing runs at 64, 96, 80 and 79 entries. The top runs
T3 and T4 time the partitions through views written from a copy of the channel's placed database before the
channel flow wrote its own, so their slack at the partition pins is an estimate.

Records: `channel-first-placement.rst`_ (C1, C2), `channel-sizing.rst`_ (C3 to C6), `top-first-placement.rst`_ (T3, T4).

.. _channel-first-placement.rst: channel-first-placement.rst
.. _channel-sizing.rst: channel-sizing.rst
.. _top-first-placement.rst: top-first-placement.rst
