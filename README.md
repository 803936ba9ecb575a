# Brioude-FSE

Brioude-FSE is the fractionally spaced, decision-directed QPSK equalizer of one satellite path of the car radio receiver. It takes 12-bit I/Q samples at two samples per symbol (6 Msym/s), runs every 1,024-symbol slot from two SRAM halves in a training, a tracking and a data pass, and delivers two 6-bit LLRs per data symbol. A register ring on its own 20 MHz clock configures it, and the terrestrial demodulator's 128-bit bus passes through it in two register stages. It is one flat hard block, `fse`, in IHP SG13G2 at 140 MHz with eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs, and the receiver carries two instances of it.

![layout of run r22, with fill](runs/fse_r22.png)

The specification is "Brioude-FSE block plan" (arithmetic, schedule, floorplan, clocking) and "Brioude-FSE interface specification" (ports, registers, ring frames, resets), both in doc/. "Brioude-FSE integration notes" tells the chip integrator how to place, power, clock and time the block, and "Brioude-FSE release notes" what release 1.0 holds. "Brioude-FSE design review" holds the review findings and what covers each one, "Brioude-FSE testbench plan" the bench runs, and "Brioude-FSE reference model and bench vectors" the model and its cases. runs/ has the run table and a record of each run that decided something.

## Status

The block is not signed off. The layout of this checkout's flow is run r22 (runs/closure.rst, section "Runs y1 to y4, r21 and r22"): `make signoff FSE_THREADS=7` from a clean clone of 5dec5b7 with an empty build folder, whose flow this checkout runs. Its setup misses by 0.447 ns, and the clock trunk count of our own script is 2,579; hold is met at every corner in both modes, no pin is over slew or capacitance, the padding and reserved-track counts are zero, and every other sign-off group passes (table below). Its ECO sizes cells on the extracted routes and delays the clock of 190 registers that end failing setup paths (flow/useful_skew.tcl, design review C19). The clk register skew of the tree rose to 0.421 ns with the trunks' new routes in the ECO's route of every net (r21, the same flow without the sizing: 0.275 ns, setup -0.660 ns and one scan link at -0.057 ns hold). The ECO can keep the detailed router's clock routes and read the extraction again after its global route (design review C20 and C21); both are off, since the ECO with them reached setup -0.505 ns on r19's router database (run z5, hold +0.076 ns, 2,535 trunk shapes, clk register skew 0.353 ns) against r22's -0.447 ns, and its clean run r26 stopped in the final report on a defect of the clock buffer lock, since mended (with the mend and the SRAM input routes kept, z8: -0.562 ns; with the options off, z7 repeats r22's ECO figure for figure; runs/closure.rst, section "Runs keep1, z1, z3, view1, z5 to z8 and r26"). Release 1.1 (commit b13a02a, run rel1, runs/release11.rst) is the last release, with run e5's database. The RTL was frozen at a735f81; the RTL changes since are design review C13, C16 and C17.

Figures of run r22 come from its own sign-off run (`signoff run signoff/fse.toml`, in `make signoff`) and the project's scripts on its final database. That run ended `SIGNOFF FAIL fse (not signed off): 26 passed; failed: electrical, record; open: slack`: electrical only on the pending row of r19's slew pin, under which nothing failed any more, and record against r19's row in runs/signoff.csv on the setup slack and the count of excepted endpoints. `signoff run signoff/fse.toml --record` on r22's final database, with the pending rows of this checkout (the setup miss and the trunk count), then wrote r22's row in runs/signoff.csv and ended `SIGNOFF OPEN fse (not signed off): 27 passed; open: slack`.

| target | specification | measured | run | commit | state |
| --- | --- | --- | --- | --- | --- |
| core clock, setup, func, slow corner | 7.14 ns | -0.447 ns, u_filter_lane_odd.sum_low_im[0] to u_phase_tracker.operand_im[7], 100 of 10,813 endpoints, TNS -17.14 ns (r13, RTL before C17: -0.644 ns; r19: -0.984 ns; r21, without the ECO's sizing on the extracted routes: -0.660 ns) | r22 | 5dec5b7 | open |
| hold, both modes, every corner | met | met at every corner in both modes, worst +0.006 ns at the fast corner (r21: one scan data pin at -0.057 ns) | r22 | 5dec5b7 | met |
| slew, capacitance | Liberty and SDC limits | none over slew or capacitance; worst slew SRAM 5's A_DIN[35] 0.595 ns against 0.5952 ns | r22 | 5dec5b7 | met |
| clock pin slew | at most 150 ps (typical corner) | met (clocks group 16 of 16) | r22 | 5dec5b7 | met |
| clock tree, slow corner | skew about 0.25 ns or less | clk registers 2.966 to 3.387 ns, skew 0.421 ns; SRAMs skew 0.137 ns; clk 0.305 ns at the fast corner; the 190 registers behind a capture delay cell at 3.209 to 3.742 ns, apart (r21: 0.275 ns; the ECO alone with the router's clock routes kept, z5: 0.353 ns, and with the SRAM input routes kept too, z6: 0.338 ns) | r22, `make clock-figures` | 5dec5b7 | open |
| clock trunks below Metal4 outside pin access | 0 | 2,579 shapes (r21: 2,534; the ECO alone with the router's clock routes kept, z5: 2,535); three attempts, the best 331 with new spacing errors (run trunk5) | r22, `make count-rules` | 5dec5b7 | open |
| wires on reserved tracks | 0 | 0 | r22, `make count-rules` | 5dec5b7 | met |
| abutting padded cells | 0 | 0, counted between a padded cell and any neighbour other than fill; the damaged copy with a buffer against a flop is refused | r22, `make count-rules` | 5dec5b7 | met |
| routing | clean | clean (0 router violations after the ECO; routing group passes) | r22 | 5dec5b7 | met |
| DRC, LVS, antennas | clean | clean (drc 3 of 3 in 1,307 s, lvs 10 of 10, antenna 1 of 1) | r22 | 5dec5b7 | met |
| static IR drop | at most 3% per rail | 0.11% on VDD (1.32 mV) and 0.16% on VSS (1.98 mV) | r22 | 5dec5b7 | met |
| power on the bench workload | reported | 55.9 mW | r22 | 5dec5b7 | reported |
| outline | 1.6:1, 50% starting utilization | die 1286.40 x 2048.76 um (2.636 mm2), fixed at the freeze; 59.2% used | r22 | 5dec5b7 | met |
| cells | about 32,000 estimated | planned size 46,662 at synthesis (46,868 at the freeze, 46,968 with the pair capture registers of design review C16, 47,490 with the 64-bit erasure count of C17), 63,494 as placed and routed in r22; per unit in the block plan, section Planned size | r22 | 5dec5b7 | planned size |
| TAPS | 24 to 36, nearest the planned size | 24 | synth-taps24 | 57f0a24 | set |
| bench on RTL and netlists | every run passes | bench 16 of 16, gatesim 24 of 24, with the long `llr_ready` stall after `test=overrun`; `make bench-long-stall` passes at TAPS 24 and 36 and fails on the 16-bit count | r22 | 5dec5b7 | met |
| coverage, mutants | 90% lines and branches; mutants killed | coverage and mutants groups pass (e5: 99.5% lines, 97.9% branches, mutants 100%) | r22 | 5dec5b7 | met |
| equivalence, structure, crossings | pass | pass | r22 | 5dec5b7 | met |
| read spacing proof | TAPS 24, 28, 32, 36 | pass at all four, and the faulty sequencer fails | `make formal` in CI | 660db9d | met |
| four-state reset | no control output unknown | 472 checks, none unknown; the damaged copy is refused | r22, `make reset-sim` | 5dec5b7 | met |
| scan | eight chains, none across a domain | all eight shift on the final netlist; the netlist with two links swapped is refused | r22, `make scan-sim` | 5dec5b7 | met |
| pass-through latency | exactly two cycles | two cycles on RTL and both netlists (bench run `test=passthrough`) | r22 | 5dec5b7 | met |
| integration trial | two instances from the views alone | 14 of 14 checks pass, with the instances 10.56 um apart (design review C14); each damaged view refused, abutment among them | r22, `make integration-trial` | 5dec5b7 | met |
| CI | under 20 minutes | 8 passed, 0 failed on a clean clone of 0df7f35, 798 s of steps, at low priority beside two ECO runs | `bash .ci/run` | 0df7f35 | met |
| sign-off | SIGNOFF PASS | `SIGNOFF FAIL fse (not signed off): 26 passed; failed: electrical, record; open: slack` in `make signoff` on r22's database, electrical on a stale pending row and record against r19's row; `signoff run signoff/fse.toml --record` on the same database with this checkout's pending rows wrote r22's row in runs/signoff.csv and ended `SIGNOFF OPEN fse (not signed off): 27 passed; open: slack`. Release run rel1 (e5's database, from a clean checkout of b13a02a): SIGNOFF OPEN, 27 passed, and SIGNOFF FAIL on slack and electrical under `--release` | r22 | 5dec5b7 | open |

The worst paths of r22's sign-off run are in runs/r22_paths.txt, and its layout, with fill, is runs/fse_r22.png, the picture above; r21's are runs/r21_paths.txt and runs/fse_r21.png; the release database's are runs/e5_paths.txt and runs/fse_e5.png.

What is closed: the specification, the reference model and its vectors, the RTL, the testbench with coverage and mutants in CI, the read spacing proof, the four-state reset simulation, the constraints of both modes, the flow from RTL to GDS with its ECO stage and the hand-off views (with a SPEF for each corner), the integration trial, hold, slew, capacitance, clock pin slew, the router's shorts, the reserved-track and padding counts, and releases 1.0 and 1.1 with their open items.

What is open: setup, the clock tree's skew (0.421 ns against about 0.25 ns) and the clock trunk count. The testbench does not catch two mutants that are reachable at the ports, and does not check two register behaviours that the specification states ("Brioude-FSE testbench plan", Mutants and Observations). runs/closure.rst gives the cause of each, as far as it is known, and what was tried. The flow's repairs hold every net to a transition of 0.8 ns (flow/fse_flow.sdc), so repair_design buffers the long nets of small drivers at placement, on the global routes and in the ECO; the tree stage builds a leaf for each SRAM clock pin and balances on a Metal4 and Metal5 wire estimate; the global route stage repairs slew, capacitance, setup (sizing and pin swaps) and hold on the global routes. The ECO stage sizes the failing paths' cells on the extraction of the routes in place; its global route then replaces every net's parasitics with its own estimate, and the repairs after it (slew, capacitance, setup by sizing and pin swaps, and hold, with extra hold uncertainty on the SRAM clock pins and the delayed clock pins) read that estimate (design review C21; `FSE_ECO_EXTRACTION_AFTER_GRT=1` reads the extraction again, which r22's flow did not). Ahead of those repairs it gives each register that ends a failing setup path, and has slack to spare after it and on the hold of its data pins, a delay cell in front of its clock pin; after them it gives the drivers of SRAM inputs over 0.30 ns a stronger cell. It puts a delay cell in front of any endpoint that its hold repair leaves short of the margin, gives an input pin that drives more than one cell a buffer, routes globally only the nets that its edits change, and routes every net again in detail. Setup is limited by the filter sum's route to the phase tracker's operand register, which cannot be delayed while the paths after it miss; the ECO's detailed route of every net moves the result against its repair, clock arrivals included (the same tree gave clk register skew 0.269 to 0.421 ns in r19 to r22, design review C20), and the placement moves with any change of the netlist. Design review C14 is answered in the integration notes: two instances need a channel of at least 10.56 um between them, which the integration trial routes.

## Release

Release 1.1 is commit b13a02a, built by `make signoff FSE_THREADS=8` from a clean checkout with an empty build folder (run rel1, 24 December 2026) and recorded in runs/release11.rst, with release notes in "Brioude-FSE release notes". Its final database is that of run e5 (the same netlist and DEF by SHA-1), so the figures of e5 (runs/closure.rst and runs/release11.rst) are the release's. The release holds the 16-bit erasure count of design review C17. The block is not signed off: the sign-off run of the release ended `SIGNOFF OPEN fse (not signed off): 27 passed; open: slack, electrical`, and `signoff run signoff/fse.toml --release` on the release database said `SIGNOFF FAIL fse (not signed off): 27 passed; failed: slack, electrical`. What 1.1 contains, its figures and its known limitations are in the release notes.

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
| `make bench-long-stall` | the bench built at TAPS 24 and 36 and the long `llr_ready` stall (`test=long_stall`) run at each; fails unless both runs end with `BENCH PASS` |
| `make flow-place` | synthesis, floorplan, power grid and placement in build/flow/ |
| `make flow-ci` | the flow through placement with the CI checks, the placed-design check and `signoff --early` |
| `make scan-sim scan-sim-bad` | scan shift simulation of every chain on the placed netlist, and its bad input |
| `make count-rules count-rules-bad clock-figures` | manufacturability counts and clock figures on a database |
| `make integration-trial integration-trial-bad` | two instances placed, powered, routed over and timed from the hand-off views alone, and each check's bad input |
| `make unit-breakdown` | synthesis with the hierarchy kept, cells and area by unit against the flat synthesis |
| `make flow-eco` | the ECO stage on the routed database (part of `make flow-route`; FSE_ECO=0 skips it, as in release 1.0): sizing of the failing paths' cells on the extraction of the routes in place (flow/extracted_sizing.tcl, `FSE_ECO_SIZE_PASSES=0` leaves it out), then capture clock delays for the registers that end failing setup paths (flow/useful_skew.tcl, `FSE_ECO_CAPTURE_ROUNDS=0` turns them off), repair on the extracted parasitics with a corner-scaled estimate for changed nets (FSE_ECO_SETUP=0 for hold alone), stronger drivers for SRAM inputs over `FSE_ECO_SRAM_SLEW` (flow/sram_input_slew.tcl), legalization, an incremental global route of the changed nets against a global route of the design made before the edits, and a detailed route of every net along its guides, with antenna rounds. `FSE_ECO_CLOCK_HOLD=1` keeps the detailed router's routes of the clock nets that the ECO leaves unchanged and locks the clock buffers in its legalization (flow/eco_clock_hold.tcl), `FSE_ECO_KEEP_SRAM_NETS=1` keeps those of the SRAM input nets too, and `FSE_ECO_EXTRACTION_AFTER_GRT=1` reads the extraction again after the ECO's global route, whose estimate the repairs otherwise read; all three are off (design review C20 and C21; runs z5, z6 and r26) |
| `make signoff-paths FSE_SIGNOFF_OUT=DIR` | the ten worst setup and hold endpoints of each mode and corner of a sign-off run, and the long stages of its worst path |
| `make signoff` | rebuild from nothing to GDS and views, `signoff run` in full and the project's own scripts |
| `make signoff-resume` | the same from the stages already built, rerunning only what changed |
| `make stage-times` | the time of each stage of a flow variant, from its logs |
| `bash .ci/run` | the CI run; its last line is `ci: N passed, N failed` |

build/ may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.

runs/patches/ holds flow patches of ECO experiments that the flow does not use, kept with their run records; runs/patches/eco_routed_guides_x1.patch and _x2.patch apply at commit b03b991 (runs x1 and x2 in runs/closure.rst).
