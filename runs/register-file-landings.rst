.. ============================================================================
.. register-file-landings.rst : landings legal with the register files empty
.. ============================================================================

Runs C18, T36 and S23 to S26: the register files' landings
==========================================================

Cause
-----

The top's DRC had failed one rule since sign-off run S5. In the release run S16 on layout T34:

.. code-block:: text

   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.3: 264 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                at (308.23, 8.76) in wpq_top, (307.83, 8.76) in wpq_top, (306.07, 8.76) in wpq_top and 261 more

The partition's macro grid reaches each register file's M4 supply bars, 0.096 um tall, with V4 arrays under
its M5 straps, and the router's power grid step drew each array's M4 at the bar's full height. At the partition
the bars are drawn from the register file's LEF, and a landing merges into its bar. At the top the register
files nested in the partition's GDS are empty, so each landing stands alone as a 0.408 x 0.096 um rectangle,
whose 0.096 um edges are an even multiple of the 0.024 um minimum width. The partition's GDS was therefore not
clean for an integrator who reads the register files as abstracts.

Choice of the landing
---------------------

A test layout of one bar (8.168 x 0.096 um), one 0.408 um M5 strap and its seven V4 cuts was run through the
kit's KLayout deck with the landing alone and merged with the bar. Only M4 and V4 rules are listed below.
V4.M5.AUX.2 marks every cut in all cases and is left out, as the sign-off command counts it among the rules
that stock blocks break too.

.. table:: Landing heights on the test layout (deck markers)

   =========================== ===================== =====================================
   Landing M4                  Alone                 Merged with the bar
   =========================== ===================== =====================================
   0.096 um, as drawn before   2 M4.W.3              none
   0.120 um, centred           none                  4 M4.AUX.3
   0.120 um, one side          none                  2 M4.AUX.3
   0.168 um, centred           none                  4 M4.AUX.3
   0.072 um, centred           none                  none
   =========================== ===================== =====================================

A landing taller than the bar is legal alone, but the merged outline bends where the landing leaves the bar,
which M4.AUX.3 forbids. A landing of 0.072 um (three times the minimum width) inside the bar is legal alone,
encloses the cuts by 0.024 um above and below and 0.018 um at the ends, and adds no edge to the bar. The pdn
stage of the partition now places every M4 to M5 via whose centre lies in a register file's outline again, as
a copy of its via with the M4 cut to 0.072 um. Cuts, M5 and straps stay as they were (commit d44f565). The own
check macro-landings-wpq_channel now also holds each landing's height to M4.W.3, and its self-test gives it a
copy of the layout with the landings drawn at 0.096 um (commit ead38be).

Runs
----

Layout C18 is the partition rebuilt with the new pdn stage (``make wpq_channel-final wpq_channel-views``, about
four minutes). Its new timing views made the top's synthesis and every later stage run again, which gave
layout T36 (``make wpq_top-final wpq_top-gds``, about 15 minutes). Run S23 is
``signoff run signoff/wpq_channel.toml -j 4 --only drc,lvs,grid,routing,ir`` on C18 (folder
build/signoff/ch-drc), and run S24 is ``signoff run signoff/wpq_top.toml -j 4 --only drc`` on T36 (folder
build/signoff/top-drc, 2,718 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2718 s
           note: the deck ran on 308 of the die's 1540 windows; --seed draws others
           note: 277937 markers lie in 15 rules that stock blocks break too, and are not judged
           note: nothing fails under the pending row wpq_top:drc:rule/M4.W.3 in signoff 1.6d: remove the row
                 if its fault is mended

Runs S25 and S26 then timed both layouts with the sign-off command's own extraction
(``signoff run signoff/wpq_top.toml -j 4 --only slack``, folder build/signoff/top-slack, 1,245 s, and the same
for wpq_channel in build/signoff/ch-slack, 383 s). Both passed, the top with +20.4 ps of setup and +19.8 ps of
hold, the partition with +43.2 ps and +10.3 ps.

The row is removed from the pending list. Before the top's run, the kit's deck was run on the partition's GDS
clipped to the four register files with 2 um around them, the register files empty. The release GDS gave 1,184
M4.W.3 edges there (two for each of the 592 landings) and C18's none. Within the outlines no other M4 or V4 rule
gained a marker.

.. table:: Release runs and runs C18, T36 and S23 to S26

   ============================================ ===================== =====================
   Figure                                       Release (C17, T34)    C18, T36
   ============================================ ===================== =====================
   Top DRC, M4.W.3 markers (S16, S24)           264                   0
   Top DRC, unjudged markers of stock rules     286,565               277,937
   Partition DRC (S15, S23)                     pass                  pass
   Partition IR drop, VDD / VSS                 0.407% / 0.367%       0.432% / 0.368%
   Register files' supply nodes, VDD / VSS      1.98 / 1.76 mV        1.98 / 1.76 mV
   Partition wire length                        474,669 um            484,319 um
   Partition vias (signal nets)                 767,555               763,265
   Partition router violations, opens, shorts   0, 0, 0               0, 0, 0
   Partition setup at SS, core_clk (flow)       +25.0 ps              +36.1 ps
   Partition setup / hold, sign-off (S15, S26)  +31.4 / +9.3 ps       +43.2 / +10.3 ps
   Partition hold cells (own check)             1.56%                 1.67%
   Top setup at SS, core_clk (flow)             +50.6 ps              +14.7 ps
   Top hold at FF (flow)                        +19.4 ps              +20.3 ps
   Top setup / hold, sign-off (S16, S25)        +58.2 / +16.1 ps      +20.4 / +19.8 ps
   Top hold cells (own check)                   3.38%                 3.31%
   Flat timing, setup at SS / shift hold at FF  +25.1 / +6.9 ps       +21.7 / +9.9 ps
   ============================================ ===================== =====================

The partition's worst drop moved from one clock buffer (clkbuf_4_1__f_core_clk, 2.56 mV) to another
(clkbuf_4_12__f_core_clk, 2.72 mV) with the new placement. The register files' own supply nodes read the same
in both runs, so the landings add no drop. The top's setup fell because its whole flow ran again: the worst path
now starts at the host_req_valid port and ends at ``u_ingress.buffer_count[1]``, with four hold buffers on it
(about 115 ps), where T34's started at host_rsp_ready. Global routing of T36 ended over its capacity on 6,204
gcell edges (T34: 1,977), none short of tracks, and the detailed router left no violation.

Not run
-------

The top's sign-off was run for drc and slack alone. Its IR item stays open, and the whole sign-off of either
level, the top's power and IR with the new partition, gate-level simulation and the hand-off views and their
checks were not run again on C18 and T36. The own checks partition-ir, reset-x and the invariants were not run
again. The flow gate, floorplan checks, equivalence of both levels, hold-buffer share, insertion delay, flat
timing, SLVT share, scan shift and macro landings passed on C18 and T36. The pictures and the specification's
measured tables still show C17 and T34.
