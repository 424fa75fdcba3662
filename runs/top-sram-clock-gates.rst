.. ============================================================================
.. top-sram-clock-gates.rst : SRAM clock gates at the top
.. ============================================================================

Run T35 and power-t35: a clock gate in front of each SRAM
==========================================================

Cause
-----

The top's power report of release 1.0 (run S16 on layout T34) gave 211.4 mW on the workload at SS, of which
153.6 mW were the four partitions, 47.8 mW the eight SRAMs and 10.0 mW the top's own cells. The SRAM's Liberty
view charges 1.345 pJ at each clock edge whatever ce_in, so each SRAM counted 2.95 to 3.00 mW, and the four
SRAMs of bank 1, which the workload never accesses, counted as much as those of bank 0.

.. code-block:: text

   u_line_store.gen_bank[0].gen_slice[0].u_sram.u_macro  fakeram_256x128  internal 2.830 mW  total 2.997 mW
   u_line_store.gen_bank[1].gen_slice[0].u_sram.u_macro  fakeram_256x128  internal 2.825 mW  total 2.954 mW

Fix
---

The bank's access enable now drives a clock gate in front of each SRAM's clock, and ce_in is tied high (commit
3600d8d). The enable is the OR of the forwarded read, the buffered write and the drain read of the bank, and
every operand comes straight from registers. At placement, with ideal clocks, the gate enables had 262.0 ps of
setup slack at SS against 111.8 ps on the SRAM address pins, so no earlier enable was needed.

The clock tree stage hangs the gates' clock pins on the SRAM branch in place of the SRAM pins (commit 8f20c9b).
A first tree with the gates as placed and synthesized (ICGx1) read 388 ps of slew at the 25 fF SRAM clock pin
and put the SRAMs at 508.4 to 511.5 ps, 34 to 37 ps after the registers' mean, because no tap of the tree was
early enough. Each gate is now moved to the row above its SRAM's clock pin, since placement had left some 110 um
away, and sized to ICGx5, which gives 71 ps of slew at the tree.

.. code-block:: text

   SRAMs clocked at 430.7 to 432.0 ps from clknet_0__15917_ through BUFx4f_ASAP7_75t_L and 0 lag buffers
   SRAM branch through BUFx4f_ASAP7_75t_L and 0 lag buffers, 30.8 ps ahead of the registers

Results
-------

Run power-t35 is ``signoff run signoff/wpq_top.toml -j 4 --only slack,electrical,power`` on layout T35, in
build/signoff/top-power. Slack, electrical and power passed. The run found no partition report of its own, so
its total holds no partition power. The partitions' views are those of C17 in both layouts, and S16 counted each
with the 38.4 mW of its own run. The table below gives the power by part.

.. table:: Power on the workload at SS

   ======================================= ================= =================
   Part                                    S16 (T34)         power-t35 (T35)
   ======================================= ================= =================
   SRAMs, from their Liberty view          23.76 mW          4.34 mW
   SRAMs, 3 mW each added by the command   24.00 mW          24.00 mW
   Own cells, clock gates included         10.01 mW          9.79 mW
   Partitions                              153.62 mW         not counted
   Total as reported                       211.39 mW         38.12 mW
   Total with 153.62 mW of partitions      211.39 mW         191.74 mW
   ======================================= ================= =================

Bank 1 now counts 0.13 mW a macro, its leakage, and bank 0 0.94 to 0.97 mW. Timing and the own checks on T35
are compared with T34 and S16 in the next table.

.. table:: Timing and checks

   ======================================= ============================= =============================
   Figure                                  T34, S16                      T35, power-t35
   ======================================= ============================= =============================
   Setup, func, SS / TT / FF               +58.2 / +184.8 / +257.4 ps    +35.5 / +185.9 / +264.9 ps
   Hold, func, SS / TT / FF                +49.9 / +29.0 / +16.1 ps      +55.3 / +35.5 / +19.4 ps
   Setup, shift, SS / TT / FF              +7.218 / +7.444 / +7.569 ns   +7.253 / +7.476 / +7.585 ns
   Hold, shift, SS / TT / FF               +49.9 / +31.4 / +19.2 ps      +44.0 / +26.7 / +12.8 ps
   SRAM address setup, SS                  +121.2 ps                     +118.2 ps
   SRAM clock gate enables, setup, SS      \-                            +171.0 ps
   SRAM input hold, FF                     +25.1 ps                      +25.4 ps
   SRAM clock pins, SS                     440.2 to 443.0 ps             418.6 to 421.6 ps
   SRAM lead on the registers, SS / FF     12.8 to 15.6 / 14.2 to 17.1   35.6 to 38.6 / 24.0 to 27.2
   core_clk skew at the top, SS            31.7 ps                       55.6 ps
   core_clk skew across the hierarchy      58.3 ps                       65.4 ps
   Hold cells                              3.38%                         3.08%
   Flat timing, func setup SS / hold FF    +25.1 / +9.3 ps               +25.1 / +9.3 ps
   Flat timing, shift hold FF              +6.9 ps                       +5.9 ps
   ======================================= ============================= =============================

The worst setup path at SS is now host_req_valid to u_ingress.buffer_count[1] at +35.5 ps, with host_rsp_ready
paths within 0.4 ps of it. S16's worst was host_rsp_ready to u_response_merge.order_count[2] at +58.2 ps. Neither
path meets an SRAM or a gate, and the repair after the tree works only to a margin of 10 ps, so the loss lies
in the placement and repair of the port logic. It has not been won back.

Mutants were 29 of 30 and 19 of 20 in control logic (make function-wpq_top), with survivor 14 (the word gate of drain
channel 3) and control survivor 103. The bench, design and coverage groups passed. Synthesis was proved equal to the RTL and
the routed netlist to synthesis, and scan shift (36 chains), the four-state reset run (7 cases), the insertion
check and the hold-buffer check passed.

Not run: the top's gatesim, equiv, IR, DRC, LVS and every other group of a whole sign-off. IR drop assumes
3 mW a macro and does not change with the gates.
