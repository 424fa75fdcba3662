# Wetterhorn-WPQ

Wetterhorn-WPQ is the write-pending queue of a persistent-memory DIMM controller. It takes 64-byte line
writes and reads from the link layer on a 256-bit valid/ready channel, keeps written lines in eight
256x128 SRAMs, answers a read that hits a queued write from the queue, and drains the lines to four media
channels through SEC-DED, two-clock FIFOs and a 1:2 gearbox to each PHY. A media write that fails is
reissued to a spare line, and later writes of the line wait until the remap commits. It is built in ASAP7
at 1.05 GHz as a top level (`wpq_top`) over four copies of a hardened channel partition (`wpq_channel`).
The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Routed top level](doc/images/wpq_top.png)

*The routed top (run T28): four partitions in a row on the south edge with their PHY pins facing south, the
two western ones mirrored, and the eight line-store SRAMs in pairs above them under the host ports. The
routed partition is in [doc/images/wpq_channel.png](doc/images/wpq_channel.png) (run C14). Both are generated
by `make pictures`.*

**Status.** The partition `wpq_channel` is signed off: the whole sign-off command gives
SIGNOFF PASS on its routed layout (run S3, layout C14, RTL frozen at 2429e49). The top `wpq_top` is not signed
off. Its whole sign-off run (S8, layout T28) passes 28 checks, among them slack in both modes at every corner,
electrical, LVS, equivalence, gate-level simulation, power and levels, and fails three: static IR drop (5.88%
against 2%), DRC (182 markers of one rule on the register-file landings inside the partitions, which the
sign-off command reads as empty at the top; a `tool:` row, with an own check standing in) and record (no
recorded run of the top yet). Each open item is listed in [signoff/pending](signoff/pending) with its figure.
The figures below come from commit 8761e37 and the runs named.

## Targets and measured results

The SS corner is 0.63 V and 100 C with 5% OCV; hold is also met at FF. Figures resting on the SRAM and
register-file views, which are typical only, are estimates. The partition's figures come from sign-off run
S3 on layout C14, the top's from sign-off run S8 on layout T28 (flow of commit 8761e37) and from the
project's own checks on the same layout. [runs/](runs/README.rst) has a record of each run.

| Target | Limit | wpq_channel (S3, C14) | wpq_top (S8, T28) |
|---|---|---|---|
| Clock | 1.05 GHz (952 ps) | setup slack +60.2 ps, all modes and corners | +49.4 ps, all modes and corners |
| Hold, both modes, SS and FF | 0 ps | +9.0 ps | +18.5 ps |
| Flat timing, top with the four partitions (own check) | 0 ps | | setup +42.3 ps, hold +9.8 ps func, +0.8 ps shift |
| Line write rate | at most 3.0 core cycles a line | 3.000 (bench, every seed of 300) | 3.000 |
| Channel drain | at most 4.0 mclk_div2 cycles a line | 4.000 | 4.000 |
| Read-hit latency | at most 11 core cycles | 10 | 10 |
| core_clk insertion, top pin to any sink | 640 ps | 172.7 to 216.9 ps from the partition pin | 472.8 ps |
| mclk / mclk_div2 insertion | 380 / 450 ps | 303.4 / 334.9 ps | |
| Skew within a domain, SRAM and FIFO clock pins included | 60 ps | 44.2 / 6.5 / 47.1 ps (core_clk, mclk, mclk_div2) | 47.4 ps core_clk, 2.7 ps cfg_clk |
| core_clk skew across the hierarchy | 120 ps | | 60.4 ps |
| Hold buffers | under 5% of cell area | 1.63% | 3.42% |
| SLVT cells | at most 25% | 0% | 0% |
| Utilization | 64% / 62% | 61.4% (open) | 60.9% (open) |
| Outline, core | | 122.418 x 146.880 um | 557.280 x 278.640 um |
| Channels between partitions | at most 12 um | | 11.93 um |
| Static IR drop | 0.5% partition, 2.0% top | 0.436% VDD, 0.401% VSS | 5.88% VDD, 5.84% VSS (open) |
| Power on the workload, SS | | 38.4 mW | 211.3 mW, partitions and SRAMs included |
| Routing layers | M1-M6 / M1-M7 | M6 | M7 |
| Instances (estimate) | about 65,000 / 25,000, top planned at 55,000 from its inventory | 70,302, taps included | 59,548, taps included (276,500 cells over both levels by sign-off) |
| Router violations, overflow | 0 | 0, 0 | 0, 0 |
| DRC, LVS | sign-off deck | pass, pass | 182 M4.W.3 markers (tool row), pass |
| Scan | 36 chains, each in one domain | 8 chains, 1,403 to 1,545 flops | 4 chains, up to 4,550 flops; all 36 shift clean |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.6% | 99.8% / 99.6% |

MATCH_ENTRIES is 79, the value that placed a partition nearest 65,000 instances (64,905, run C6); the RTL
grew afterwards by the FIFO command queues. The top's instance count includes its tap cells.

## Closed and open

Closed: the specification, interface and design review; two protocol models in Murphi (`make model`);
RTL of both levels, frozen at 2429e49; the self-checking testbench with twelve runs, coverage and
mutants; constraints for both modes; the flow of both levels from RTL to GDS with scan, clock trees, hold
repair, routing, fill and partition views per corner; the partition's sign-off (SIGNOFF PASS); the top's
clock window with the SRAM pins, its flat timing with the partitions, its end gaps and its scan-enable and
clock-select slew; equivalence of both levels in CI; the hand-off views of the top; the project's own checks
(floorplan and scan targets, flow gate, scan shift through all 36 chains, four-state reset, SLVT and
hold-buffer share, insertion delay and skew, flat timing, register-file landings), each seen to fail on a bad
input.

Open, each with its figure in [signoff/pending](signoff/pending):

- the top's static IR drop, 5.88% against 2% at the partitions' supply nodes and 4.4% in the PHY port strip
  (run S8); the grid has not yet been reworked;
- DRC at the top: 182 M4.W.3 markers on the partition's supply-via landings on its register files, which the
  sign-off command reads as empty inside a hardened block (a `tool:` row); the own check
  `make macro-landings-wpq_channel` shows every landing within a register-file supply pin;
- the first recorded sign-off run of the top (`signoff run --record`), left until IR and DRC are closed;
- utilization: 61.4% in the partition against 64% and 60.9% at the top against 62%; a smaller top core
  (61.4%) missed setup by 68 ps at global routing;
- the top's feed of core_clk to the partition pins, 240.6 to 255.9 ps against the plan's 230 ps, while the
  partition's tree is 83 ps under its 300 ps target;
- margins that routing can move: flat shift hold at FF is +0.8 ps inside the partitions, the partition's
  IR drop has 0.4 mV in hand, and the SRAM clock pins lead the registers by 27 to 31 ps against the planned
  30 to 50 ps.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the function checks of both levels (lock, design, bench, coverage, mutants), the flow of both levels
through detailed routing, fill and extraction with a gate on slack, unconstrained endpoints, unmatched
constraints, macros, supplies, unrouted nets and router violations, the early constraint checks on both
placed layouts, the floorplan and scan check, and the equivalence checks of both levels (synthesized netlist
against RTL, routed netlist against synthesized netlist), with the self-tests of the gate, the floorplan
check and the equivalence checks. A clean clone takes about 40 minutes on 8 cores. Other targets:

| Target | Result |
|---|---|
| `make` | both levels from RTL to GDS and the partition's views |
| `make signoff` | the sign-off command at each level, partition first, then the own checks |
| `make own-checks` | scan shift, four-state reset, SLVT and hold-buffer share, insertion delay and skew, register-file landings, flat timing |
| `make own-selftests` | each own check on a bad input, where it must fail |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make pictures` | the layout pictures in `doc/images` |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
| `make bench-verilator`, `make bench-four-state` | the bench's runs in either simulator |

Tools needed: the machine's `signoff` command, which is the project's sign-off; the synthesis,
place-and-route, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst); OpenROAD and KLayout for pictures, checks and GDS; Verilator;
Python 3; GNU make; and rumur for `make model`. Build results go to `build/`, which is never committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, sizes in `wpq_pkg.sv` |
| `tb/`, `model/` | testbench, reference model, macro simulation models, protocol models |
| `constraints/` | SDC per level and mode (func, shift) |
| `flow/` | layout scripts per level and stage |
| `tools/` | everything that names the tools, with their versions |
| `scripts/`, `tests/` | own checks and their bad-input cases |
| `signoff/` | sign-off configuration of both levels, locked limits, the top's feed points, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
