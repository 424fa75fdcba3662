.. ============================================================================
.. top-signoff.rst : whole sign-off runs of the top
.. ============================================================================

Runs T26 to T28 and S5 to S8: the top through the whole sign-off command
========================================================================

Sign-off run S5 took the top of run T25 (commit 0962673) through the whole command for the first time. Every
group that it finished passed except two, and it was stopped after 45 minutes, before ir, routing and the
constraint audits, once the two misses had been read:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2471 s
           fail slew/func/SS: 9 pins over; worst u_core_clock_mux.u_mux/A2 0.419 ns (at most 0.32),
                u_core_clock_mux.u_select_inverter/Y 0.4043 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed, 2782 s
           fail rule/M4.W.3: 182 of 'M4 vertical width may not be an even integer multiple of its
                minimum width' at (316.87, 8.76) in wpq_top, ... ; stock blocks have none

The slew misses lay on nets that both modes hold constant by case analysis: scan_mode into the core clock
mux's INVx1 select inverter, which placement can leave far from its mux (170 um in one run), and the scan_en
tree behind a BUFx2. The flow's timer passes such nets by, and sign-off judges every pin. The route stage now repairs them with the
constants lifted (commit db52960, run T26: 7 cells resized and 8 buffers added on 7 nets), and the tree stage
places a driver that serves a clock mux's pin alone beside the mux (commit 6c8e9d9).

Every M4.W.3 marker lies inside a partition, on the M4 landing of a V4 via array (VIA45_1_7_58_58) with which
the partition's macro grid reaches the M4 supply bars of its register files. The bars are 0.096 um high, and
the landings match them. The partition's own run S3 passed drc on the same GDS, because sign-off takes the
register files there as black boxes with their LEF pins. At the top, sign-off takes only the top's own black
boxes that way (its note lists fakeram_256x128 alone), so the register files nested in the partition's GDS are
empty and the landings stand alone. This is listed as a tool row in the pending list, and the project's own
check macro-landings-wpq_channel shows that each of the 592 landings lies within a supply pin of its register
file.

Runs S6 and S7 were stopped within minutes of their start, when a further change of the flow landed: S6 on run
T26, and S7 on run T27 (commit 10a46a2: a scan_clk feed of its own to each partition in shift mode, the SRAM
branch aimed again on global routes, and port nets kept from setup repair). Run T28 (commit 52d1819) has the
route stage extract for timing, so that its report and its hold and setup repair see the routed wires. Before,
the extraction reached the timer only through a SPEF, and the repair ran on placement estimates.

.. table:: Top runs T25 to T28 (flow's extraction, final stage, and the project's checks)

   =============================== ============ ============ ============ ============
   Figure                          T25          T26          T27          T28
   =============================== ============ ============ ============ ============
   Setup WNS SS func core_clk      +64.2 ps     +64.2 ps     +22.4 ps     +42.3 ps
   Worst hold                      +14.9 ps     +14.9 ps     +13.1 ps     +19.6 ps
   Hold cells, share               3,467, 2.70% 3,467, 2.70% 4,082, 3.12% 4,362, 3.31%
   core_clk window with SRAM pins  37.2 ps      \-           47.4 ps      47.4 ps
   Flat timing func setup SS       \-           \-           +0.4 ps      +42.3 ps
   Flat timing hold, worst         \-           \-           +0.7 ps      +0.8 ps
   Router violations               0            0            0            0
   =============================== ============ ============ ============ ============

Run S8 took the top of run T28 (flow of commit 52d1819, with the partition of run C14 and its run S3) through
the whole command in 70 minutes on 8 cores. It passed 28 checks and failed three, and gave SIGNOFF FAIL:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 405 s
   PASS  lvs          7 of 7 items passed, 783 s
   PASS  electrical   13 of 13 items passed, 1754 s
   PASS  slack        42 of 42 items passed, 1756 s
   PASS  power        9 of 9 items passed, 1937 s
   FAIL  drc          3 of 4 items passed, 2062 s
           fail rule/M4.W.3: 182 of 'M4 vertical width may not be an even integer multiple of its minimum
                width' at (316.87, 8.76) in wpq_top, ... ; stock blocks have none
   FAIL  ir           0 of 2 items passed, 3753 s
           fail drop/VDD: 5.8787 % (at most 2), 37 mV at u_channel3 (487.377, 82.624)
           fail drop/VSS: 5.8387 % (at most 2), 36.8 mV at u_channel0 (77.847, 82.24)
   PASS  routing      6 of 6 items passed, 4097 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wpq_top: run once with --record, and commit it
   SIGNOFF FAIL wpq_top (not signed off): 28 passed; failed: ir, drc, record

The worst slack of each check is given below for every mode and corner. No endpoint fails, so every total
negative slack is zero.

.. table:: Worst slack of run S8 (ns)

   ===== ====== ===== ===== =========== ===========
   Mode  Corner Setup Hold  Output hold Output setup
   ===== ====== ===== ===== =========== ===========
   func  SS     0.049 0.050 0.098       0.164
   func  TT     0.211 0.030 0.067       0.268
   func  FF     0.282 0.019 0.049       0.331
   shift SS     7.235 0.035 0.098       7.390
   shift TT     7.461 0.026 0.067       7.565
   shift FF     7.580 0.019 0.049       7.657
   ===== ====== ===== ===== =========== ===========

Power on the workload at SS is 211.3 mW, of which 201.4 mW is in the SRAMs and the four partitions, each counted
with its own run's power. Static drop is 5.88% on VDD and 5.84% on VSS against 2%, at the partitions' supply
nodes, and the top's own cells reach 4.4% in the PHY port strip under u_channel3. The drc misses are those of S5,
and LVS found no short and no open. Every bench run passes on the synthesized and the final netlist from three
random starts and from all ones, the final netlist is proved equal to the synthesized one, and levels finds the
partition's passing run on the same GDS and RTL. Wire length is 1,044,058 um with 669,144 vias.

Flat timing of run T28 with the partitions (the project's check, both modes at SS and FF) passes: worst setup
+42.3 ps and hold +31.1 ps at SS in func, hold +9.8 ps at FF in func, and hold +17.2 ps at SS and +0.8 ps at FF
in shift, where the worst paths are the partitions' own crossings between core and media registers. The 36 chains
shift clean in simulation on the routed netlists once the chain tracing follows clock inverters, which repair
had put on two links of the top's chains.

Open after S8: the top's static drop, the drc markers on the register-file landings (a tool row, with the own
check standing in), and the first recorded run of the top. Not run: a record run, and IR analysis segment by
segment.
