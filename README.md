# Brioude-FSE

Brioude-FSE is the fractionally spaced, decision-directed QPSK equalizer of one satellite path of the car radio receiver. It takes 12-bit I/Q samples at two samples per symbol (6 Msym/s), runs every 1,024-symbol slot from two SRAM halves in a training, a tracking and a data pass, and delivers two 6-bit LLRs per data symbol. A register ring on its own 20 MHz clock configures it, and the terrestrial demodulator's 128-bit bus passes through it in two register stages. It is one flat hard block, `fse`, in IHP SG13G2 at 140 MHz with eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs, and the receiver carries two instances of it.

![layout of run r14, with fill](runs/fse_r14.png)

The specification is "Brioude-FSE block plan" (arithmetic, schedule, floorplan, clocking) and "Brioude-FSE interface specification" (ports, registers, ring frames, resets), both in doc/. "Brioude-FSE integration notes" tells the chip integrator how to place, power, clock and time the block, and "Brioude-FSE release notes" what release 1.0 holds. "Brioude-FSE design review" holds the review findings and what covers each one, "Brioude-FSE testbench plan" the bench runs, and "Brioude-FSE reference model and bench vectors" the model and its cases. runs/ has the run table and a record of each run that decided something.

## Status

The block is not signed off. The design of this checkout, with the owed-erasure count and the scan enable constraints of design review C17 and C18, is laid out in run r14 (runs/closure.rst, section "Run r14"): `make signoff FSE_THREADS=8` from a clean clone of 76dd21a, continued with `make signoff-resume FSE_THREADS=8` from the global route at 00b79d3 and from the ECO at 8f23bf0 after two stops that those commits mend. Its setup misses by 1.506 ns and its hold by 0.058 ns at the fast corner on 13 scan data pins, 8 pins miss slew or capacitance and the clock trunk count of our own script is not zero; the padding and reserved-track counts are zero and every other sign-off group passes (table below). Run r13 had better timing (setup -0.644 ns, hold met) on the RTL before design review C17, which loses owed erasures after a long `llr_ready` stall, so its database is not one of this design. Release 1.1 (commit b13a02a, run rel1, runs/release11.rst) is the last release, with run e5's database. The RTL was frozen at a735f81; the RTL changes since are design review C13, C16 and C17.

Figures of run r14 come from its own sign-off run (`signoff run signoff/fse.toml`, in `make signoff-resume`) and the project's scripts on its final database. That run's record group failed against e5's row in runs/signoff.csv. `signoff run signoff/fse.toml --record` on r14's final database then wrote r14's row and ended `SIGNOFF OPEN fse (not signed off): 26 passed; open: slack, electrical`.

| target | specification | measured | run | commit | state |
| --- | --- | --- | --- | --- | --- |
| core clock, setup, func, slow corner | 7.14 ns | -1.506 ns, u_filter_lane_even.sum_low_im[1] to u_phase_tracker.operand_im[7], 290 of 10,813 endpoints, TNS -89.72 ns; a sg13g2_nand3_1 (no larger size in the library) drives 140 fF to the tracker (r13, RTL before C17: -0.644 ns) | r14 | 8f23bf0 | open |
| hold, both modes, every corner | met | met at the slow and typical corners; -0.058 ns at the fast corner in both modes on 13 scan data pins fed by direct scan links (u_config_sync.staged_config[132] to u_sequencer.active[159]); scan_en into the ring_clk domain met by +1.06 ns at the fast corner (runs/r14_scan_en.txt) | r14 | 8f23bf0 | open |
| slew, capacitance | Liberty and SDC limits | 7 pins over slew (_166777_/C 2.713 ns against 2.507 ns) and 1 over capacitance (u_slot_buffer.g_pair[3].capture[25]/Q 305.6 fF against 300 fF) at the slow corner | r14 | 8f23bf0 | open |
| clock pin slew | at most 150 ps (typical corner) | met (clocks group 16 of 16) | r14 | 8f23bf0 | met |
| clock tree, slow corner | skew about 0.25 ns or less | clk registers 2.943 to 3.214 ns, skew 0.271 ns; SRAMs skew 0.186 ns; ring_clk skew 0.088 ns; clk 0.207 ns at the fast corner (r13: 0.404 ns) | r14, `make clock-figures` | 8f23bf0 | open |
| clock trunks below Metal4 outside pin access | 0 | 2,553 shapes (r13: 2,727); three attempts, the best 331 with new spacing errors (run trunk5) | r14, `make count-rules` | 8f23bf0 | open |
| wires on reserved tracks | 0 | 0 | r14, `make count-rules` | 8f23bf0 | met |
| abutting padded cells | 0 | 0, counted between a padded cell and any neighbour other than fill (48 antenna diodes in padding sites on the router's database, cleared by the ECO); the damaged copy with a buffer against a flop is refused | r14, `make count-rules` | 8f23bf0 | met |
| routing | clean | clean (0 router violations after the ECO; routing group passes) | r14 | 8f23bf0 | met |
| DRC, LVS, antennas | clean | clean (drc 3 of 3 in 1,560 s, lvs 10 of 10, antenna 1 of 1) | r14 | 8f23bf0 | met |
| static IR drop | at most 3% per rail | 0.12% on VDD (1.44 mV) and 0.18% on VSS (2.20 mV) | r14 | 8f23bf0 | met |
| power on the bench workload | reported | 54.9 mW | r14 | 8f23bf0 | reported |
| outline | 1.6:1, 50% starting utilization | die 1286.40 x 2048.76 um (2.636 mm2), fixed at the freeze; 58.9% used | r14 | 8f23bf0 | met |
| cells | about 32,000 estimated | planned size 46,662 at synthesis (46,868 at the freeze, 46,968 with the pair capture registers of design review C16, 47,490 with the 64-bit erasure count of C17), 61,443 as placed and routed in e5 and 63,204 in r14; per unit in the block plan, section Planned size | r14 | 8f23bf0 | planned size |
| TAPS | 24 to 36, nearest the planned size | 24 | synth-taps24 | 57f0a24 | set |
| bench on RTL and netlists | every run passes | bench 16 of 16, gatesim 24 of 24, with the long `llr_ready` stall after `test=overrun`; `make bench-long-stall` passes at TAPS 24 and 36 and fails on the 16-bit count | r14 | 8f23bf0 | met |
| coverage, mutants | 90% lines and branches; mutants killed | coverage and mutants groups pass (e5: 99.5% lines, 97.9% branches, mutants 100%) | r14 | 8f23bf0 | met |
| equivalence, structure, crossings | pass | pass | r14 | 8f23bf0 | met |
| read spacing proof | TAPS 24, 28, 32, 36 | pass at all four, and the faulty sequencer fails | `make formal` in CI | 660db9d | met |
| four-state reset | no control output unknown | 472 checks, none unknown; the damaged copy is refused | r14, `make reset-sim` | 8f23bf0 | met |
| scan | eight chains, none across a domain | all eight shift on the final netlist; the netlist with two links swapped is refused | r14, `make scan-sim` | 8f23bf0 | met |
| pass-through latency | exactly two cycles | two cycles on RTL and both netlists (bench run `test=passthrough`) | r14 | 8f23bf0 | met |
| integration trial | two instances from the views alone | 14 of 14 checks pass, with the instances 10.56 um apart (design review C14); each damaged view refused, abutment among them | r14, `make integration-trial` | 8f23bf0 | met |
| CI | under 20 minutes | 8 passed, 0 failed on a clean clone of 20303cc, 821 s of steps (the long-stall step 65 s of them) with the machine otherwise idle | `bash .ci/run` | 20303cc | met |
| sign-off | SIGNOFF PASS | `signoff run signoff/fse.toml --record` on r14's database: `SIGNOFF OPEN fse (not signed off): 26 passed; open: slack, electrical`; the run in `make signoff-resume` before it failed only the record against e5's row (setup_slack_ns -1.5055 recorded as -1.2352, excepted_endpoints 15,816 as 6,226, cell_area_um2 and wire_length_um). Release run rel1 (e5's database, from a clean checkout of b13a02a): SIGNOFF OPEN, 27 passed, and SIGNOFF FAIL on slack and electrical under `--release` | r14 | 8f23bf0 | open |

The worst paths of r14's sign-off run are in runs/r14_paths.txt, and its layout, with fill, is runs/fse_r14.png, the picture above; r13's are runs/r13_paths.txt and runs/fse_r13.png, the release database's runs/e5_paths.txt and runs/fse_e5.png.

What is closed: the specification, the reference model and its vectors, the RTL, the testbench with coverage and mutants in CI, the read spacing proof, the four-state reset simulation, the constraints of both modes, the flow from RTL to GDS with its ECO stage and the hand-off views (with a SPEF for each corner), the integration trial, clock pin slew, the router's shorts, the reserved-track and padding counts, and releases 1.0 and 1.1 with their open items.

What is open: setup, hold on 13 scan data pins at the fast corner, 7 slew and 1 capacitance pin, the clock tree's skew (0.271 ns against about 0.25 ns) and the clock trunk count. runs/closure.rst gives the cause of each, as far as it is known, and what was tried. Since r6 the tree stage builds a leaf for each SRAM clock pin and balances on a Metal4 and Metal5 wire estimate, the slot buffer captures each pair's word at its channel mouth (design review C16), the global route stage repairs slew, capacitance, setup (sizing and pin swaps) and hold on the global routes (run r13), and the ECO stage routes globally only the nets that its edits change, with a placement estimate for them, but routes every net again in detail (runs/closure.rst gives why). In r14 setup is limited by nets that a gate of the smallest and only size drives across the block (a nand3 from the filter lane to the phase tracker), which the repairs after placement, limited to sizing and pin swaps, cannot mend; r14's placement was 0.24 ns worse than r12's on the same flow. The lane multipliers' second stage, which limited r13, misses by about 0.36 ns at placement. Design review C14 is answered in the integration notes: two instances need a channel of at least 10.56 um between them, which the integration trial routes.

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
| `make flow-eco` | the ECO stage on the routed database (part of `make flow-route`; FSE_ECO=0 skips it, as in release 1.0): repair on extracted parasitics (FSE_ECO_SETUP=0 for hold alone), legalization, an incremental global route of the changed nets against a global route of the design made before the edits, and a detailed route of every net along its guides, with antenna rounds |
| `make signoff-paths FSE_SIGNOFF_OUT=DIR` | the ten worst setup and hold endpoints of each mode and corner of a sign-off run, and the long stages of its worst path |
| `make signoff` | rebuild from nothing to GDS and views, `signoff run` in full and the project's own scripts |
| `make signoff-resume` | the same from the stages already built, rerunning only what changed |
| `make stage-times` | the time of each stage of a flow variant, from its logs |
| `bash .ci/run` | the CI run; its last line is `ci: N passed, N failed` |

build/ may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.
