# Brioude-FSE

Brioude-FSE is the fractionally spaced, decision-directed QPSK equalizer of one satellite path of the car radio receiver. It takes 12-bit I/Q samples at two samples per symbol (6 Msym/s), runs every 1,024-symbol slot from two SRAM halves in a training, a tracking and a data pass, and delivers two 6-bit LLRs per data symbol. A register ring on its own 20 MHz clock configures it, and the terrestrial demodulator's 128-bit bus passes through it in two register stages. It is one flat hard block, `fse`, in IHP SG13G2 at 140 MHz with eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs, and the receiver carries two instances of it.

![final layout](runs/fse_final.png)

The specification is "Brioude-FSE block plan" (arithmetic, schedule, floorplan, clocking) and "Brioude-FSE interface specification" (ports, registers, ring frames, resets), both in doc/. "Brioude-FSE integration notes" tells the chip integrator how to place, power, clock and time the block. "Brioude-FSE design review" holds the review findings and what covers each one, "Brioude-FSE testbench plan" the bench runs, and "Brioude-FSE reference model and bench vectors" the model and its cases. runs/ has the run table and a record of each run that decided something.

## Status

The block is not signed off. The flow now runs from RTL to GDS with the closure changes of issue 9 (runs/closure.rst): a one-hot read select in the slot buffer (design review C13), a clock tree built with Metal4 wires and balanced after the builder, long wires buffered at placement, the SRAM outlines blocked on Metal4 before global routing, and an ECO stage on the routed database. Run closure0 is run closure's detailed route (flow of commit 02e4ca6, diodes at detailed routing as in 660db9d) finished without the ECO stage and taken through a complete sign-off with `--record`. Its DRC, LVS, antenna, grid, IR-drop, power, equivalence and gate-level checks pass, and setup, hold, slew, capacitance, the clock pins' slew and two router shorts miss. The RTL was frozen at a735f81; the one RTL change since is C13.

| target | specification | measured | run | commit | state |
| --- | --- | --- | --- | --- | --- |
| core clock, setup, func, slow corner | 7.14 ns | -2.305 ns, select register to the slot buffer's capture register, 206 of 10,394 endpoints, TNS -66.6 ns | closure0 | 02e4ca6 | open |
| hold, both modes, every corner | met | -0.109 ns on scan data pins at the fast corner, 82 endpoints in func | closure0 | 02e4ca6 | open |
| slew, capacitance, fanout | Liberty and SDC limits | 92 pins over slew, 13 over capacitance, 2 over fanout at the slow corner | closure0 | 02e4ca6 | open |
| clock pin slew | at most 150 ps (typical corner) | 362 ps at 6 of 4,945 clock pins (the slot buffer's select registers) | closure0 | 02e4ca6 | open |
| clock tree, slow corner | skew about 0.25 ns or less | clk insertion 2.765 to 3.254 ns, skew 0.489 ns (noeco: 0.717 ns); ring_clk skew 0.198 ns | closure0, `make clock-figures` | 02e4ca6 | open |
| clock trunks below Metal4 outside pin access | 0 | 3,182 shapes (noeco: 2,203) | closure0, `make count-rules` | 02e4ca6 | open |
| wires on reserved tracks | 0 | 2 (the two router shorts over the SRAMs) | closure0, `make count-rules` | 02e4ca6 | open |
| abutting padded cells | 0 | 0 | closure0, `make count-rules` | 02e4ca6 | met |
| routing | clean | 2 shorts of Metal5 via pads on reserved-track blockages over the SRAMs | closure0 | 02e4ca6 | open |
| DRC, LVS, antennas | clean | clean | closure0 | 02e4ca6 | met |
| static IR drop | at most 3% per rail | pass | closure0 | 02e4ca6 | met |
| outline | 1.6:1, 50% starting utilization | die 1286.40 x 2048.76 um (2.636 mm2), fixed at the freeze; 57.7% used | closure0 | 02e4ca6 | met |
| cells | about 32,000 estimated | planned size 46,676 at synthesis (46,868 at the freeze), 60,794 as placed and routed; per unit in the block plan, section Planned size | closure0 | 02e4ca6 | planned size |
| TAPS | 24 to 36, nearest the planned size | 24 | synth-taps24 | 57f0a24 | set |
| bench on RTL and netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | closure0 | 02e4ca6 | met |
| coverage, mutants | 90% lines and branches; mutants killed | pass | closure0 | 02e4ca6 | met |
| equivalence, structure, crossings | pass | pass | closure0 | 02e4ca6 | met |
| read spacing proof | TAPS 24, 28, 32, 36 | pass at all four, and the faulty sequencer fails | `make formal` in CI | 660db9d | met |
| four-state reset | no control output unknown | 472 checks, none unknown; the damaged copy is refused | `make reset-sim` | c02f51c | met |
| scan | eight chains, none across a domain | all eight shift on the closure0 netlist; the netlist with two links swapped is refused | closure0, `make scan-sim` | 02e4ca6 | met |
| pass-through latency | exactly two cycles | two cycles on RTL and both netlists (bench run `test=passthrough`) | closure0 | 02e4ca6 | met |
| integration trial | two instances from the views alone | 12 of 12 checks pass; each of 7 damaged views refused | closure0, `make integration-trial` | c02f51c | met |
| CI | under 20 minutes | 7 passed, 0 failed, 739 s | `bash .ci/run` | 660db9d | met |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, clocks and record fail, slack and electrical open; the run wrote runs/signoff.csv, the record row was then removed and routing and clocks have pending rows | closure0 | 02e4ca6 | open |

What is closed: the specification, the reference model and its vectors, the RTL, the testbench with coverage and mutants in CI, the read spacing proof, the four-state reset simulation, the constraints of both modes, the flow from RTL to GDS and hand-off views, and the integration trial.

What is open: setup and hold, slew and capacitance, the clock tree's skew and its pins' slew, the clock trunk count, the two router shorts over the SRAMs, and design review C14 (the pin groups that abutment covers). runs/closure.rst gives the cause of each, as far as it is known, and what was tried. The ECO stage repaired the closure database on extracted parasitics to an estimated setup of -0.503 ns and hold of +0.080 ns, but its new route did not converge within this session, so no signed figure exists for it (runs/closure.rst). The worst-path excerpt of closure0 is runs/closure0_paths.txt. Release 1.0 has not been made.

## Hand-off views

`make flow-views` rebuilds the flow to its final database, if needed, and writes every view into `build/flow/views/VARIANT/` (variant `base` by default). `make flow-views-only` writes them again from an existing final database, and `make count-rules` adds the rule report. None is committed.

| view | file | how it is made |
| --- | --- | --- |
| GDS | `fse.gds` | the flow's final layout, with the kit's standard-cell and SRAM GDS merged in by KLayout |
| abstract LEF | `fse.lef` | written from the final database with every used layer obstructed, then opened along each reserved Metal4 and Metal5 track by the kit's spacing table; Metal1 to Metal4 stay closed over the SRAM column (flow/abstract.tcl) |
| Liberty, slow corner | `fse_slow.lib` | write_timing_model with only the slow corner loaded, from the extracted parasitics and the functional SDC without set_driving_cell (flow/views.tcl) |
| Liberty, fast corner | `fse_fast.lib` | the same in a session of its own with only the fast corner loaded |
| netlist | `fse.v` | the final netlist |
| SPEF | `fse.spef` | the flow's extraction of the final database, one for both corners |
| SDC | `fse_func.sdc`, `fse_shift.sdc` | written by OpenSTA from the mode SDCs on the final database, with the port budgets as figures (flow/view_sdc.tcl) |
| pin order | `fse_pins.csv` | every pin shape with side, layer, position and order along its edge, from the database (flow/pin_order.tcl) |
| rule report | `fse_rules.txt` | the three manufacturability counts, the padding rule, the reserved-track pitch and offsets, the trunk layers and the run (scripts/count_rules.tcl, `make count-rules`) |
| checksums | `fse.sha256` | of the views, read by the integration trial |

`make integration-trial` places two instances from the abstract, the Liberty models and the pin order alone, as described in "Brioude-FSE integration notes", and `make integration-trial-bad` shows that each of its checks refuses a damaged view.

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
| `make integration-trial integration-trial-bad` | two instances placed, powered, routed over and timed from the hand-off views alone, and each check's bad input |
| `make unit-breakdown` | synthesis with the hierarchy kept, cells and area by unit against the flat synthesis |
| `make flow-eco` | the ECO stage on the routed database (part of `make flow-route`) |
| `make signoff-paths FSE_SIGNOFF_OUT=DIR` | the ten worst setup and hold endpoints of each mode and corner of a sign-off run, and the long stages of its worst path |
| `make signoff` | rebuild from nothing to GDS and views, `signoff run` in full and the project's own scripts |
| `bash .ci/run` | the CI run; its last line is `ci: N passed, N failed` |

build/ may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.
