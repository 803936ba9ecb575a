# Brioude-FSE

Brioude-FSE is the fractionally spaced, decision-directed QPSK equalizer of one satellite path of the car radio receiver. It takes 12-bit I/Q samples at two samples per symbol (6 Msym/s), runs every 1,024-symbol slot from two SRAM halves in a training, a tracking and a data pass, and delivers two 6-bit LLRs per data symbol. A register ring on its own 20 MHz clock configures it, and the terrestrial demodulator's 128-bit bus passes through it in two register stages. It is one flat hard block, `fse`, in IHP SG13G2 at 140 MHz with eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs, and the receiver carries two instances of it.

![release layout](runs/fse_final.png)

The specification is "Brioude-FSE block plan" (arithmetic, schedule, floorplan, clocking) and "Brioude-FSE interface specification" (ports, registers, ring frames, resets), both in doc/. "Brioude-FSE integration notes" tells the chip integrator how to place, power, clock and time the block, and "Brioude-FSE release notes" what release 1.0 holds. "Brioude-FSE design review" holds the review findings and what covers each one, "Brioude-FSE testbench plan" the bench runs, and "Brioude-FSE reference model and bench vectors" the model and its cases. runs/ has the run table and a record of each run that decided something.

## Status

The block is not signed off. The latest complete run is r6 (runs/closure.rst): a clean clone of commit 65ac515 run by `make signoff FSE_THREADS=8` through the detailed route, then pulled to d6231dc, whose changes touch only the ECO stage and the views, for the ECO stage, fill, the final database, the views, the sign-off run and the project's scripts. Its DRC, LVS, antenna, routing, clock, grid, IR-drop, power, equivalence and gate-level checks pass; setup, hold, slew and capacitance miss, and so does the clock trunk count of our own script. Release 1.0 (commit 640ae8b, run release3, runs/release.rst) is the last release; the figures below are r6's unless a row names release3. The RTL was frozen at a735f81; the one RTL change since is design review C13.

Figures of run r6 come from its own sign-off run (`signoff run signoff/fse.toml`) and the project's scripts on its final database; `signoff run signoff/fse.toml --record` on the same database wrote runs/signoff.csv.

| target | specification | measured | run | commit | state |
| --- | --- | --- | --- | --- | --- |
| core clock, setup, func, slow corner | 7.14 ns | -1.507 ns, select2[4] to capture[40] in the slot buffer, 199 of 10,394 endpoints, TNS -52.1 ns (release3: -1.841 ns, TNS -101.4 ns) | r6 | d6231dc | open |
| hold, both modes, every corner | met | -0.201 ns at the fast corner and -0.099 ns at the typical corner, sample writer to SRAM 6 A_ADDR[0], 8 endpoints in func; shift mode met (+0.025 ns at the fast corner) | r6 | d6231dc | open |
| slew, capacitance | Liberty and SDC limits | 59 pins over slew and 16 over capacitance at the slow corner | r6 | d6231dc | open |
| clock pin slew | at most 150 ps (typical corner) | 130.1 ps at worst (release3: 412.8 ps on two select registers) | r6 | d6231dc | met |
| clock tree, slow corner | skew about 0.25 ns or less | clk registers 2.954 to 3.468 ns, skew 0.514 ns; SRAMs skew 0.237 ns; ring_clk skew 0.225 ns | r6, `make clock-figures` | d6231dc | open |
| clock trunks below Metal4 outside pin access | 0 | 3,425 shapes | r6, `make count-rules` | d6231dc | open |
| wires on reserved tracks | 0 | 0 | r6, `make count-rules` | d6231dc | met |
| abutting padded cells | 0 | 0 | r6, `make count-rules` | d6231dc | met |
| routing | clean | clean (0 router violations) | r6 | d6231dc | met |
| DRC, LVS, antennas | clean | clean | r6 | d6231dc | met |
| static IR drop | at most 3% per rail | 0.158% (1.90 mV) | r6 | d6231dc | met |
| power on the bench workload | reported | 56.7 mW | r6 | d6231dc | reported |
| outline | 1.6:1, 50% starting utilization | die 1286.40 x 2048.76 um (2.636 mm2), fixed at the freeze; 57.9% used | r6 | d6231dc | met |
| cells | about 32,000 estimated | planned size 46,662 at synthesis (46,868 at the freeze), 61,020 as placed and routed; per unit in the block plan, section Planned size | r6 | d6231dc | planned size |
| TAPS | 24 to 36, nearest the planned size | 24 | synth-taps24 | 57f0a24 | set |
| bench on RTL and netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | r6 | d6231dc | met |
| coverage, mutants | 90% lines and branches; mutants killed | 99.5% lines, 97.9% branches, mutants 100% | r6 | d6231dc | met |
| equivalence, structure, crossings | pass | pass | r6 | d6231dc | met |
| read spacing proof | TAPS 24, 28, 32, 36 | pass at all four, and the faulty sequencer fails | `make formal` in CI | 660db9d | met |
| four-state reset | no control output unknown | 472 checks, none unknown; the damaged copy is refused | r6, `make reset-sim` | d6231dc | met |
| scan | eight chains, none across a domain | all eight shift on the final netlist; the netlist with two links swapped is refused | r6, `make scan-sim` | d6231dc | met |
| pass-through latency | exactly two cycles | two cycles on RTL and both netlists (bench run `test=passthrough`) | r6 | d6231dc | met |
| integration trial | two instances from the views alone | 12 of 12 checks pass; each of 7 damaged views refused | r6, `make integration-trial` | d6231dc | met |
| CI | under 20 minutes | 7 passed, 0 failed, 652 s of steps on a clean clone | `bash .ci/run` | f823b01 | met |
| sign-off | SIGNOFF PASS | `signoff run --record` on r6's database: SIGNOFF OPEN, 27 passed, slack and electrical open on their pending rows (runs/signoff.csv); the plain run before the pending rows and record were brought up to date: SIGNOFF FAIL, 25 passed | r6 | d6231dc | open |

The worst paths of r6's sign-off run are in runs/r6_paths.txt, and its layout, with fill, is runs/fse_r6.png.

What is closed: the specification, the reference model and its vectors, the RTL, the testbench with coverage and mutants in CI, the read spacing proof, the four-state reset simulation, the constraints of both modes, the flow from RTL to GDS with its ECO stage and the hand-off views (with a SPEF for each corner), the integration trial, clock pin slew, the router's shorts and the reserved-track count, and release 1.0 with its open items.

What is open: setup and hold, slew and capacitance, the clock tree's skew, the clock trunk count, and design review C14 (the pin groups that abutment covers). runs/closure.rst gives the cause of each, as far as it is known, and what was tried. Since r6 the flow repairs timing on the global routes, in the session that routed, builds the tree with a leaf for each SRAM clock pin and balances it on a Metal4 and Metal5 wire estimate, and its ECO stage routes only the nets that its edits change. These changes have been run up to the global route only. Run r8 reached setup -0.781 ns and hold -0.001 ns on its global routes after the setup round (r6: -1.553 ns and -0.372 ns before its ECO), with 0.215 ns of clk spread there against 0.809 ns, but -3.602 ns after the hold round, whose legalization routed 1,376 nets again through the crowded strip east of the column; the repair on the global routes is therefore off by default (FSE_GRT_REPAIR=0). No run with these changes has yet been through the detailed route and the sign-off, so the table above still gives r6.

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
| `make flow-eco` | the ECO stage on the routed database (part of `make flow-route`; FSE_ECO=0 skips it, as in release 1.0): repair on extracted parasitics (FSE_ECO_SETUP=0 for hold alone), legalization, an incremental global route of the changed nets against a global route of the design made before the edits, and a detailed route of every net along its guides, with antenna rounds |
| `make signoff-paths FSE_SIGNOFF_OUT=DIR` | the ten worst setup and hold endpoints of each mode and corner of a sign-off run, and the long stages of its worst path |
| `make signoff` | rebuild from nothing to GDS and views, `signoff run` in full and the project's own scripts |
| `make signoff-resume` | the same from the stages already built, rerunning only what changed |
| `make stage-times` | the time of each stage of a flow variant, from its logs |
| `bash .ci/run` | the CI run; its last line is `ci: N passed, N failed` |

build/ may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.
