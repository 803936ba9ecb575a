# Brioude-FSE

Brioude-FSE is the fractionally spaced, decision-directed QPSK equalizer of one satellite path of the car radio receiver. It takes 12-bit I/Q samples at two samples per symbol (6 Msym/s), runs every 1,024-symbol slot from two SRAM halves in a training, a tracking and a data pass, and delivers two 6-bit LLRs per data symbol. A register ring on its own 20 MHz clock configures it, and the terrestrial demodulator's 128-bit bus passes through it in two register stages. It is one flat hard block, `fse`, in IHP SG13G2 at 140 MHz with eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs.

![final layout](runs/fse_final.png)

The specification is "Brioude-FSE block plan" (arithmetic, schedule, floorplan, clocking) and "Brioude-FSE interface specification" (ports, registers, ring frames, resets), both in doc/. "Brioude-FSE design review" holds the review findings and what covers each one, "Brioude-FSE testbench plan" the bench runs, and "Brioude-FSE reference model and bench vectors" the model and its cases. runs/ has the run table and a record of each run that decided something.

## Status

The design has been taken to GDS and through one complete sign-off run in both modes (run full, variant noeco: the flow of commit 39b6cb6 through detailed routing, then fill and finishing). The GDS passes the kit's DRC deck and LVS, the routing, antenna, grid, IR-drop, power, equivalence, RTL and gate-level checks pass, and the design is not signed off: setup, hold, slew and capacitance miss, as below. The RTL is frozen as of commit a735f81: from here on an RTL change needs a reason from a report, a review finding or a failing test. At 50% starting utilization and 1.6:1, the frozen netlist (46,868 cells, 715,891 um2 of cells with flops at scan size, 566,799 um2 of SRAMs) gives a core of 1266.24 x 2026.08 um and a die of 1286.40 x 2048.76 um, 2.636 mm2 (derivation in "Brioude-FSE block plan", section RTL freeze). Figures come from the runs named in runs/runs.csv and runs/full.rst.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock, slow corner, func | 7.14 ns, setup and hold at every corner | setup -1.576 ns (SRAM data into the slot buffer's capture register), 220 of 10,384 endpoints; hold -0.152 ns on scan data pins, both modes, every corner | noeco-timing (commit 4d7c80b) | missed, open |
| slew and capacitance | Liberty and SDC limits | 83 pins over slew (SRAM A_DIN 1.494 ns against 0.595 ns), 39 over capacitance | noeco | missed, open |
| cells | about 32,000 | 46,868 at synthesis without ABC buffers, 60,766 in the final layout | full | missed, open |
| TAPS | 24 to 36, nearest 32,000 cells | 24 (48,009 cells against 48,668 at 32) | synth-taps24 | set |
| outline | 1.6:1, 50% starting utilization | core 1266.24 x 2026.08 um, die 1286.40 x 2048.76 um (2.636 mm2); 57.0% used in the final layout | full | fixed at RTL freeze |
| slot_cycles | goal at most 22,700 | 13,247 | noeco | met |
| bench on RTL and netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | noeco | met |
| coverage | 90% lines and branches | 99.5% lines, 97.9% branches | `make signoff-function` in CI | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (default draw) | noeco | met |
| equivalence, RTL match, structure, crossings | pass | pass | noeco | met |
| DRC, LVS, routing, antenna | clean | clean (sign-off's router check finds none of the 29 markers that the router left, which lie against macro pins and reserved-track blockages) | noeco | met |
| static IR drop | at most 3% | pass | noeco | met |
| power on the bench workload | reported | 53.0 mW | noeco | reported |
| read spacing proof | TAPS 24, 28, 32, 36 | PASS at all four, and the faulty sequencer fails | `make formal` | met |
| four-state reset | no control output unknown after reset | 472 checks, none unknown | `make reset-sim` | met |
| scan | eight chains, seven on clk, one on ring_clk | 7 x 641-642 and 1 x 449 flops, all eight shift clean on the final netlist | `make scan-sim` on noeco | met |
| pass-through latency | exactly two cycles | every word two cycles, asserted by the bench run `test=passthrough` on RTL and both netlists | noeco (bench, gatesim) | met |
| padded cells abutting, wires on reserved tracks | 0 | 0 and 0 | `make count-rules` on noeco | met |
| clock trunks below Metal4 outside pin access | 0 | 2,203 shapes, Metal2 and Metal3 runs of 2 to 4 um where trunks leave their pins | `make count-rules` on noeco | missed, open |
| clock tree | leaves of 8, trunks on Metal4 and Metal5 at double width | 557 trunk and 945 leaf nets; clk insertion 2.459 to 3.176 ns, skew 0.717 ns; ring_clk 1.141 to 1.201 ns, skew 0.060 ns (slow corner) | `make clock-figures` on noeco | built; clocks check passes |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: macros, slack, electrical, record | noeco | open |

What is closed: the specification, the reference model and its vectors, the RTL (frozen), the testbench with coverage and mutants in CI, the read spacing proof, the four-state reset simulation, the constraints for both modes, and the flow from RTL to GDS and hand-off views (`make flow-views`: GDS, abstract LEF with the reserved tracks open, Liberty at the slow and fast corners each written with one corner loaded, netlist, SPEF, SDC and pin order), with the project's own floorplan, grid, tracks, pins, padding, scan stitching, clock-gate enable repair and an ECO stage on the routed database (flow/eco.tcl).

What is open: setup and hold, slew and capacitance, the clock trunk count, the cell count, and the sign-off record row. The ECO stage (extracted parasitics, design, setup and hold repair, SRAM outlines blocked on Metal4, new routes) addresses the first four; its result is in runs/full.rst where it has been run. A synthesis without the generic ABC pass gave -0.259 ns after the tree against -0.619 ns but did not route (runs/full.rst). The locked limits file gives 64,000 as the planned cell count where the requirements give about 32,000, so the size check is held to 1.5 times 64,000; the requirements' figure is tracked in signoff/pending. The design is not signed off.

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
