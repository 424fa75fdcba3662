.. ============================================================================
.. channel-signoff-3.rst : partition signed off on the frozen RTL
.. ============================================================================

Run S3: wpq_channel signed off
==============================

The whole sign-off command ran on the partition's layout of run C14 (flow at commit 73ca339, RTL frozen at
2429e49), with runs/signoff.csv from the recording run and no pending row for the partition. It gave SIGNOFF
PASS in 24 minutes on 8 cores, with the configuration and sources of commit 1b94458. A first attempt was stopped by the kernel for memory while
other layout runs shared the machine; the run was then repeated unchanged.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 617 s
   PASS  drc          3 of 3 items passed, 1287 s
   PASS  gatesim      24 of 24 items passed, 1303 s
   PASS  power        5 of 5 items passed, 1385 s
   PASS  ir           2 of 2 items passed, 1448 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wpq_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Worst slack over all endpoints of each check is given below for every mode and corner, with 5% OCV and the
specified uncertainty. No endpoint fails, so every total negative slack is zero.

.. table:: Worst slack of run S3 (ns)

   ===== ====== ===== ===== ===========
   Mode  Corner Setup Hold  Output hold
   ===== ====== ===== ===== ===========
   func  SS     0.060 0.031 0.103
   func  TT     0.323 0.018 0.068
   func  FF     0.440 0.009 0.034
   shift SS     7.233 0.031 0.155
   shift TT     7.409 0.018 0.107
   shift FF     7.500 0.009 0.075
   ===== ====== ===== ===== ===========

The other figures of the run are these. Power on the workload at SS is 38.4 mW, of which 22.1 mW is in the
FIFO macros and 4.7 mW in the clock. Static drop is 0.436% on VDD (2.74 mV, at a standard cell near a clock
buffer) and 0.401% on VSS against 0.5%. DRC ran 258 rules with no marker, LVS found no short and no open among
68,653 nets, every bench run passes on the synthesized and the final netlist from three random starts and from
all ones, and 12,255 registers of the final netlist are proved equal to the synthesized netlist. Mutants: 28 of
30 caught, 18 of 20 on control. Wire length is 479,790 um with 771,216 vias.

Not judged by this run: antenna rules (the kit has none), flat timing with the top, and current density.
