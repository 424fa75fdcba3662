.. ============================================================================
.. outline-and-grid.rst : outlines at target, the top's IR drop traced
.. ============================================================================

Runs ir-t28, C15 to C17, T29 to T34 and S9 to S14: outlines at the specification's utilization and the top's grid
====================================================================================================================

Trace of the top's drop
-----------------------

Run ir-t28 repeated the ir check alone on layout T28 (``signoff run --only ir``, 854 s) and gave the figures of
run S8 again:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 854 s
           fail drop/VDD: 5.8787 % (at most 2), 37 mV at u_channel3 (487.377, 82.624)
           fail drop/VSS: 5.8387 % (at most 2), 36.8 mV at u_channel0 (77.847, 82.24)

Its current file shows how the command attaches a partition. Each of the 28 M6 supply pins of a net gets one
node in its middle, so all of a partition's current enters on one vertical line through its centre (x 487.377
for u_channel3). The pin at y 82.624 is fed 0.80 mA from the M7 strap at x 487.0 and 1.09 mA from the one at
491.32. The straps with feed points over u_channel3 (x 461.08 and 504.28) carry the largest segment currents,
up to 4.86 mA. The M7 straps stood every 4.32 um a net with a feed point on one in nine, and nothing above M6
runs sideways over a partition, so only the partition's own M6 pins (0.288 um every 5.4 um) carried its
current from the fed straps.

The PHY port strip under the partitions draws little current. Its rails rise through the top's M5 and M6
straps to the same M7 straps, whose voltage the partition's current pulls down near the partition's centre:
28.0 mV at (486.0, 3.5) under u_channel3 and 19.9 mV just north of it at (486.0, 159.6). The strip has no
weakness of its own.

To tell the attachment from the grid, the own check ``partition-ir`` solves the top's M6 and M7 grid from the
same feed points with the cells and SRAMs at their sign-off power, once with each partition's current spread
along its pins and once at the pins' middles. On T28 the spread current still dropped 18.4 to 24.0 mV (2.9 to
3.8%) at the partitions' east and west edges, up to 37 um from a fed strap, and at the middles 30 to 42 mV,
near the command's 37 mV. The grid was weak sideways as well as attached at one line.

M6 and M7 allow no wider strap than 0.544 um. With the widths scaled in the same model on T28, doubling M7
alone left 2.8%, and M6 alone 2.2%, while M6 at 2.83 times and M7 at 2 times gave 1.62%. The partition's supply
pins became M6 straps 0.544 um wide every 3.6 um (run C16) and the top's M7 straps stand every 2.16 um (run
T29). On T29 the check gave at most 1.93% spread and 2.93% at the pins' middles. Run T30 started the feed grid's
columns on the west edge of the partition row, which shortens the worst distance to a fed strap from 37 to
28 um on paper, but two columns fell on straps just outside a partition, and u_channel2 and u_channel0 (VSS)
rose to 2.08 and 2.10%. The columns stay centred on the core.

Outlines
--------

The partition's core height is now set by what the top's stack leaves it, and its width by its area at 64%,
with the growth of 1.19 measured on C14. Run C15 gave a die of 125.550 x 141.480 um (17,763 um2, goal 17,850)
at 64.2% and setup +56.5 ps. The wider M6 pins of C16 took it to +31.1 ps. The top's 2:1 core is now rounded
down to the 2.16 um grid, so that its utilization is at least 62%, which gives a core of 540 x 270 um and a
die of 548.64 x 274.32 um (150,503 um2, goal 152,600).

Run T29 read -38.8 ps at global routing, on the SRAM address from ``u_response_merge.result_slot`` through an
OA22x2 of 251 ps at (246, 151), between the partitions and the band. The detailed router recovered it to
+49.2 ps, but its final check left 202 violations at the partitions' north edges, which the flow's gate did not
see because that build still held T28's check file. Run T32 (the hold stage's aim below) left 170 there and
two shorts, and its final extraction stopped. The core's M5 straps ended 0.16 um above the partitions' north
pins, where 2.4 um had stood on T28. A halo round the partitions in the grid's partition definition keeps them
2 um clear again (run T33): global routing read +3.9 ps, the router finished without a violation, and setup was
+52.2 ps.

Flat shift hold
---------------

Flat timing in shift mode at FF read -4.5 ps on T29 with C16, into the first stage of a Gray pointer
synchronizer in u_channel1, which scan_clk reaches through the core_clk pin while the pointer's register takes
it through the scan_clk pin and the mclk_div2 tree. The routed offset between the two pins was 5 to 14 ps
earlier at FF than the hold stage's estimate allowed for. With the routing correction measured on T29, T33
read -1.1 ps. The partition's hold repair now gives the 45 synchronizer first stages 23 ps of hold
uncertainty in shift mode, 15 ps more than the constraints, so that they stand any offset of the pins up to
15 ps (run C17). Flat timing of T34 with C17 met hold at +6.9 ps in shift and +9.3 ps in func at FF.

Sign-off
--------

Runs S9 (C16), S10 (C17) and S13 (C17, with the bench below) took the partition through the whole command with
``--record``. Each gave SIGNOFF PASS. S13 passed 28 checks, with setup +31.4 ps, hold +9.3 ps, IR 0.407% VDD
and 0.367% VSS, 30 of 30 mutants caught and 18 of 20 among the control mutants.

Run S11 took T34 through the whole command and was stopped once its gate-level runs had failed. Every run from
seed 2 stopped at time 0 on an assertion of the partition's RTL, which the top's gate-level runs simulate in
place of the partition:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 480 s
           fail synth/test=workload: fails from seed2: %Error: wpq_channel.sv:1112: Assertion failed in
                wpq_tb.dut.u_u_channel0: 'assert' failed.

From a random start the partition's divided clock can rise at time 0, while registers that no reset has
cleared yet hold random values. The bench now turns the design's assertions off until its resets fall 10 ps
into the run. All twelve runs then passed from seed 2 on the top's synthesized netlist. Run S12, started on the
same layout with that bench, was stopped after five minutes when the machine ran out of memory while other runs
shared it. Run S14 repeated it alone.

Run S14 (T34, commit 8334080) took 77 minutes on 8 cores and gave SIGNOFF OPEN: 28 checks passed and two stayed
open on tool items of the pending list.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2850 s
           fail rule/M4.W.3: 264 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                at (308.23, 8.76) in wpq_top, ...
   OPEN  ir           0 of 2 items passed, 4207 s
           fail drop/VDD: 2.6775 % (at most 2), 16.9 mV at u_channel3 (480.087, 79.28)
           fail drop/VSS: 2.6113 % (at most 2), 16.5 mV at u_channel3 (480.087, 78.64)
   SIGNOFF OPEN wpq_top (not signed off): 28 passed; open: ir, drc; not applicable: frozen, antenna, faults, record

All 264 M4.W.3 markers lie inside the outlines of the partitions' register files, on the landings that the
partition's own run passes. The IR figure fell from 5.88% (S8) to 2.68%. Its current file shows u_channel3's 38
VDD pin nodes on the line x 480.087, the pin at y 77.48 fed 0.55 and 0.78 mA from its two sides. With the power
of S14, the own check gave 1.89% VDD and 1.96% VSS at the partitions' pins with the current spread along them,
and 2.94% and 2.84% at the pins' middles. Setup was +58.2 ps at SS and hold +16.1 ps at FF, the power 211.4 mW,
29 of 30 mutants and 18 of 20 control mutants were caught, and the run recorded its figures in runs/signoff.csv.
The own checks on C17 and T34 all passed: flat timing in both modes, insertion delay and the clock split, hold
buffers (1.56% and 3.38%), scan shift through all 36 chains, four-state reset, SLVT share, the register-file
landings and partition-ir.

A clean clone of commit 8334080 ran the CI command, 15 of 15 checks, in 45 minutes beside run S14, and rebuilt
both layouts with the same flow figures.

.. table:: Runs C14 to C17 and T28 to T34 (flow's extraction at the final stage)

   ============================== ============= ============= ============= ============= ============= =============
   Figure                         C14           C16           C17           T28           T33           T34
   ============================== ============= ============= ============= ============= ============= =============
   Die (um)                       124.6 x 149.0 125.6 x 141.5 125.6 x 141.5 565.9 x 283.0 548.6 x 274.3 548.6 x 274.3
   Utilization                    61.4%         64.3%         64.4%         60.9%         62.6%         62.6%
   Setup WNS SS func core_clk     +53.5 ps      +31.1 ps      +25.0 ps      +42.3 ps      +52.2 ps      +50.6 ps
   Worst hold                     +9.8 ps       +9.4 ps       +9.3 ps       +19.6 ps      +19.4 ps      +19.4 ps
   Hold cells, share              2,259, 1.62%  2,151, 1.54%  2,170, 1.55%  4,362, 3.31%  4,995, 3.69%  4,297, 3.27%
   Flat shift hold at FF          \-            \-            \-            +0.8 ps       -1.1 ps       +6.9 ps
   Router violations              0             0             0             0             0             0
   ============================== ============= ============= ============= ============= ============= =============

Not run: the own IR model on T33, and a whole sign-off run of T33.
