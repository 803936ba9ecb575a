# Brioude-FSE

Brioude-FSE is the fractionally spaced, decision-directed QPSK equalizer of one satellite path of the car radio receiver. It takes 12-bit I/Q samples at two samples per symbol (6 Msym/s), runs every 1,024-symbol slot from two SRAM halves in a training, a tracking and a data pass, and delivers two 6-bit LLRs per data symbol. A register ring on its own 20 MHz clock configures it, and the terrestrial demodulator's 128-bit bus passes through it in two register stages. It is one flat hard block, `fse`, in IHP SG13G2 at 140 MHz with eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs, and the receiver carries two instances of it.

![release 1.1 layout (run rel1, the same database as run e5)](runs/fse_e5.png)

The specification is "Brioude-FSE block plan" (arithmetic, schedule, floorplan, clocking) and "Brioude-FSE interface specification" (ports, registers, ring frames, resets), both in doc/. "Brioude-FSE integration notes" tells the chip integrator how to place, power, clock and time the block, and "Brioude-FSE release notes" what release 1.0 holds. "Brioude-FSE design review" holds the review findings and what covers each one, "Brioude-FSE testbench plan" the bench runs, and "Brioude-FSE reference model and bench vectors" the model and its cases. runs/ has the run table and a record of each run that decided something.

## Status

The block is not signed off. The best database is that of run r13 (runs/closure.rst, section "Runs r12 and r13"): run r12's stages up to the clock tree (commit 62b8c81, `make signoff FSE_THREADS=8` from a clean clone), then, from the global route on, commit 94e0e94 with the repair on the global routes switched on, 6 threads, through the ECO stage, fill, the final database, the views, the sign-off run and the project's scripts. Commit 71732ce makes that repair the flow's default; r13's database is therefore the flow of 71732ce, but not one that a clean checkout at 8 threads rebuilds bit for bit. Its setup misses by 0.644 ns, 8 pins miss slew or capacitance and the clock trunk count of our own script is not zero; hold is met at every corner in both modes, and every other sign-off group passes (table below). Release 1.1 (commit b13a02a, run rel1, runs/release11.rst) is the last release, with run e5's database. The RTL was frozen at a735f81; the RTL changes since are design review C13 and C16.

Figures of run r13 come from its own sign-off run (`signoff run signoff/fse.toml`, in `make signoff-resume`) and the project's scripts on its final database. runs/signoff.csv still holds e5's row (written by `signoff run --record` on e5's database), so the record group of r13's run fails against it; no `--record` run was made on r13's database.

| target | specification | measured | run | commit | state |
| --- | --- | --- | --- | --- | --- |
| core clock, setup, func, slow corner | 7.14 ns | -0.644 ns, filter lane multiplier re_re_low[0] to product_re[26], 108 of 10,717 endpoints, TNS -24.27 ns; the worst paths are all the multipliers' second stage (e5: -1.235 ns; r12, the same flow without the repair on the global routes: -1.336 ns) | r13 | 94e0e94 | open |
| hold, both modes, every corner | met | met at the slow, typical and fast corners in both modes, by +0.001 ns at the fast corner (u_phase_tracker.e_valid to a scan data pin; e5: -0.077 ns) | r13 | 94e0e94 | met |
| slew, capacitance | Liberty and SDC limits | 3 pins over slew (SRAM 2 A_ADDR[2] 0.642 ns against 0.595 ns) and 5 over capacitance (hold23593/X 330.1 fF against 300 fF) at the slow corner; e5 had 0 and 1 | r13 | 94e0e94 | open |
| clock pin slew | at most 150 ps (typical corner) | met (clocks group 16 of 16); r12 had 5 pins at 236.09 ps | r13 | 94e0e94 | met |
| clock tree, slow corner | skew about 0.25 ns or less | clk registers 2.878 to 3.282 ns, skew 0.404 ns; SRAMs skew 0.349 ns; ring_clk skew 0.090 ns; clk 0.333 ns at the fast corner (e5: 0.354 ns and 0.135 ns) | r13, `make clock-figures` | 94e0e94 | open |
| clock trunks below Metal4 outside pin access | 0 | 2,727 shapes (e5: 2,753); three attempts, the best 331 with new spacing errors (run trunk5) | r13, `make count-rules` | 94e0e94 | open |
| wires on reserved tracks | 0 | 0 | r13, `make count-rules` | 94e0e94 | met |
| abutting padded cells | 0 | 0 | r13, `make count-rules` | 94e0e94 | met |
| routing | clean | clean (0 router violations after the ECO; routing group passes) | r13 | 94e0e94 | met |
| DRC, LVS, antennas | clean | clean (drc 3 of 3, lvs 10 of 10, antenna 1 of 1) | r13 | 94e0e94 | met |
| static IR drop | at most 3% per rail | 0.13% on VDD (1.56 mV) and 0.15% on VSS (1.76 mV) | r13 | 94e0e94 | met |
| power on the bench workload | reported | 55.2 mW | r13 | 94e0e94 | reported |
| outline | 1.6:1, 50% starting utilization | die 1286.40 x 2048.76 um (2.636 mm2), fixed at the freeze; 57.9% used | r13 | 94e0e94 | met |
| cells | about 32,000 estimated | planned size 46,662 at synthesis (46,868 at the freeze, 46,968 with the pair capture registers of design review C16), 61,443 as placed and routed in e5; per unit in the block plan, section Planned size | e5 | e1df76c | planned size |
| TAPS | 24 to 36, nearest the planned size | 24 | synth-taps24 | 57f0a24 | set |
| bench on RTL and netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | r13 | 94e0e94 | met |
| coverage, mutants | 90% lines and branches; mutants killed | coverage and mutants groups pass (e5: 99.5% lines, 97.9% branches, mutants 100%) | r13 | 94e0e94 | met |
| equivalence, structure, crossings | pass | pass | r13 | 94e0e94 | met |
| read spacing proof | TAPS 24, 28, 32, 36 | pass at all four, and the faulty sequencer fails | `make formal` in CI | 660db9d | met |
| four-state reset | no control output unknown | 472 checks, none unknown; the damaged copy is refused | r13, `make reset-sim` | 94e0e94 | met |
| scan | eight chains, none across a domain | all eight shift on the final netlist; the netlist with two links swapped is refused | r13, `make scan-sim` | 94e0e94 | met |
| pass-through latency | exactly two cycles | two cycles on RTL and both netlists (bench run `test=passthrough`) | r6 | d6231dc | met |
| integration trial | two instances from the views alone | 14 of 14 checks pass, with the instances 10.56 um apart (design review C14); each damaged view refused, abutment among them | r13, `make integration-trial` | 94e0e94 | met |
| CI | under 20 minutes | 7 passed, 0 failed on a clean clone of 71732ce; its steps took about 24 minutes while runs r13 and e9 shared the machine (695 s on a clean clone of 2c138af with the machine free) | `bash .ci/run` | 71732ce | open |
| sign-off | SIGNOFF PASS | `signoff run` on r13's database: `SIGNOFF FAIL fse (not signed off): 26 passed; failed: record; open: slack, electrical`; the record fails only against e5's recorded row (setup_slack_ns -0.6439 recorded as -1.2352, excepted_endpoints 6234 as 6226). Release run rel1 (e5's database, from a clean checkout of b13a02a): SIGNOFF OPEN, 27 passed, and SIGNOFF FAIL on slack and electrical under `--release` | r13 | 94e0e94 | open |

The worst paths of r13's sign-off run are in runs/r13_paths.txt, and its layout, with fill, is runs/fse_r13.png; the picture above is the release database's (e5's: runs/e5_paths.txt; r6's: runs/r6_paths.txt, runs/fse_r6.png).

What is closed: the specification, the reference model and its vectors, the RTL, the testbench with coverage and mutants in CI, the read spacing proof, the four-state reset simulation, the constraints of both modes, the flow from RTL to GDS with its ECO stage and the hand-off views (with a SPEF for each corner), the integration trial, clock pin slew, the router's shorts and the reserved-track count, hold in the best database (run r13), and releases 1.0 and 1.1 with their open items.

What is open: setup, 3 slew and 5 capacitance pins, the clock tree's skew (worse in r13 than in e5, cause not yet read) and the clock trunk count. runs/closure.rst gives the cause of each, as far as it is known, and what was tried. Since r6 the tree stage builds a leaf for each SRAM clock pin and balances on a Metal4 and Metal5 wire estimate, the slot buffer captures each pair's word at its channel mouth (design review C16), the global route stage repairs slew, capacitance, setup (sizing and pin swaps) and hold on the global routes (run r13), and the ECO stage routes globally only the nets that its edits change, with a placement estimate for them, but routes every net again in detail (runs/closure.rst gives why). What limits setup now is the second stage of the filter and LMS lane multipliers, which misses by about 0.36 ns already at placement. The select path that set r6's worst slack is closed (+4.1 ns at global route in run r10), and slew and capacitance fell from 59 and 16 pins in r6 to 0 and 1 in e5 (3 and 5 in r13). Design review C14 is answered in the integration notes: two instances need a channel of at least 10.56 um between them, which the integration trial routes.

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
| `make bench-long-stall` | the bench built at TAPS 24 and 36 and the long `llr_ready` stall (`test=long_stall`) run at each; fails unless both runs end with `BENCH PASS` |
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
