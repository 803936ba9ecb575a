# Brioude-FSE

Brioude-FSE is the fractionally spaced, decision-directed QPSK equalizer of one satellite path of the car radio receiver. It takes 12-bit I/Q samples at two samples per symbol (6 Msym/s), runs every 1,024-symbol slot from two SRAM halves in a training, a tracking and a data pass, and delivers two 6-bit LLRs per data symbol. A register ring on its own 20 MHz clock configures it, and the terrestrial demodulator's 128-bit bus passes through it in two register stages. It is one flat hard block, `fse`, in IHP SG13G2 at 140 MHz with eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs, and the receiver carries two instances of it.

![release 1.1 layout (run rel1, the same database as run e5)](runs/fse_e5.png)

The specification is "Brioude-FSE block plan" (arithmetic, schedule, floorplan, clocking) and "Brioude-FSE interface specification" (ports, registers, ring frames, resets), both in doc/. "Brioude-FSE integration notes" tells the chip integrator how to place, power, clock and time the block, and "Brioude-FSE release notes" what release 1.0 holds. "Brioude-FSE design review" holds the review findings and what covers each one, "Brioude-FSE testbench plan" the bench runs, and "Brioude-FSE reference model and bench vectors" the model and its cases. runs/ has the run table and a record of each run that decided something.

## Status

The block is not signed off. The latest complete run is e5 (runs/closure.rst): run r10's flow (commit fac908d) from synthesis on an empty build folder, 8 threads, through the detailed route, then the ECO stage of commit e1df76c, whose other changes do not touch the stages before it, then fill, the final database, the views, the sign-off run and the project's scripts. Its DRC, LVS, antenna, routing, clock, grid, IR-drop, power, equivalence and gate-level checks are in the table below; setup, hold and one capacitance pin miss, and so does the clock trunk count of our own script. Release 1.1 (commit b13a02a, run rel1, runs/release11.rst) is the last release; run rel1 rebuilt e5's database from a clean checkout of b13a02a. The RTL was frozen at a735f81; the RTL changes since are design review C13 and C16.

Figures of run e5 come from its own sign-off run (`signoff run signoff/fse.toml`) and the project's scripts on its final database; `signoff run signoff/fse.toml --record` on the same database wrote runs/signoff.csv.

| target | specification | measured | run | commit | state |
| --- | --- | --- | --- | --- | --- |
| core clock, setup, func, slow corner | 7.14 ns | -1.235 ns, sequencer word[2] to rd_half, 242 of 10,697 endpoints, TNS -78.3 ns (r6: -1.507 ns from the select path, now closed by design review C16) | e5 | e1df76c | open |
| hold, both modes, every corner | met | -0.077 ns at the fast corner and -0.029 ns at the typical corner, sample input smp_data[9] to the sample writer, 27 endpoints at the fast corner in each mode; met at the slow corner | e5 | e1df76c | open |
| slew, capacitance | Liberty and SDC limits | no pin over slew; 1 pin over capacitance at the slow corner (hold22645/X 327.3 fF against 300 fF); r6 had 59 and 16 | e5 | e1df76c | open |
| clock pin slew | at most 150 ps (typical corner) | 130.1 ps at worst (release3: 412.8 ps on two select registers) | r6 | d6231dc | met |
| clock tree, slow corner | skew about 0.25 ns or less | clk registers 2.924 to 3.278 ns, skew 0.354 ns; SRAMs skew 0.135 ns; ring_clk skew 0.198 ns; clk 0.275 ns at the fast corner | e5, `make clock-figures` | e1df76c | open |
| clock trunks below Metal4 outside pin access | 0 | 2,753 shapes (r6: 3,425); three attempts, the best 331 with new spacing errors (run trunk5) | e5, `make count-rules` | e1df76c | open |
| wires on reserved tracks | 0 | 0 | e5, `make count-rules` | e1df76c | met |
| abutting padded cells | 0 | 0 | e5, `make count-rules` | e1df76c | met |
| routing | clean | clean (0 router violations after the ECO) | e5 | e1df76c | met |
| DRC, LVS, antennas | clean | clean | e5 | e1df76c | met |
| static IR drop | at most 3% per rail | 0.203% (2.44 mV) | e5 | e1df76c | met |
| power on the bench workload | reported | 54.5 mW | e5 | e1df76c | reported |
| outline | 1.6:1, 50% starting utilization | die 1286.40 x 2048.76 um (2.636 mm2), fixed at the freeze; 58.0% used | e5 | e1df76c | met |
| cells | about 32,000 estimated | planned size 46,662 at synthesis (46,868 at the freeze, 46,968 with the pair capture registers of design review C16), 61,443 as placed and routed; per unit in the block plan, section Planned size | e5 | e1df76c | planned size |
| TAPS | 24 to 36, nearest the planned size | 24 | synth-taps24 | 57f0a24 | set |
| bench on RTL and netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | e5 | e1df76c | met |
| coverage, mutants | 90% lines and branches; mutants killed | 99.5% lines, 97.9% branches, mutants 100% | e5 | e1df76c | met |
| equivalence, structure, crossings | pass | pass | e5 | e1df76c | met |
| read spacing proof | TAPS 24, 28, 32, 36 | pass at all four, and the faulty sequencer fails | `make formal` in CI | 660db9d | met |
| four-state reset | no control output unknown | 472 checks, none unknown; the damaged copy is refused | e5, `make reset-sim` | e1df76c | met |
| scan | eight chains, none across a domain | all eight shift on the final netlist; the netlist with two links swapped is refused | e5, `make scan-sim` | e1df76c | met |
| pass-through latency | exactly two cycles | two cycles on RTL and both netlists (bench run `test=passthrough`) | r6 | d6231dc | met |
| integration trial | two instances from the views alone | 14 of 14 checks pass, with the instances 10.56 um apart (design review C14); each of 8 damaged views refused, abutment among them | e5, `make integration-trial` | e1df76c | met |
| CI | under 20 minutes | 7 passed, 0 failed, 695 s of steps on a clean clone | `bash .ci/run` | 2c138af | met |
| sign-off | SIGNOFF PASS | `signoff run` on e5's database: SIGNOFF FAIL, 26 passed, record failed on r6's recorded row; `signoff run --record` on the same database: SIGNOFF OPEN, 26 passed, slack and electrical open (runs/signoff.csv); release run rel1 (the same database, rebuilt from a clean checkout of b13a02a): SIGNOFF OPEN, 27 passed, slack and electrical open, and SIGNOFF FAIL on slack and electrical under `--release` | e5, rel1 | e1df76c, b13a02a | open |

The worst paths of e5's sign-off run are in runs/e5_paths.txt, and its layout, with fill, is runs/fse_e5.png (r6's: runs/r6_paths.txt, runs/fse_r6.png).

What is closed: the specification, the reference model and its vectors, the RTL, the testbench with coverage and mutants in CI, the read spacing proof, the four-state reset simulation, the constraints of both modes, the flow from RTL to GDS with its ECO stage and the hand-off views (with a SPEF for each corner), the integration trial, clock pin slew, the router's shorts and the reserved-track count, and release 1.0 with its open items.

What is open: setup and hold, one capacitance pin, the clock tree's skew and the clock trunk count. runs/closure.rst gives the cause of each, as far as it is known, and what was tried. Since r6 the tree stage builds a leaf for each SRAM clock pin and balances on a Metal4 and Metal5 wire estimate, the slot buffer captures each pair's word at its channel mouth (design review C16), and the ECO stage routes globally only the nets that its edits change, with a placement estimate for them, but routes every net again in detail (runs/closure.rst gives why). The select path that set r6's worst slack is closed (+4.1 ns at global route in run r10), and slew and capacitance fell from 59 and 16 pins to 0 and 1. Design review C14 is answered in the integration notes: two instances need a channel of at least 10.56 um between them, which the integration trial routes.

## Release

Release 1.1 is commit b13a02a, built by `make signoff FSE_THREADS=8` from a clean checkout with an empty build folder (run rel1, 24 December 2026) and recorded in runs/release11.rst, with release notes in "Brioude-FSE release notes". Its final database is that of run e5 (the same netlist and DEF by SHA-1), so the figures of e5 in the table above are the release's. The block is not signed off: the sign-off run of the release ended `SIGNOFF OPEN fse (not signed off): 27 passed; open: slack, electrical`, and `signoff run signoff/fse.toml --release` on the release database said `SIGNOFF FAIL fse (not signed off): 27 passed; failed: slack, electrical`. What 1.1 contains, its figures and its known limitations are in the release notes.

Release 1.0 (commit 640ae8b, run release3, runs/release.rst) was made before the closure runs and without the ECO stage; under the release bars it failed on routing, slack, clocks and electrical.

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
