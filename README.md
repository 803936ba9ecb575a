# Brioude-FSE

Brioude-FSE is the fractionally spaced, decision-directed QPSK equalizer of one satellite path of the car radio receiver. It takes 12-bit I/Q samples at two samples per symbol (6 Msym/s), runs every 1,024-symbol slot from two SRAM halves in a training, a tracking and a data pass, and delivers two 6-bit LLRs per data symbol. A register ring on its own 20 MHz clock configures it, and the terrestrial demodulator's 128-bit bus passes through it in two register stages. It is one flat hard block, `fse`, in IHP SG13G2 at 140 MHz with eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs, and the receiver carries two instances of it.

![release layout](runs/fse_final.png)

The specification is "Brioude-FSE block plan" (arithmetic, schedule, floorplan, clocking) and "Brioude-FSE interface specification" (ports, registers, ring frames, resets), both in doc/. "Brioude-FSE integration notes" tells the chip integrator how to place, power, clock and time the block, and "Brioude-FSE release notes" what release 1.0 holds. "Brioude-FSE design review" holds the review findings and what covers each one, "Brioude-FSE testbench plan" the bench runs, and "Brioude-FSE reference model and bench vectors" the model and its cases. runs/ has the run table and a record of each run that decided something.

## Status

The block is not signed off. Release 1.0 is commit 640ae8b, whose `make signoff` from a clean checkout is run release3 (runs/release.rst): the flow from RTL through detailed route, then fill and the final database without the ECO stage, which runs only with FSE_ECO=1 since its route does not yet end. Its DRC, LVS, antenna, grid, IR-drop, power, equivalence and gate-level checks pass; setup, hold, slew, capacitance, the slew at two clock pins and two router shorts miss, and so do the clock trunk count and the reserved-track count of our own script. The RTL was frozen at a735f81; the one RTL change since is design review C13, and C15 moved the select registers in placement only.

Figures of run release3 come from its own sign-off run and the project's scripts. The record and the release verdict were made with `signoff run --record` and `--release` (runs/signoff.csv and runs/release.rst).

| target | specification | measured | run | commit | state |
| --- | --- | --- | --- | --- | --- |
| core clock, setup, func, slow corner | 7.14 ns | -1.841 ns, u_sequencer.advance to the slot buffer's queue, 196 of 10,394 endpoints, TNS -101.4 ns (closure0: -2.305 ns from the select registers) | release3 | 640ae8b | open |
| hold, both modes, every corner | met | -0.129 ns at the fast corner, sample writer and sequencer to SRAM addresses, 60 endpoints in func; -0.080 ns on scan data pins in shift | release3 | 640ae8b | open |
| slew, capacitance | Liberty and SDC limits | 89 pins over slew and 12 over capacitance at the slow corner | release3 | 640ae8b | open |
| clock pin slew | at most 150 ps (typical corner) | 412.8 ps at 2 of 4,945 clock pins (select2[3] of the slot buffer) | release3 | 640ae8b | open |
| clock tree, slow corner | skew about 0.25 ns or less | clk registers 2.902 to 3.359 ns, skew 0.457 ns; SRAMs skew 0.159 ns; ring_clk skew 0.230 ns | release3, `make clock-figures` | 640ae8b | open |
| clock trunks below Metal4 outside pin access | 0 | 3,239 shapes | release3, `make count-rules` | 640ae8b | open |
| wires on reserved tracks | 0 | 2 (the two router shorts over the SRAMs) | release3, `make count-rules` | 640ae8b | open |
| abutting padded cells | 0 | 0 | release3, `make count-rules` | 640ae8b | met |
| routing | clean | 2 shorts of Metal5 on reserved-track blockages over the SRAMs | release3 | 640ae8b | open |
| DRC, LVS, antennas | clean | clean | release3 | 640ae8b | met |
| static IR drop | at most 3% per rail | 0.145% (1.74 mV) | release3 | 640ae8b | met |
| power on the bench workload | reported | 56.2 mW | release3 | 640ae8b | reported |
| outline | 1.6:1, 50% starting utilization | die 1286.40 x 2048.76 um (2.636 mm2), fixed at the freeze; 57.5% used | release3 | 640ae8b | met |
| cells | about 32,000 estimated | planned size 46,676 at synthesis (46,868 at the freeze), 60,330 as placed and routed; per unit in the block plan, section Planned size | release3 | 640ae8b | planned size |
| TAPS | 24 to 36, nearest the planned size | 24 | synth-taps24 | 57f0a24 | set |
| bench on RTL and netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | release3 | 640ae8b | met |
| coverage, mutants | 90% lines and branches; mutants killed | 99.5% lines, 97.9% branches, mutants 100% | release3 | 640ae8b | met |
| equivalence, structure, crossings | pass | pass | release3 | 640ae8b | met |
| read spacing proof | TAPS 24, 28, 32, 36 | pass at all four, and the faulty sequencer fails | `make formal` in CI | 660db9d | met |
| four-state reset | no control output unknown | 472 checks, none unknown; the damaged copy is refused | release3, `make reset-sim` | 640ae8b | met |
| scan | eight chains, none across a domain | all eight shift on the release netlist; the netlist with two links swapped is refused | release3, `make scan-sim` | 640ae8b | met |
| pass-through latency | exactly two cycles | two cycles on RTL and both netlists (bench run `test=passthrough`) | release3 | 640ae8b | met |
| integration trial | two instances from the views alone | 12 of 12 checks pass; each of 7 damaged views refused | release3, `make integration-trial` | 640ae8b | met |
| CI | under 20 minutes | 7 passed, 0 failed, 635 s on a clean clone | `bash .ci/run` | 0f931ab | met |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL under the release bars (`--release`): 26 passed, routing, slack, clocks and electrical fail; with `--record` SIGNOFF OPEN, every failing item on its pending row; the record is runs/signoff.csv | release3 | 640ae8b | open |

What is closed: the specification, the reference model and its vectors, the RTL, the testbench with coverage and mutants in CI, the read spacing proof, the four-state reset simulation, the constraints of both modes, the flow from RTL to GDS and hand-off views, the integration trial, and release 1.0 with its open items.

What is open: setup and hold, slew and capacitance, the clock tree's skew and two clock pins' slew, the clock trunk count, the two router shorts over the SRAMs, the ECO stage's route, and design review C14 (the pin groups that abutment covers). runs/closure.rst gives the cause of each, as far as it is known, and what was tried. On the release run's routed database the ECO stage repaired setup to an estimated -0.055 ns and hold to +0.080 ns and routed every net again to 16 violations, then stopped in its first antenna round (runs/release.rst), so no signed figure exists for it.

## Release 1.0

Release 1.0 is commit 640ae8b, built by `make signoff FSE_THREADS=8` from a clean checkout (run release3) and recorded in runs/release.rst, with release notes in "Brioude-FSE release notes". The block is not signed off: `signoff run signoff/fse.toml --release` on the release database said `SIGNOFF FAIL fse (not signed off): 26 passed; failed: routing, slack, clocks, electrical`. The runs before it, which found that the ECO stage does not yet end and made the record on the same database, are in the same record. What 1.0 contains, its figures and its known limitations are in the release notes.

## Hand-off views

`make flow-views` rebuilds the flow to its final database, if needed, and writes every view into `build/flow/views/VARIANT/` (variant `base` by default). `make flow-views-only` writes them again from an existing final database, and `make count-rules` adds the rule report. None is committed.

| view | file | how it is made |
| --- | --- | --- |
| GDS | `fse.gds` | the flow's final layout, with the kit's standard-cell and SRAM GDS merged in by KLayout |
| abstract LEF | `fse.lef` | written from the final database with every used layer obstructed, then opened along each reserved Metal4 and Metal5 track by the kit's spacing table; Metal1 to Metal4 stay closed over the SRAM column (flow/abstract.tcl) |
| Liberty, slow corner | `fse_slow.lib` | write_timing_model with only the slow corner loaded, from `fse_slow.spef` and the functional SDC without set_driving_cell (flow/views.tcl) |
| Liberty, fast corner | `fse_fast.lib` | the same in a session of its own with only the fast corner loaded, from `fse_fast.spef` |
| netlist | `fse.v` | the final netlist |
| SPEF | `fse_typ.spef`, `fse_slow.spef`, `fse_fast.spef` | the flow's extraction of the final database with the platform's rules (typical), and the same with the capacitance 12% higher (slow) and 12% lower (fast), the corner RC of the specification's sign-off for this kit; resistance is nominal in all three (flow/signoff.mk) |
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
| `make flow-eco FSE_ECO=1` | the ECO stage on the routed database (part of `make flow-route` with FSE_ECO=1; off by default, since its route does not yet end) |
| `make signoff-paths FSE_SIGNOFF_OUT=DIR` | the ten worst setup and hold endpoints of each mode and corner of a sign-off run, and the long stages of its worst path |
| `make signoff` | rebuild from nothing to GDS and views, `signoff run` in full and the project's own scripts |
| `make signoff-resume` | the same from the stages already built, rerunning only what changed |
| `make stage-times` | the time of each stage of a flow variant, from its logs |
| `bash .ci/run` | the CI run; its last line is `ci: N passed, N failed` |

build/ may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.
