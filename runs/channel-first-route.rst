.. ============================================================================
.. channel-first-route.rst : first clock trees and routes of the partition
.. ============================================================================

Runs C7 to C11: first routed partitions
========================================

Run C7 took wpq_channel at 79 match entries from placement to GDS for the first time: clock trees of BUFx12f and
BUFx16f buffers with M5 wire values and a 60 ps skew bound, the four FIFO clock pins hung one stage above the
nearest leaf of their own clock, hold repair with the HB cells freed at SS and FF in both modes, global and
detailed route on M2 to M6, fill, extraction and GDS. It met setup and hold in every scene with no overflow and no
router violation.

In shift mode the mclk registers saw scan_clk about 230 ps after the core and mclk_div2 registers, because the mclk
tree is padded to match the divided clock in func mode, so most hold cells of C7 sit on paths into them.

The mclk and mclk_div2 insertion of C7 (340 and 358 ps) exceeded the plan's 330 and 350 ps targets. The mclk_div2
path runs through the scan mux, the divider register (113 to 134 ps clock to output at SS), an inverter, a buffer
and the second scan mux before its own tree. An INVx2 with a BUFx6f gave 10 ps less than an INVx4 with a BUFx12f
(C8). In C9 the tree builder had copied the mclk_div2 scan mux 20 times and the far copies arrived 600 ps late,
which also doubled the hold cells. The muxes and the divider cells are now LVT and kept from the tree builder
(C10, C11).

.. table:: Clock insertion and skew of the partition at SS, extracted (ps)

   =================== ======= ======= ======= ======= =======
   Figure              C7      C8      C9      C10     C11
   =================== ======= ======= ======= ======= =======
   core_clk insertion  169-216 167-218 167-211 166-208 166-208
   mclk insertion      340     327-334 324-332 360-366 302-306
   mclk_div2 insertion 315-358 306-345 317-991 337-385 278-323
   Skew core_clk       47      51      45      42      43
   Skew mclk           \-      7       8       6       4
   Skew mclk_div2      43      39      674     48      45
   Setup WNS core_clk  +86.8   +51.3   +39.9   +24.4   +33.0
   Hold cells, share   1.80%   1.70%   3.55%   1.71%   1.65%
   =================== ======= ======= ======= ======= =======

C7 to C9 also differ in RTL, so only the clock rows compare cleanly. C11 meets every insertion target of the plan
and the skew limit. Its layout passed the sign-off groups slack (45 of 45), electrical (13 of 13) and clocks (16 of
16), with setup slack +52 ps and hold slack +9.6 ps.

Not checked on these runs: power and static IR drop, which the full sign-off run of C11 judged (see
`channel-signoff-1.rst`_).

.. _channel-signoff-1.rst: channel-signoff-1.rst
