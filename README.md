# Brioude-FSE

Brioude-FSE is the fractionally spaced, decision-directed QPSK equalizer of one satellite path of the car radio receiver. It takes 12-bit I/Q samples at two samples per symbol (6 Msym/s), runs every 1,024-symbol slot from two SRAM halves in a training, a tracking and a data pass, and delivers two 6-bit LLRs per data symbol. A register ring on its own 20 MHz clock configures it, and the terrestrial demodulator's 128-bit bus passes through it in two register stages. It is one flat hard block, `fse`, in IHP SG13G2 at 140 MHz with eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs.

![placed layout](runs/fse_placed.png)

The specification is "Brioude-FSE block plan" (arithmetic, schedule, floorplan, clocking) and "Brioude-FSE interface specification" (ports, registers, ring frames, resets), both in doc/. "Brioude-FSE design review" holds the review findings and what covers each one, "Brioude-FSE testbench plan" the bench runs, and "Brioude-FSE reference model and bench vectors" the model and its cases. runs/ has the run table and a record of each run that decided something.

## Status

The netlist is placed on its designed floorplan with scan chains stitched, its clock trees are built, and global routing converges with no overflow. The design is not signed off: detailed routing, the GDS, the hand-off views and the full sign-off run are still to come, and the figures below are from placement, the clock tree and global routing.

Figures come from the runs named in runs/runs.csv. The current floorplan's runs are anchors2 (commit c0c47fb) and grt-anchors2 (commit 383eb01). Timing is the flow's own estimate, without extracted parasitics, and is not a sign-off figure.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock, slow corner, func | 7.14 ns | after the clock tree WNS -0.619 ns, TNS -23.0 ns; hold +0.050 ns | anchors2 | missed, open |
| cells as placed | about 32,000 | 56,124 standard cells placed, 46,876 at synthesis without ABC buffers | place-grt-fix | missed, open |
| TAPS | 24 to 36, nearest 32,000 cells | 24 (48,009 cells against 48,668 at 32) | synth-taps24 | set |
| outline | 1.6:1, 50% starting utilization | core 1266.24 x 2026.08 um (1.60:1), 57% at global route | grt-anchors2 | trial; fixed at RTL freeze |
| slot_cycles | goal at most 22,700 | 13,247 | bench `test=workload` | met |
| bench on RTL | every run passes | 12 of 12 runs, BENCH PASS | `make signoff-function` | met |
| coverage | 90% lines and branches | 99.5% lines, 97.9% branches | `make signoff-function` | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (default draw) | `make signoff-function` | met; survivors of other draws answered in the testbench plan |
| read spacing proof | TAPS 24, 28, 32, 36 | PASS at all four, and the faulty sequencer fails | `make formal` | met |
| four-state reset | no control output unknown after reset | 472 checks, none unknown | `make reset-sim` | met |
| scan | eight chains, seven on clk, one on ring_clk | 7 x 641-642 and 1 x 449 flops, all eight shift clean | `make scan-sim` in CI (ci variant) | met on the placed netlist |
| port budgets, derates, exceptions | as the specification | sdc, constrained, exceptions pass | `signoff --early` in CI | met |
| padded cells abutting | 0 | 0 | `make count-rules` on place-grt-fix | met at placement |
| clock trunks below Metal4, wires on reserved tracks | 0 | not judged without wires | | open until routing |
| clock tree | leaves of 8, trunks on Metal4 and Metal5 at double width | built, 557 trunk and 945 leaf nets; clock gate enables repaired by flow/gate_enables.tcl | anchors2 | built |
| global route | no overflow | overflow 0 (7,034 before the clock buffers left the channels) | grt-anchors2 | met |
| detailed route, GDS, IR drop, DRC, LVS, sign-off | SIGNOFF PASS | not run | | open |

What is closed: the specification, the reference model and its vectors, the whole RTL at full size with all eight SRAMs, the testbench with coverage and mutants in CI, the read spacing proof, the four-state reset simulation, the constraints for both modes, and the flow through placement, clock tree and global routing on the designed floorplan, with the project's own grid, tracks, pins, padding, scan stitching, shift simulation and clock-gate enable repair. The floorplan changes that made global routing converge (140 um channels under soft blockages, the column flush with the north core edge, SRAM interface cells anchored at the channel mouths, one buffer per channel on shared nets, clock buffers out of the channels) are in "Brioude-FSE design review" items C8 to C10 and runs/route-channels.rst.

What is open: setup after the clock tree (-0.619 ns, in the even LMS lane's multiplier and the filter sum into the phase tracker); the cell count, 46% over the planned 32,000 at synthesis and 75% over as placed, at every allowed tap count; and everything after global routing (detailed routing, antenna check on wires, GDS, views at the final database, the routed counts, the full sign-off run in both modes, RTL freeze). The locked limits file gives 64,000 as the planned cell count where the requirements give about 32,000, so the size check is held to 1.5 times 64,000; the requirements' figure is tracked in signoff/pending. The design is not signed off.

## Tools

The project needs the machine's sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, Verilator 5, Icarus Verilog, SymbiYosys, OpenROAD, KLayout and Python 3.

## Use

| command | what it does |
| --- | --- |
| `make vectors` | regenerates the reference model's bench vectors in tests/cases/ and the RTL sine table |
| `make model-test` | the model's quality checks, each also run once on a bad input |
| `make lint` | Verilator lint of the RTL |
| `make formal` | proof of the SRAM read spacing rule at TAPS 24, 28, 32 and 36, and its bad input |
| `make reset-sim reset-sim-bad` | four-state reset simulation in Icarus, and its bad input |
| `make bench` | `signoff run signoff/fse.toml --only lock,design,bench` |
| `make signoff-function` | lock, design, bench and mutants |
| `make flow-place` | synthesis, floorplan, power grid and placement in build/flow/ |
| `make flow-ci` | the flow through placement with the CI checks, the placed-design check and `signoff --early` |
| `make scan-sim scan-sim-bad` | scan shift simulation of every chain on the placed netlist, and its bad input |
| `make count-rules count-rules-bad clock-figures` | manufacturability counts and clock figures on a database |
| `make signoff` | rebuild from nothing to GDS and views, `signoff run` in full and the project's own scripts |
| `bash .ci/run` | the CI run; its last line is `ci: N passed, N failed` |

build/ may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.
