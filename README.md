# Brioude-FSE

Brioude-FSE is the fractionally spaced, decision-directed QPSK equalizer of one satellite path of the car radio receiver. It takes 12-bit I/Q samples at two samples per symbol (6 Msym/s), runs every 1,024-symbol slot from two SRAM halves in a training, a tracking and a data pass, and delivers two 6-bit LLRs per data symbol. A register ring on its own 20 MHz clock configures it, and the terrestrial demodulator's 128-bit bus passes through it in two register stages. It is one flat hard block, `fse`, in IHP SG13G2 at 140 MHz with eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs.

![placed layout](runs/fse_placed.png)

The specification is "Brioude-FSE block plan" (arithmetic, schedule, floorplan, clocking) and "Brioude-FSE interface specification" (ports, registers, ring frames, resets), both in doc/. "Brioude-FSE design review" holds the review findings and what covers each one, "Brioude-FSE testbench plan" the bench runs, and "Brioude-FSE reference model and bench vectors" the model and its cases. runs/ has the run table and a record of each run that decided something.

## Status

The trial netlist is placed on its designed floorplan. The design is not signed off: it has not been routed, and the figures below are from placement.

Figures come from the runs named, at commit 5898812 unless stated. Timing is from the flow's placed database with ideal clocks, so it is an estimate of the sign-off figure.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock, slow corner, func | 7.14 ns, WNS no worse than -0.36 ns at placement | WNS -0.523 ns, TNS -13.1 ns | place-taps24 | missed |
| cells as placed | about 32,000 | 57,893 standard cells (47,787 at synthesis without ABC buffers) | place-taps24, synth-taps24 | missed, open |
| TAPS | 24 to 36, nearest 32,000 cells | 24 (48,009 cells against 48,668 at 32) | synth-taps24 | set |
| outline | 1.6:1, 50% starting utilization | core 1270.08 x 2033.64 um (1.60:1), 53% placed | place-taps24 | trial; fixed at RTL freeze |
| slot_cycles | goal at most 22,700 | 13,247 | bench `test=workload` | met |
| bench on RTL | every run passes | 11 of 11 runs, BENCH PASS | `make bench` | met |
| coverage | 90% lines and branches | 93.2% lines, 90.6% branches | `signoff --only coverage` | met |
| mutants | 26 of 30, 14 of 20 control | passed | `signoff --only mutants` | met, survivors listed in the testbench plan |
| read spacing proof | TAPS 24, 28, 32, 36 | PASS at all four | `make formal` | met |
| four-state reset | no control output unknown | 472 checks, none unknown | `make reset-sim` | met |
| port budgets, derates, exceptions | as the specification | sdc, constrained, exceptions pass | `signoff --early` on the placed database | met |
| clock trees, routing, GDS, IR drop, DRC, LVS | sign-off | not run yet | | open |
| manufacturability counts | zero | padding count only, on the placed database | | open until routing |

What is closed: the specification, the reference model and its vectors, the whole RTL at full size with all eight SRAMs, the testbench with mutants and coverage in CI, the read spacing proof, the constraints for both modes, and the flow through placement on the designed floorplan with the project's own grid, tracks, pins, padding and scan flops.

What is open: placed timing (-0.523 ns against -0.36 ns), the cell count (about 50% over the plan at every allowed tap count), and everything from the clock tree on. The locked limits file gives 64,000 as the planned cell count where the requirements give about 32,000; the size check is therefore held to 1.5 times 64,000, and we track the requirement's figure ourselves.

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
| `bash .ci/run` | the CI run; its last line is `ci: N passed, N failed` |

build/ may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.
