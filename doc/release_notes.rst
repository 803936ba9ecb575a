Brioude-FSE release notes
=========================

Release 1.1
-----------

Release 1.1 is commit b13a02a, built by ``make signoff FSE_THREADS=8`` from a clean checkout with an empty build folder (run rel1, 24 December 2026, record "Release run 1.1" in runs/). It is made from the closure's best routed database as it stood then: rel1's final database is that of run e5 (the same netlist and DEF by SHA-1, the same views). How to place, power, clock and time the block is in "Brioude-FSE integration notes".

**The block is not signed off.** The sign-off run of the release database ends SIGNOFF OPEN with 27 groups passed and slack and electrical open; under the release bars (``--release``) it ends ``SIGNOFF FAIL fse (not signed off): 27 passed; failed: slack, electrical``.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Design review C16: the slot buffer captures each SRAM pair's word in a register at its channel mouth, so that no single-cycle select path crosses the SRAM column (release 1.0's worst path).
- The tree stage builds a leaf for each SRAM clock pin and balances on a Metal4 and Metal5 wire estimate; the clock pin slew and the router's shorts over the SRAMs are closed.
- The ECO stage runs by default and ends: repair on extracted parasitics with each corner's scaled capacitance, an incremental global route of the changed nets, a detailed route of every net, antenna rounds.
- The views hold a SPEF for each corner, and each Liberty model is written from its corner's SPEF in a session with only that corner loaded.
- The integration trial places the two instances 10.56 um apart (design review C14) and routes the 39 soft-output and sample nets that face the channel; 14 checks.

Figures
~~~~~~~

All from run rel1's database, from its sign-off run and the project's scripts ("Release run 1.1" in runs/).

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - measured
   * - setup, functional mode, slow corner
     - 7.14 ns met
     - -1.235 ns, u_sequencer.word[2] to rd_half, 242 of 10,697 endpoints, TNS -78.3 ns
   * - hold, every mode and corner
     - met
     - -0.077 ns at the fast corner (27 endpoints) and -0.029 ns at the typical corner (6), smp_data[9] to the sample writer, in each mode; met at the slow corner
   * - slew and capacitance
     - Liberty and SDC limits
     - no pin over slew; 1 over capacitance at the slow corner (hold22645/X 327.3 fF against 300 fF)
   * - ``clk`` insertion and skew, slow corner, registers
     - skew about 0.25 ns or less
     - 2.924 to 3.278 ns, skew 0.354 ns (SRAMs 3.025 to 3.160 ns, skew 0.135 ns)
   * - ``ring_clk`` insertion and skew, slow corner
     - (no target)
     - 0.930 to 1.128 ns, skew 0.198 ns
   * - wires on reserved tracks, abutting padded cells
     - 0 and 0
     - 0 and 0
   * - clock trunk shapes below Metal4 outside pin access
     - 0
     - 2,753
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - static IR drop
     - at most 3% per rail
     - within the limit (the ir group passes; e5's figure 0.203%, the same database)
   * - power on the bench workload
     - reported
     - 54.5 mW (e5, the same database)
   * - outline and cells
     - 1.6:1, 50% starting utilization; about 32,000 cells estimated
     - die 1286.40 x 2048.76 um, 58.0% used, 61,443 cells in the layout
   * - scan chains, four-state reset
     - eight chains shift; no control output unknown
     - 8 of 8 chains; 472 checks, none unknown
   * - integration trial
     - two instances from the views alone
     - 14 of 14 checks pass, with the instances 10.56 um apart; each damaged copy refused, abutment among them
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN (27 passed; slack, electrical open); under the release bars SIGNOFF FAIL

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **Not signed off.** Setup (-1.235 ns), hold (-0.077 ns on the sample inputs), one pin over capacitance, the clock skew (0.354 ns) and the clock trunk count (2,753) are open. The pending list of the sign-off configuration carries each with its figure and cause; runs/closure.rst gives what was tried.
- **A channel between the instances.** Two instances need at least 10.56 um between them, so that the soft output pins of the west instance and the sample pins of the east one can be reached (design review C14).
- **Timing models.** They describe the functional mode only, carry no power data and leave the derates to the chip.
- **Scan.** Capture is timed at the 40 ns shift period only, so the chains test for stuck-at faults and not at speed. The SRAMs are held disabled in test, and their BIST inputs are tied off inside the block.
- **IR drop.** The static IR drop is an estimate for the SRAMs, which are known only by their abstract.
- **Cell count.** The layout holds about twice the requirements' estimate of 32,000 cells; the planned size at synthesis is about 46,700 (block plan, section Planned size).
- **Owed erasures after a long stall.** The count of owed erasures saturates at 65,535, so a stall of ``llr_ready`` over 69 slots or more loses the excess, and the next slot's real pairs come out while erasures are still owed (design review C17). Shorter stalls are not affected. Mended after the release with a 64-bit count.
- **scan_en timing.** The shift-mode constraints of this release time ``scan_en`` against ``clk`` only, so its hold into chain 7 and the ring domain's clock gates is not checked (design review C18).

Release 1.0
-----------

Release 1.0 is the first hand-off of Brioude-FSE to chip integration: commit 640ae8b, built by ``make signoff`` from a clean checkout (run release3). The block is the satellite-path equalizer of the receiver, one flat hard block ``fse`` in IHP SG13G2 at 140 MHz with eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs, and the receiver carries two instances of it. How to place, power, clock and time it is in "Brioude-FSE integration notes".

**The block is not signed off.** The sign-off run of the release database ends SIGNOFF FAIL, and the release bars are not met. The open items and their figures are listed under Known limitations.

Contents
~~~~~~~~

- The specification: "Brioude-FSE block plan", "Brioude-FSE interface specification", "Brioude-FSE design review", "Brioude-FSE testbench plan" and "Brioude-FSE reference model and bench vectors".
- The RTL at TAPS 24, frozen at commit a735f81. The changes after the freeze are recorded in "Brioude-FSE design review" (C13, a one-hot read select in the slot buffer; C15, the select registers placed at their channel mouths, a placement change only).
- The reference model with its bench vectors, the self-checking testbench, the formal proof of the SRAM read spacing rule at TAPS 24, 28, 32 and 36, and the four-state reset and scan shift simulations.
- One SDC for each mode (``func`` and ``shift``) and the sign-off configuration.
- The flow from RTL to GDS with the project's own synthesis, floorplan, power grid, track grid, pins, padding, scan stitching, clock tree, balance and ECO scripts.
- The hand-off views, which ``make flow-views`` builds from the final database and none of which is committed: GDS, abstract LEF with the reserved tracks open, Liberty at the slow and fast corners (each written in a session with only that corner loaded), netlist, SPEF, the mode SDCs, the pin order and the rule report. The section Hand-off views of the README says how each is made.
- The integration trial (``make integration-trial``), which places two abutted instances from the views alone, and its damaged copies (``make integration-trial-bad``).
- The run table and the records of every run that decided something, among them the release run.

Figures
~~~~~~~

All from the release database: run release3, whose final database is the same as that of run release-pre (same netlist, abstract, models and SDCs, SPEF apart from its date line, GDS equal by KLayout's LayoutDiff), on which the record and release runs of the sign-off command were made.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - measured
   * - setup, functional mode, slow corner
     - 7.14 ns met
     - -1.841 ns, u_sequencer.advance to u_slot_buffer.queue0, 196 of 10,394 endpoints, TNS -101.4 ns
   * - hold, every mode and corner
     - met
     - -0.129 ns at the fast corner in func (60 endpoints, sample writer and sequencer to SRAM addresses), -0.080 ns in shift (47 endpoints, scan data pins)
   * - slew and capacitance
     - Liberty and SDC limits
     - 89 pins over slew, 12 over capacitance at the slow corner
   * - clock pin slew
     - at most 150 ps at the typical corner
     - 412.8 ps at 2 of 4,945 clock pins
   * - ``clk`` insertion and skew, slow corner, registers
     - skew about 0.25 ns or less
     - 2.902 to 3.359 ns, skew 0.457 ns (SRAMs 3.178 to 3.338 ns)
   * - ``ring_clk`` insertion and skew, slow corner
     - (no target)
     - 0.921 to 1.151 ns, skew 0.230 ns
   * - port skew, ``clk``
     - at most 0.5 ns
     - 0.288 ns
   * - static IR drop
     - at most 3% per rail
     - 0.145% (1.74 mV)
   * - power on the bench workload
     - reported
     - 56.2 mW
   * - outline
     - 1.6:1, 50% starting utilization
     - die 1286.40 x 2048.76 um (2.636 mm2), 57.5% used
   * - cells
     - about 32,000 estimated
     - 46,676 at synthesis without ABC buffers (the planned size), 60,330 in the layout
   * - wires on reserved tracks, abutting padded cells
     - 0 and 0
     - 2 and 0
   * - clock trunk shapes below Metal4 outside pin access
     - 0
     - 3,239
   * - DRC, LVS, antennas
     - clean
     - clean
   * - routing
     - clean
     - 2 shorts of Metal5 on reserved-track blockages over the SRAMs
   * - ``slot_cycles``
     - at most 22,700
     - 13,247
   * - scan chains
     - eight, none across a clock domain
     - 7 of 642 or 643 flops on ``clk``, 1 of 449 on ``ring_clk``; all eight shift cleanly
   * - integration trial
     - two instances from the views alone
     - 12 of 12 checks pass; each of 7 damaged views refused
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL under the release bars: 26 passed; routing, slack, clocks and electrical fail

Known limitations
~~~~~~~~~~~~~~~~~

- **Not signed off.** Setup, hold, slew and capacitance, two clock pins' slew, the clock skew, two router shorts over the SRAMs and the clock trunk count are open, with the figures above. The pending list of the sign-off configuration carries each with its figure.
- **No ECO in the release database.** The ECO stage runs only with FSE_ECO=1. In the release run of commit 31c3e56 and its resumption at e1acbc1 it repaired the routed database on extracted parasitics to an estimated setup of -0.055 ns and hold of +0.080 ns (354 hold buffers) and routed every net again to 16 violations, then stopped in its first antenna round on congested guides (DRT-0352). The release database is therefore the flow's detailed route without those repairs. Most of the setup, hold, slew and capacitance misses above are routed loads, which the ECO's repair had taken up in its estimate.
- **Release run history.** Release3 is a single ``make signoff`` from a clean checkout of 640ae8b. The runs before it, at 31c3e56 and e1acbc1, found the ECO's stops and, finished without the ECO by hand (run release-pre), gave the same database, on which the record and release runs were made. All are in the record "Release run 1.0" in runs/.
- **Abutment covers two pin groups.** Two instances abutted directly join their bus pins, but the west instance's soft output pins and the east instance's sample pins then face the neighbouring block and cannot be reached (design review C14). The chip needs a channel between the instances or another way in for those pins.
- **Cell count.** The cell count is about 1.5 times the requirements' estimate of 32,000. The whole function at the smallest allowed tap count synthesizes to 46,676 cells, and that is the planned size; the outline was fixed at RTL freeze from it.
- **One SPEF.** The views hold one SPEF, the flow's single extraction with the platform's rules, for both corners, where the hand-off asks for one for each corner. The sign-off command takes its slow and fast RC from the same rules scaled by 1.12 and 0.88.
- **Timing models.** They describe the functional mode only. They use one extraction with the platform's rules at both corners, carry no power data and leave the derates to the chip.
- **Scan.** Capture is timed at the 40 ns shift period only, so the chains test for stuck-at faults and not at speed. The SRAMs are held disabled in test, and their BIST inputs are tied off inside the block.
- **IR drop.** The static IR drop is an estimate for the SRAMs, which are known only by their abstract.

Release run
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit
     - 640ae8b
   * - release run
     - run release3: ``make signoff FSE_THREADS=8`` from a clean checkout with an empty build folder, from 07:36:42 UTC on 23 December 2026
   * - sign-off verdict of the release run (``signoff run signoff/fse.toml``, 8 jobs)
     - SIGNOFF FAIL: 25 passed; failed: record, which at 640ae8b still held run closure0's figures (the record of the release database was written after that commit); open: routing, slack, clocks, electrical, each on its pending row
   * - ``signoff run signoff/fse.toml --record`` (run release-pre, the same database)
     - SIGNOFF OPEN: 25 passed; routing, slack, clocks and electrical open on their pending rows; runs/signoff.csv written
   * - ``signoff run signoff/fse.toml --release`` (run release3, with the new record; the same on release-pre)
     - SIGNOFF FAIL: 26 passed; failed: routing, slack, clocks, electrical; record passes
   * - project scripts
     - scan shift 8 of 8 chains; four-state reset 472 checks, none unknown; counts 3,239 trunk shapes, 2 reserved-track wires, 0 abutting padded cells (count-rules exits non-zero for the two counts above zero); clock figures as above; each damaged copy refused
   * - integration trial
     - 12 of 12 checks pass on the release views; each of the 7 damaged copies refused
   * - stage times
     - synthesis to the views 62.6 minutes on 8 threads (detailed route 32.9); sign-off 21.3 minutes with the project's scripts alongside

After release 1.0
-----------------

Not a release; recorded here because it changes two of the limitations above. From commit d6231dc the ECO stage runs by default and ends (run r6, runs/closure.rst), and the views hold a SPEF for each corner (``fse_slow.spef``, ``fse_typ.spef``, ``fse_fast.spef``), each Liberty model written from its corner's SPEF. Run r6 is not signed off either: setup -1.507 ns and hold -0.201 ns, 59 pins over slew and 16 over capacitance, and 3,425 trunk shapes below Metal4 remain open, while the clock pin slew, the router's shorts and the reserved-track count are met there.


Later commits change the tree stage (a leaf for each SRAM clock pin, balance on a Metal4 and Metal5 wire estimate), add an optional timing repair on the global routes, give the ECO stage an incremental route and a placement estimate for the nets that it changes, and move the slot buffer's read capture to the channel mouths (design review C16). Run e5 (commit e1df76c, runs/closure.rst) is the latest complete run with them. It is not signed off either: setup -1.235 ns, hold -0.077 ns, one pin over capacitance and 2,753 trunk shapes below Metal4 remain open. Two instances need a channel of at least 10.56 um between them (design review C14).
