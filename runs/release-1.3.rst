.. ============================================================================
.. release-1.3.rst : runs C29, T54 to T56 and S52 to S56
.. ============================================================================

Runs C29, T54 to T56 and S52 to S56: the register port after a sampled acknowledge, and release 1.3
======================================================================================================

Release 1.3 mends one fault of the top's register port, wpq_reg_port, which the ports of wpq_top showed with
MATCH_ENTRIES at 79 and at 160. The partition's RTL, constraints and flow are unchanged, and so is its layout. The
top was laid out again from RTL; no ECO or metal change was made, and none stands in the tree. Every layout run
was made on 15 cores, the partition's stages at 8 threads and the top's at 4, and every sign-off run with the
command at version 1.6d.

Fault
-----

A host may keep reg_req at 1 for as long as it likes after it has sampled reg_ack at 1 (Interface, Section 3.1).
If a core reset fell in that time, the port's core-reset branch moved the access from ACKNOWLEDGE to RELEASE and
lowered port_request, and RELEASE returned to IDLE as soon as the synchronized core acknowledge had cleared,
without waiting for reg_req to fall. IDLE then took the reg_req of the finished access as a new request: the
core side performed it again, and its acknowledge went to the host's next access. A cfg reset in the same window
had the same effect, since the port leaves that reset in IDLE.

Mend (commit 5e9f94f): the flop acknowledge_seen is 1 from a cfg_clk edge that samples reg_ack at 1 until an edge
that samples reg_req at 0, and is not reset by cfg_rst_n. IDLE takes no request while it is 1. A core reset ends
an access in ACKNOWLEDGE as released only if acknowledge_seen is 1; an access whose reg_ack was registered and
cleared by the reset before the next edge goes back to REQUEST and is performed again after the reset, as
Interface, Section 3.2 allows. After a normal release the flop clears at the edge where the host first samples
reg_ack at 0, before the host may raise reg_req again, so the register-port timing of Interface, Section 3 does
not change.

The port-rule bench's run reg_ack_held_across_reset (commit d89e8f5; specification, Section 17.4) drives the port
as a host of its own. It holds reg_req 4 to 40 edges after the edge that samples reg_ack, lets a core reset of 3
to 60 cycles or a cfg reset of 25 to 95 ns fall 0 to 5 edges after that edge, and raises reg_req for the next
access at the first edge that samples reg_ack at 0. Three more rounds clear reg_ack with a core reset before the
host can sample it. On the RTL of release 1.2 the run fails at 79 and at 160 entries; the port's assertion
request_held stops it in round 0. With the error limit raised, rounds 0, 1, 4, 5, 7 and 9 fail:

.. code-block:: text

   round 0: SCRATCH after the write of b0000000 that followed the held read returned 00000000, expected b0000000
   round 1: the read of ID that followed the held read returned 00000000, expected 57500100
   reg: reg_ack rose with reg_req at 0 (write 0, address 008)
   a second acknowledge for the read of 008, 18 cycles after the first, with reg_req still 1
   round 7: SCRATCH after the write of b0000007 that followed the held read returned a0000007, expected b0000007

Rounds 2, 3, 6 and 8 pass on that RTL, because the host lowers reg_req in the reset or before the port takes
requests again; they stand for the mend's other branch. After the mend the run passes at both sizes, as do the
other eight runs of the bench, and the main bench's twelve runs pass in the four-state simulator.

Layout runs
-----------

T54 is the top from the mended RTL with the flow of release 1.2, made in a working build on the partition
layout of release 1.2 (C28). The flow ended with +31.0 ps of setup at SS, but the own insertion check failed
three items:

.. code-block:: text

   FAIL core_clk_skew                  67.1 ps (at most 60 ps)
   FAIL scan_clk_spread                67.1 ps over all sinks (at most 60 ps)
   FAIL scan_clk_skew_core_clk         67.1 ps, 13759 sinks, insertion 654.4 to 721.5 ps (at most 60 ps)

The earliest sinks were the SRAM clock pins, 398.9 to 405.8 ps, 36.3 to 43.2 ps ahead of the registers' mean of
442.1 ps, and the latest a register of the response merge at 466.0 ps, 23.9 ps after the mean. The route stage
had sized the SRAM branch's tap buffer for the lead nearest its 35 ps aim on the extracted wires, and chose
BUFx4f at 39.6 ps over the BUFx3 that the global-route stage had left at 29.4 ps; on T53 the registers' latest
had been nearer their mean, and the same rule left 51.7 ps. Commit f81dd7c makes the route stage read the
registers' earliest and latest arrivals and judge each tap size by the skew over registers and SRAM clock pins:
sizes within 54 ps are judged by the lead, and the least skew is taken if none is. T55, the same layout with
that route stage, printed

.. code-block:: text

   SRAM branch on extracted wires: 29.4 ps ahead of the registers, 29.4 ps through BUFx3_ASAP7_75t_L, core_clk skew 57.0 ps (aim 54.0 ps)

and passed the insertion check with core_clk skew and scan_clk spread at 57.0 ps, and flat timing at +9.1 ps of
setup (u_channel3's core_rst_n recovery path) and +10.2 ps of hold at FF.

S52 signed off T55 in the working build (30 passed) but failed ``levels``, because the partition's passing run
in that build, S48, had been made with the port-rule bench of release 1.2, which the partition's configuration also
lists:

.. code-block:: text

   fail wpq_channel: build/signoff/wpq_channel-release/report.json says PASS, but changed since: rtl/wpq_reg_port.sv

Every other check passed, with the figures that the release run below repeats.

Release run
-----------

From a fresh clone of f81dd7c with no ``build/`` folder, on 15 cores with the command at version 1.6d, ``make
signoff SIGNOFF_FLAGS=--record`` ran from 16:22:38 to 18:23:19 UTC and ended with ``checks: 3 passed, 0
failed``. It rebuilt both levels from RTL (C29 and T56); C29 has the netlist and figures of C28, and T56 those of
T55, with the same route-stage prints.

.. code-block:: text

   SIGNOFF PASS wpq_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wpq_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
   SIGNOFF PASS wpq_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

S53 (wpq_channel, 2,199 s) and S54 (wpq_top, 4,655 s) wrote their figures to runs/signoff.csv; the partition's
rows are those of release 1.2. S55, the partition's release bars, ran beside S54 from 17:33:16 to 18:09:49. The
own checks, as ``make own-checks`` ran them in the clone: four-state reset (3 and 7 items), scan shift through
all 8 and 36 chains (chain 35 now 85 flops), SLVT share (1.50% and 0%), hold buffers (1.79% and 4.04%; worst
hold in the check +10.7 and +19.6 ps at FF), insertion and skew (core_clk skew 57.0 ps at the top), register-file
landings (592 within the supply pins, 0.072 um tall), flat timing (setup +9.1 ps at SS at u_channel3's
core_reset_sync, hold +10.7 ps at FF in func and +10.2 ps in shift), partition-ir (worst 0.89% VDD and 0.88% VSS
at u_channel0, against 2.0%), and the unit invariants (proved by k-induction).

S56 ran the top's release bars in the same clone after ``make signoff``, from 18:23:19 to 19:21:10, and compared
its figures with S54's:

.. code-block:: text

   SIGNOFF PASS wpq_top: 30 passed; not applicable: lock, frozen, antenna, faults

In the same clone after S56, ``make handoff handoff-checks`` gathered the hand-off views of C29 and T56 and passed
all 74 of their own checks (exit 0, 19:21:10 to 19:23:33); the top's timing view differs from flat timing by at
most -1.9 ps at SS, and by +0.6 ps on its most optimistic side.

Before and after
----------------

The top's figures of release 1.2 (S49 on T53) and release 1.3 (S54 on T56), from the sign-off command's reports
but where a check of the project's own is named. The partition's figures are unchanged.

.. table:: Release 1.2 and release 1.3, wpq_top

   ============================================ ============================= =============================
   Figure                                       T53 (baecb16)                 T56 (f81dd7c)
   ============================================ ============================= =============================
   Setup, func, SS / TT / FF                    +43.1 / +188.5 / +261.7 ps    +36.4 / +180.9 / +255.2 ps
   Setup, shift, SS / TT / FF                   +7.299 / +7.477 / +7.582 ns   +7.374 / +7.535 / +7.619 ns
   Hold, func and shift, SS / TT / FF           +37.8 / +19.2 / +7.5 ps       +47.6 / +30.3 / +19.5 ps
   Power, SS, workload                          114.65 mW                     114.74 mW
   - four partitions / eight SRAMs / own cells  75.79 / 28.35 / 10.51 mW      75.79 / 28.34 / 10.60 mW
   IR by the command, VDD / VSS                 1.34% / 1.28%                 1.34% / 1.28%
   IR, partition-ir, current spread             0.89% / 0.88%                 0.89% / 0.88%
   Flat timing, func setup SS                   +14.9 ps                      +9.1 ps
   Flat timing, hold FF, func / shift           +9.4 / +9.4 ps                +10.7 / +10.2 ps
   Hold cells (own check)                       3.40%                         4.04%
   core_clk skew, SRAM pins included            51.7 ps                       57.0 ps
   SRAM clock pins ahead of registers' mean     28.8 to 36.1 ps               26.1 to 32.9 ps
   scan_clk spread, shift                       51.7 ps                       57.0 ps
   Partition mean sinks less the top registers  -2.9 to +2.9 ps               -5.7 to +8.6 ps
   core_clk, top pin to any sink                514.9 ps                      466.0 ps
   Cells, synthesis / layout                    35,417 / 60,880               35,437 / 62,909
   Global route soft overflow                   19,537 tracks, 18,269 edges   13,206 tracks, 12,528 edges
   DRC / LVS                                    pass / pass                   pass / pass
   Mutants, all / control                       30 of 30 / 19 of 20           30 of 30 / 18 of 20
   Coverage, lines / branches                   99.8% / 99.4%                 99.8% / 99.4%
   ============================================ ============================= =============================

Top hold cells by cluster on T56, in percent of cell area (T53 in brackets): boundary 1.44 (1.25), SRAM 0.38
(0.65), divider 0 (0), scan 1.03 (0.58), other 1.19 (0.91). The layout adds 2,029 instances to T53's, most of
them HB1xp67 (+910) and BUFx3 at RVT (+837); the causes have not been traced path by path.

The top's mutant draw put mutant 90 among the survivors in S54, which S49 had set aside by rule without proof.
Mutants 90 and 105 are those of the specification, Section 17.4, that the unit invariants prove equivalent
(``make invariants``, part of the own checks, passed in the clone); 18 of 20 is above the 70% bar.


Limit on the host at power-up
-----------------------------

After the release, a host that raised reg_req before the first cfg_clk edge after power-up, held it through the
power-up reset and waited for reg_ack as Interface, Section 3.1 says, was not acknowledged in about half of the
power-ups and never in the four-state simulator, at 79 and at 160 entries. acknowledge_seen powers up with any
value, keeps it while every edge samples reg_req at 1, and IDLE takes no request while it is 1; scan shift loads
it through chain 35 with any value in the same way.

The flop has no reset so that a request held after a sampled reg_ack is not taken again across a core reset, a cfg
reset or both (Interface, Section 3.2). A power-up looks to the port like a reset of both sides that falls while
such a request is held, since every flop that could tell them apart powers up with any value and the block has no
power-on reset. Clearing the flop in a reset of both sides would break that rule, and a power-on reset would be a
new port, so the design is unchanged and the documents limit the host instead: after power-up and after scan
shift a cfg_clk edge must sample reg_req at 0, with reg_ack at 0, before the host first raises reg_req (Interface,
Section 3.2, first sentence). The power-up order of the integration notes (Section 3, step 1) holds reg_req at 0
until such an edge, and the specification's reset section says why the port needs it.

A probe of wpq_reg_port alone in the four-state simulator, with its two reset synchronizers, a core side that
acknowledges the synchronized request, cfg_clk at 100 MHz and cfg_rst_n released 240 ns after power-up (a scratch
bench, not kept in the tree), gave:

.. code-block:: text

   host (reg_req), acknowledge_seen at power-up       first edge with reg_ack 1 (edge 1 samples cfg_rst_n at 1)
   1 from power-up, X                                  none in 400 edges
   1 from power-up, 1                                  none in 400 edges
   1 from power-up, 0                                  10, reg_rdata 57500100
   0 while cfg_rst_n is 0, 1 from its release; X,0,1  10, reg_rdata 57500100

The project's benches drive reg_req at 0 in the power-up reset, so they meet the limit; no layout, sign-off or
bench run was made for this change, and the figures of this record stand.

Open and unchecked
------------------

- Nothing is left in signoff/pending.
- After power-up and after scan shift the register port takes a request only once a cfg_clk edge has sampled
  reg_req at 0, with reg_ack at 0 (Interface, Section 3.2): a limit on the host, since the port cannot tell a
  power-up from a reset of both sides. No bench runs a host that breaks it, since the port's behaviour then is
  the fault described above.
- Thin margins: flat setup is +9.1 ps at SS, on u_channel3's core_rst_n recovery path; the top's core_clk skew and
  scan_clk spread are 57.0 ps of 60; the partition's static drop is 0.434% of 0.5% at one clock cell.
- The top's registers alone spread over 48.1 ps of core_clk on T56 (the flow's final clock figures), so no tap
  size met the route stage's 54 ps skew aim, and the least skew was taken.
- The route stage judges a partition trim buffer by the change that placement estimates give it.
- The top's global route ends with 13,206 tracks of soft overflow on 12,528 gcell edges, none short of tracks;
  the detailed router ends with 0 violations.
- The partition's mclk_div2 register files are clocked 12 to 19 ps after their registers' mean.
- The main bench's twelve runs took 65 s in S53 and 62 s in S54 against the 40 s that the command notes; the
  command only notes it.
- The bench's own-host register accesses are checked against Interface, Section 3 at the port, in RTL
  simulation; the port's behaviour at a reset that falls within a cfg_clk edge's setup window is that of any
  asynchronous assertion and is not simulated.
- CI: ``.ci/run`` with an empty HOME on a clean clone of 22532d5 (the release documents, after f81dd7c and its
  record) passed 15 of 15 checks from 19:17:30 to 19:52:33 UTC (2,103 s) on the same machine; S56 and the hand-off checks ran
  beside its first six minutes. On a clean clone of a2a44a6 (the power-up limit in the documents), with only PATH
  in its environment and an empty HOME, it passed 15 of 15 from 21:49:30 to 22:23:05 UTC on 24 December (2,015 s), alone on
  the machine.
- S52, the working sign-off of T55, failed only ``levels``, as above; it is not a release run.
