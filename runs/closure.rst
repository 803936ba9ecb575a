Closure: clock tree, read path, slew and capacitance, trunks, routing
=====================================================================

Run closure is the flow of commit 02e4ca6 (RTL of 0d808cb) from synthesis on a clean build folder, 8 threads, variant base. The reference for every before figure is run noeco, the first complete sign-off (runs/full.rst). Experiments on the clock tree ran on the noeco placement (flow of 39b6cb6), 2 threads each, and are judged with placement parasitics.

Clock tree
----------

We read the arrival at every register and SRAM clock pin of the noeco database (slow corner, its own SPEF) and grouped the sinks by the clock gate above them. Each gate's own branch was tight, within 0.06 ns except the engine gate's 2,437 sinks (0.24 ns). The spread lay between the branches:

.. code-block:: text

   branch                               sinks   min    max    mean  (ns)
   _183724_                                36   2.665  2.688  2.676
   u_tracker_gate.u_cell                  259   2.582  2.722  2.704
   u_engine_gate.u_cell                  2437   2.668  2.908  2.819
   u_soft_output_gate.u_cell              138   3.001  3.024  3.009
   u_passthrough.u_stage1_gate.u_cell     128   3.123  3.146  3.135
   no gate (clk)                          467   2.9    3.3
   _183728_                                48   3.279  3.335  3.294

The tree was 24 to 27 buffers deep. The builder had balanced the register tree to the SRAM and gate trees with chains of delay buffers (126 of them), estimated with the platform's clock wire of 2.49 ohm/um, where the trunks are routed on Metal4 at 0.63 ohm/um and twice the width. No net was split for the fanout limit after the tree in this run, so the split was not a cause here.

Trials on the noeco placement, skew of the clk register sinks at the slow corner with placement parasitics:

.. list-table::
   :header-rows: 1

   * - trial
     - clk arrivals (ns)
     - skew (ns)
   * - builder as in run noeco
     - 3.145 to 3.698
     - 0.553
   * - clock wire estimated as Metal4
     - 2.856 to 3.384
     - 0.528
   * - and -balance_levels (obsolete, CTS-0132) or -delay_buffer_derate 0
     - 2.856 to 3.384
     - 0.528
   * - Metal4, then chains ahead of early gates (all at once)
     - 3.125 to 3.625
     - 0.500
   * - Metal4, gates balanced level by level, early leaves sized down
     - 3.071 to 3.554
     - 0.483
   * - Metal4, gates level by level, chains of sg13g2_buf_16 ahead of early leaves
     - 3.131 to 3.450
     - 0.319

Gates stand behind other gates, so chains ahead of all gates at once moved the inner branches twice. Sizing leaf drivers down moved their siblings through the smaller input load. The flow now builds and judges the tree with Metal4 clock wires (flow/cts_pre.tcl), and flow/clock_balance.tcl balances after the tree toward the 90th percentile of the arrivals: outer gates first, then inner ones, then leaves, each moved by its earliness but never with its last sink past the target. In run closure the placed estimate went from 2.919 to 3.392 ns before the balance to 3.207 to 3.590 ns after it (347 buffers ahead of leaves, 16 ahead of gates). The late end moved up by 0.2 ns, so the balance still overshoots on some leaves. The tree stage of run closure ran before the trim round of flow/clock_balance.tcl was written; on the noeco placement that round removed one stage and did not move the late end (last trial above), so a rerun of commit 02e4ca6 differs from run closure in at most a few leaves.

With the global route's estimate, run closure's clk sinks arrived at 3.016 to 3.492 ns (p5 to p95 3.062 to 3.296 ns), and the free branch was now the late one (mean 3.297 ns). The depth itself costs more than the spread. The SDCs derate cells and wires by 5% early and late, and the common part of two branches that pessimism removal gives back is small in a tree that splits near its root, so two sinks at 3.2 ns differ by about 0.3 ns in every setup and hold check between them. The next attempt on this class is a shallower tree: fewer of the builder's delay buffers and a balance that lowers the late branches rather than raising the early ones.

Setup: the slot buffer's read select
------------------------------------

The worst path of run noeco-timing (func, slow corner, extracted) was the single-cycle path from the read select register to the capture register behind the 48-bit 8:1 read mux. The select register drove the mux's select inputs of all 48 bits, and the mux's data inputs came from the four channel mouths over about 1,500 um of column:

.. code-block:: text

   Startpoint: u_slot_buffer.macro2[2]$_DFF_P_
   Endpoint: u_slot_buffer.capture[45]$_DFFE_PP_
       12  292.9740  1.8397  1.5694  4.7333 ^ u_slot_buffer.macro2[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        8   68.4627  0.2481  0.8439  5.5772 ^ place20331/X (sg13g2_buf_2)
        1  111.7838  1.4383  1.2012  7.6874 ^ _158820_/Y (sg13g2_a21oi_1)
        1  262.2294  1.3551  1.2089  9.8944 v place17468/X (sg13g2_buf_1)
        1   28.8786  0.6927  1.1270 11.0213 ^ _158841_/Y (sg13g2_o21ai_1)
                                       -1.5756   slack (VIOLATED)

The RTL now keeps one select register for each macro, one-hot, and forms the word as an AND-OR of the macro outputs, per pair first (design review C13). The two-cycle path from the macro clock pins is unchanged. An assertion checks that the one-hot select equals the binary one and that the captured word equals the selected macro's output. The bench (16 of 16), coverage, mutants and the read spacing proofs pass on the new RTL. Flat synthesis went from 46,868 to 46,676 cells.

Slew and capacitance
--------------------

The routed write data nets carried about 1.4 times the capacitance that placement had estimated (u_sample_writer.wr_data[23], 419.6 fF against 300 fF), because they run from the writer to the four channel buffers along the column and detour round it. The SRAM A_DIN pins behind the channel buffers saw slews up to 1.494 ns against 0.595 ns. Placement now runs repair_design with a wire length limit of 700 um and slew and capacitance margins of 20% and 30% ahead of its setup repair (flow/place_repair.tcl). In run closure that found 328 long wires and inserted 354 buffers, and placed setup was -0.210 ns, TNS -2.0 ns. The ECO stage repairs again on extracted parasitics with the same margins.

Clock trunks below Metal4
-------------------------

We listed all 2,203 shapes of run noeco with a copy of the count script that prints every hit. They lie on 436 of the 557 trunk nets, all on Metal2 and Metal3: 1,129 wire segments, 1,055 via pads and 19 patches. 286 segments are longer than 5 um, up to 52 um, and two thirds of those lie east of the column, so they are not pin access. Typical is a net between two of the builder's delay buffers:

.. code-block:: text

   clk net delaynet_110_clk: Metal3 segment (453.98 492.98) to (482.02 493.18)
   clk net clknet_1_1_1_clk: Metal3 segment (885.98 1243.94) to (892.42 1244.14)
   clk net delaynet_38_clk: Metal2 segment (635.90 1062.92) to (636.10 1074.04)

The global router keeps trunk nets on Metal4 and Metal5, but it gives every pin's gcell (7.2 um square) guides on Metal1 to Metal4, and the detailed router keeps to no per-net layer range. A trunk net whose pins lie in one or two gcells, such as a chain of delay buffers, is therefore routed on Metal2 and Metal3 inside its pin gcells. Guides cannot be cut smaller than a gcell, since the detailed router snaps them to the gcell grid. No fix for this has been run yet.

Routing and antennas
--------------------

The SRAM outlines are now blocked on Metal4 before global routing (flow/route_global.tcl), and repair buffers on SRAM pin nets are moved from below the column in every legalization of placement and the tree (flow/column.tcl). Moving every cell on such nets, logic included, took 386 cells of the sequencer and the sample writer out of place and setup from -0.214 to -6.894 ns in the first placement of run closure; only buffers and inverters move now (41 cells).

Diodes were to go in at global route. In run closure the first global route needed 111 extra iterations, and the global router dropped the trunk rule of one net to make room (GRT-0273 on clknet_1_1_1_clk). It then ended with overflow 0. The incremental route after the first 302 diodes ran for more than 40 minutes in maze routing without ending:

.. code-block:: text

   #2  grt::FastRouteCore::mazeRouteMSMD(...)
   #5  grt::GlobalRouter::updateDirtyRoutes(bool)
   #6  grt::GlobalRouter::repairAntennas(odb::dbMTerm*, int, float, bool, bool, int)

A second global route of the same database with a single antenna round (4 threads) stopped in the same place for over 20 minutes. We stopped both. Diodes now go in at detailed routing, as in run full, and the ECO stage's incremental global route takes at most 10 extra iterations.

Detailed route and ECO
----------------------

The detailed route of run closure (8 threads, 41.5 minutes with three antenna rounds: 268, 3 and 1 violations) ended with 14 markers, all shorts of Metal5 via pads against reserved-track blockages over the SRAMs on five nets. With extracted parasitics and the flow SDC the ECO stage read setup -1.499 ns (TNS -21.6 ns) and hold -0.099 ns, against -2.276 ns and TNS -309.7 ns that the global route's estimate had given. The worst paths were again the slot buffer's, now from a one-hot select register:

.. code-block:: text

   Startpoint: u_slot_buffer.select2[6]$_SDFF_PN0_
   Endpoint: u_slot_buffer.capture[17]$_DFFE_PP_
                            3.328    3.328   clock network delay (propagated)
     6    0.342    2.146    1.752    5.080 ^ u_slot_buffer.select2[6]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_1)
     5    0.147    1.220    1.713    6.792 v _158486_/Y (sg13g2_inv_1)
     1    0.148    2.252    2.199    8.991 ^ _159057_/Y (sg13g2_o21ai_1)
     1    0.263    1.362    1.091   10.468 v place16408/X (sg13g2_buf_1)
                            2.926   10.066   clock network delay (propagated)
                                    -1.499   slack (VIOLATED)

Synthesis did not keep the AND-OR per pair: the select bit drives inverted gates of every bit of the word, which placement spread between the channel mouths and the capture register, and the routed wires carried 0.15 to 0.34 pF on cells of the smallest size. The capture register's clock also arrived 0.40 ns before the select register's. The ECO's repairs took the estimate to setup -0.503 ns (4 endpoints, TNS -0.9 ns, still capture[21]) and hold +0.080 ns with 405 hold buffers. Legalization with the untouched cells locked then failed on padding (DPL-0011, 43 cells); with every cell free, 1,659 cells moved and 5,150 nets were routed again. The incremental detailed route stopped on DRT-1010 once more, so the stage routed all 55,673 signal nets again from the guides.

The ECO stage was run four times on this database. The first stopped in legalization (DPL-0011, above). The second routed only the changed nets and stopped at once on wires that the router could not read back (DRT-1010 on three scan_out nets, a slanted Metal2 segment at the north edge), and fell back to routing every net; its first passes left 24,366 and then 8,674 violations, against 18,872 and 2,692 in the flow's own detailed route, and we stopped it. The third routed the changed and port nets only and began with 550,865 violations against the wires left beside the moved cells (538,304 after its second pass); we stopped it. Reconnecting the moved cells' nets for the global router did not change the full route's first passes (24,366 and 8,674 again). The fourth, with every net routed again, was converging slowly: 24,366 violations after its first pass, 4,756 after four, 3,341 after eight and 1,419 after twelve (about 110 minutes, 8 threads). It was still running at the stop, and no figure of it is signed. The incremental route is therefore not usable on this database as the stage stands, and legalization that moves 1,659 cells for 405 hold buffers is the cause to take on next.

Sign-off of run closure0
------------------------

Run closure0 is run closure's detailed route finished without the ECO stage (fill, final database, views), taken through a complete sign-off with ``--record`` (25 minutes, 6 jobs), which wrote runs/signoff.csv:

.. code-block:: text

   OPEN  electrical   1 of 19 items passed, 200 s
   OPEN  slack        25 of 30 items passed, 205 s
           fail setup/func/slow_1p08V_125C: -2.3045 ns (at least 0), u_slot_buffer.select2[6]$_SDFF_PN0_/Q to u_slot_buffer.capture[17]$_DFFE_PP_/D; 206 of 10394 endpoints miss, by 66.57 ns in all
           fail hold/func/fast_1p32V_m40C: -0.10877 ns (at least 0), u_soft_output.remainder[4]$_SDFFCE_PP0P_/Q to u_sequencer.mismatch_count[1]$_SDFFE_PP0P_/SCD; 82 of 10220 endpoints miss, by 2.097 ns in all
   FAIL  clocks       14 of 16 items passed, 342 s
           fail slew/func/typ_1p20V_25C: 362.46 ps (at most 150), u_slot_buffer.select2[2]$_SDFF_PP0_/CLK; 6 of 4945 pins over
   FAIL  routing      5 of 6 items passed, 531 s
           fail rules/Short/Metal5: 2 in .../routing/violations.txt: net19194 and obstruction: ... at 345.920 771.120 um, net19736 and obstruction: ... at 266.120 1535.520 um
   PASS  drc          3 of 3 items passed, 1487 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row fse:record: remove the row
   SIGNOFF FAIL fse (not signed off): 25 passed; failed: routing, clocks, record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

The record row has since been removed, and the clock-pin slew and the two shorts have pending rows of their own. runs/closure0_paths.txt (``make signoff-paths``) holds the ten worst setup and hold endpoints of every mode and corner and the long stages of each worst setup path.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run noeco
     - run closure0
   * - setup, func, slow corner
     - -1.576 ns, 220 endpoints, TNS -49.4 ns (noeco-timing)
     - -2.305 ns, 206 endpoints, TNS -66.6 ns
   * - hold, fast corner
     - -0.152 ns, 196 endpoints
     - -0.109 ns, 82 endpoints
   * - slew and capacitance, slow corner
     - 83 and 39 pins
     - 92 and 13 pins, 2 over fanout
   * - clk skew, slow, routed and extracted
     - 0.717 ns (2.459 to 3.176 ns)
     - 0.489 ns (2.765 to 3.254 ns)
   * - clk skew, fast
     - 0.338 ns
     - 0.312 ns
   * - ring_clk skew, slow
     - 0.060 ns
     - 0.198 ns
   * - trunk shapes below Metal4
     - 2,203
     - 3,182
   * - wires on reserved tracks, abutting padded cells
     - 0 and 0
     - 2 and 0
   * - router markers after detailed route
     - 29 shorts
     - 14, of which 2 are left in the final database
   * - power on the bench workload
     - 53.0 mW
     - 56.8 mW
   * - cells in the layout, utilization
     - 60,766, 57.0%
     - 60,794, 57.7%

Both sign-off runs are without the ECO stage's repair, so the setup figure compares the two structures of the read path with the routed loads unrepaired: the one-hot select did not shorten the path, since synthesis merged the AND-OR into inverted gates spread between the mouths and the capture register, and the select register now drives 381 fF from a cell of the smallest size. The chains of the clock balance add short trunk nets, which raised the trunk count by 979. ring_clk was not balanced, and its skew rose from 0.060 to 0.198 ns for a reason not yet read.

The project's own scripts on closure0: the four-state reset simulation (472 checks, none unknown) and its damaged copy, the scan shift of all eight chains and the netlist with two links swapped, count-rules and its damaged copy (each count raised), the clock figures, and the integration trial (12 of 12 checks pass on the closure0 views, each of the 7 damaged copies refused). count-rules exits non-zero because two of its counts are above zero.

Runs eco5, hm and rc: the ECO's route, the hold margin, the select registers
-----------------------------------------------------------------------------

These runs started from run closure's databases (same synthesis, floorplan and, for eco5, the same routed database), on 8 threads (eco5) and 4 threads (hm, rc).

**ECO legalization (run eco5).** With the untouched cells locked and those within a window of a changed cell left free, the padding check failed on 23, 14 and 8 cells for windows of 8 um and one row, 20 um and two rows, and 50 um and four rows (7,560, 14,734 and 30,212 cells free). The cells that failed stood next to locked padded cells, whose padding the placer does not keep when it places a neighbour. With every cell free, legalization passes, as in run closure (1,659 cells moved). The stage keeps that.

**ECO route (run eco5).** Three findings, each from the tool's own lines:

- In a session that reads the routed database from disk, ``global_route -start_incremental`` and ``-end_incremental`` route nothing: ``[INFO GRT-0009] rerouting 0 nets``, with demand 0 on every layer and ``Routed nets: 0``. ``read_guides`` of the stage's route.guide loads the routes (``Routed nets: 60341``) but still reroutes 0 nets after 55 nets were changed.
- The detailed router, started from the kept wires of every unchanged net (4,821 nets' wires removed), reported ``Number of violations = 551194`` after its first pass, with 374,043 shorts on Metal3 to Metal5 and 118,032 minimum-area markers on Metal2. With a plain global route in the same session, which counts the kept wires as used (979,501 resources and 164,039 demand, against 1,307,009 and 495,589 in the flow's own global route; overflow 168 after 60 extra iterations), it had 154,978 at a third of its first pass. Started from run closure's unchanged routed database, the same router ended its pass with 11 violations. A scan of every net's wire in the database found no slanted segment (0 nets) where the router stopped on DRT-1010 once more (fse_scan_out_0, 3 and 5), so no check of ours can find those nets ahead of the router.
- The ECO stage therefore removes every signal wire and routes globally and in detail again, as the flow's own stages do. On run closure's ECO placement that global route did not converge: its overflow stayed between 356 and 700 through five rounds of 60 extra iterations, in which it took the double-width rule off one trunk net each round (GRT-0273), about 7 minutes a round. The overflow lay east of the column between y = 1,060 and 1,410 um, where the select registers, capture, queue and bus band met. We stopped it after 45 minutes.

**Hold margin at the tree (run hm).** HOLD_SLACK_MARGIN of 0.20 ns in place of 0.05 ns after the tree inserted 3,909 hold buffers in place of 229, for no change in setup (-0.581 ns against -0.580 ns). The routed hold misses of run closure0 were 82 endpoints, so the margin stays at 0.05 ns and hold is repaired on extracted parasitics in the ECO stage.

**Span split of clock nets (run hm, second tree).** Clock nets whose sinks spread over more than 300 um were split, each further group on a copy of the driver at its centre (39 nets, 47 copies). With placement parasitics, clk insertion at the slow corner rose from 3.159 to 3.574 ns to 3.468 to 3.907 ns, register skew from 0.415 to 0.439 ns and SRAM skew from 0.125 to 0.333 ns, since the copies hang on long input wires. We dropped the split.

**Select registers at their mouths (run rc).** The select register of macro k is fixed with the cells on its pair's SRAM pins at the pair's channel mouth for global placement (design review C15). Before and after, the flow's own reports:

.. list-table::
   :header-rows: 1

   * - stage
     - run closure
     - run rc
   * - placed (estimate)
     - -0.210 ns, TNS -2.0 ns
     - -0.185 ns, TNS -0.9 ns
   * - after the tree
     - -0.580 ns, TNS -14.1 ns
     - -0.508 ns, TNS -3.8 ns
   * - global route (estimate)
     - -2.276 ns from select2[4] to capture[21], TNS -309.7 ns, overflow 0
     - -1.228 ns in u_filter_lane_odd's multiplier, TNS -312.4 ns, overflow 0; no slot buffer path among the ten worst
   * - hold at global route (estimate, fast)
     - -0.077 ns
     - -0.771 ns at SRAM 0 A_ADDR[5]

The new hold miss runs from the sample writer's address register (clock at 1.363 ns) to the SRAM, whose clock comes at 1.805 ns on a leaf that serves four macros (367 fF, 0.705 ns slew at the pin at the fast corner); the address has setup to spare, and the ECO repairs hold on extracted parasitics.

Runs ecogrt, cal, r4, r5, eco_v2, eco_v3, trunk2 and r6: wires across the column, the ECO's route
-------------------------------------------------------------------------------------------------

These runs start from the databases of the release runs (release for the ECO experiments, release3 for the readings) and end in run r6, a clean clone of commit 65ac515 on 8 threads, pulled to 7246527 before its ECO stage (below).

**The ECO's global route (run ecogrt).** On the ECO's placed checkpoint of run release, 200 extra iterations with the trunk rule off ended with ``Total 1307009 503563 38.53% 1 / 2 / 34`` after 1,263 s, against 44 after 60 in the release run. With the rule on, the router took it off one trunk net after its first round (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_0_u_passthrough.stage1_clk``) with 42 left; we stopped it. More iterations alone do not clear it.

**The cause: wires across the column (runs ecogrt and cal).** Almost every overflowed gcell lay one or two rows inside an SRAM's pin edge, with one net each on an edge of no vertical capacity (``comment: capacity:0 usage:1 overflow:1``). The nets were those of repair buffers in channels that they do not serve: ``net18960: u_slot_buffer.g_sram[5]...A_DIN[8]@10 1152 u_slot_buffer.g_sram[1]...A_DIN[8]@10 892 *wire18960/X@103 714``, a buffer in the channel of pair 0 driving the data pins of pair 1, and chains such as ``holding_config[76]`` from the ring registers (141, 464 um) through buffers in three channels to the scan output of chain 7 at the north edge. The placement estimate draws such nets straight across the macros, and repair_design strings its long-wire buffers along that line; the routes cannot cross the macros below Metal5 and go round the column's east end. On run release3's final database 474 buffers stood in channels whose SRAM pins they do not drive, 405 of them on nets that reach no SRAM at all. The extracted loads of the nets on the 900 worst setup paths, against the placement estimate of the same nets (run cal, slow corner):

.. list-table::
   :header-rows: 1

   * - net
     - ends apart (HPWL)
     - routed length
     - estimate
     - extracted
   * - _067933_ (into capture[13])
     - 178 um
     - 970 um, 574 um of it on Metal5
     - 31 fF
     - 168 fF
   * - _067803_
     - 363 um
     - 1,625 um
     - 63 fF
     - 256 fF
   * - net18995 (holding_config[76] chain)
     - 487 um
     - 1,766 um
     - 84 fF
     - 291 fF
   * - net12547 (into product_im[25])
     - 1,327 um
     - 2,617 um
     - 230 fF
     - 384 fF

In all, those 3,064 nets carried 26.55 pF extracted against 23.54 pF estimated; the long ones carried up to five times their estimate.

**Fix: buffers out of the channels that they do not serve.** A buffer in a channel stays only if every SRAM pin on its nets lies in that channel; otherwise it moves to the column's east edge, at the mean height of its nets' SRAM pins or at its own height, after each repair of the placement, tree and ECO stages (flow/column.tcl). In run r6 the placement repair moved 564 and then 105, the tree stage 54 and 51, the ECO 144. The flow's global route then needed 82 extra iterations for overflow 0 (60 left 1, on a bus input over the column, run r5), with a total wirelength of 4,556,397 um against 4,663,296 um in release3, and the ECO's global route ended with overflow 0 (``Total 1300037 479766 36.90% 0 / 0 / 0``; run eco_v2 on the release database, before the other changes, left 5 after 100 iterations).

**Far clock pins (run r4, r5).** The tree builder hung ``u_slot_buffer.select2[3]`` and ``select2[7]`` at their mouth (y = 1,845 um) on branch nets whose buffers stood 1,409 and 1,020 um away; no leaf of their ungated tree lies within 700 um. A register clock pin more than 400 um from its driver now moves to the nearest register leaf of the same source within half the distance, and where that leaf's buffer is still more than 400 um away, a copy of it beside it, hung on the net ahead, drives the pin (flow/clock_trunks.tcl): ``Clock reach: u_slot_buffer.select2\[3\]$_SDFF_PP0_ from clknet_5_23_0_clk_regs (1409 um) to clknet_leaf_42_clk_regs (460 um)``, one copy each for select2[3] and [7], and u_regressor.first_word[36] from 672 to 162 um. A first version chained the copy on the leaf itself, which made those two pins the latest of the tree by 0.16 ns at the tree stage (run r4, 3.755 ns); hung on the net ahead, the latest tree-stage arrival is 3.688 ns against 3.717 ns in release3.

**Hold at the SRAM pins.** The routed hold misses at the SRAM address pins came from the sample writer and the sequencer (``-0.113 ns``, library hold time 0.350 ns, fast corner), with 0.64 ns of setup at the slow corner on the same pins. For the tree stage's hold repairs the SRAM clock pins carry a hold uncertainty of 0.28 ns in place of 0.05 ns, taken off before the stage ends: 253 hold buffers in place of 179 (run r6).

**The ECO's antenna rounds (run eco_v3).** The incremental route after the diodes marks the guides of the nets it reroutes as congested, and the detailed router refuses them (DRT-0352 in the release run). The ECO now writes those nets' guides again without the mark (flow/eco_route.tcl): ``ECO: congestion marks taken off the guides of 100 nets``, then 4, and ``Found 0 net violations``. The run then stopped on the stage's own marker count (an exec of grep with a shell operator, now read in Tcl), with 16 markers, all shorts of Metal5 steps over the pin edges of SRAMs 4 and 6 across reserved-track blockages and a VSS strap (y = 771 to 780 and 1,535 to 1,541 um), the class of release3's two shorts. For the ECO's route, Metal5 is now blocked 10 um deep along each SRAM's pin edge.

**Trunks below Metal4, attempt 1 (run trunk2).** The global router's Metal2 and Metal3 guides of the 875 trunk nets were removed before the detailed route of release3's global route (5,039 guides). The detailed router refused them: ``[ERROR DRT-0218] Guide is not connected to design for net clknet_1_0_0__091248_`` on most trunk nets, since a pin on Metal1 needs guides on every layer up to the trunk. Guides therefore cannot keep a trunk off Metal2 and Metal3 in its pin gcells, where the count's shapes lie; this attempt is dropped.

**Run r6: the flow and the ECO stage from a clean clone.** Commit 65ac515, cloned into an empty folder, ``make signoff FSE_THREADS=8`` from 10:59 UTC. Its stages to the detailed route gave the same figures as run r5 (placed -0.185 ns, TNS -1.4 ns; after the tree -0.520 ns, TNS -3.8 ns, hold +0.050 ns with 253 hold buffers; global route -1.553 ns, TNS -368.2 ns, overflow 0 after 82 extra iterations; detailed route with 448, 12 and 1 diodes in its antenna rounds, 23 router markers). The ECO stage ran three times on that router database, each time a fix was found; between the runs only the ECO stage's scripts changed, and the checkout was pulled to the commit named:

.. list-table::
   :header-rows: 1

   * - ECO run
     - commit
     - repair estimate on the old routes
     - global route
     - after its own route (flow SDC)
     - outcome
   * - 1
     - 65ac515
     - setup -1.114 ns and hold -0.132 ns before; the same repair as run 2
     - overflow 8 (no Metal5 blockage along the pin edges yet)
     - not reached
     - stopped by hand in its detailed route, since the stage's marker count would have failed (run eco_v3)
   * - 2
     - 7246527
     - setup 0.000 ns, hold +0.080 ns; 53 cells sized up, 331 hold buffers
     - overflow 0
     - setup -0.898 ns, hold -0.081 ns, 0 router markers, antenna rounds 1 net then 0
     - sign-off: setup -1.637 ns, hold -0.069 ns; DRC failed on 48,358 Metal2 areas under the minimum (the patches lost to the closing extraction)
   * - 3
     - d6231dc
     - setup -0.058 ns, hold +0.080 ns (corners on scaled SPEF); 158 cells sized up, 43 buffers, 369 hold buffers
     - overflow 6 after 100 extra iterations
     - setup -1.507 ns, hold -0.201 ns, 4 router markers, antenna rounds 88 nets, 2, then 0
     - the database of the sign-off below

The detailed route after the third ECO's global route took its guides through six overflowed gcells as they were, as the first detailed route of the release run had; the congestion marks are taken off only ahead of the antenna rounds. Runs 2 and 3 of the stage took 26 and 35 minutes.

**What the ECO does not do.** Its repair is right on the routes it reads: the estimate of -0.058 ns came out at -1.507 ns once every net had been routed again, with the worst path again on the select path (``u_slot_buffer.select2[4]`` to ``capture[40]``, an inverter of the smallest size driving 0.30 pF on its new route in ECO run 2). The routes of nets the repair did not touch change too, so the repair does not converge by rounds; the way on is an incremental route of the changed nets only, which needs the global router's state of a session that has routed the design (the flow's global route stage), not one that reads the routed database (run eco5).

**Sign-off of run r6** (``signoff run signoff/fse.toml``, 8 jobs, with the earlier record and pending rows):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   OPEN  electrical   9 of 19 items passed
           fail slew/func/slow_1p08V_125C: 59 pins over; worst _158778_/A 5.344 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 16 pins over; worst place18691/X 523.6 fF (at most 300)
   OPEN  slack        27 of 30 items passed
           fail setup/func/slow_1p08V_125C: -1.5067 ns (at least 0), u_slot_buffer.select2[4]$_SDFF_PN0_/Q to u_slot_buffer.capture[40]$_DFFE_PP_/D; 199 of 10394 endpoints miss, by 52.13 ns in all
           fail hold/func/typ_1p20V_25C: -0.099448 ns (at least 0), u_sample_writer.wr_word[2]$_SDFFE_PP0P_/Q to u_slot_buffer.g_sram[6].u_sram.u_macro/A_ADDR[0]; 4 of 10220 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.20077 ns (at least 0), ... to u_slot_buffer.g_sram[6].u_sram.u_macro/A_ADDR[0]; 8 of 10220 endpoints miss
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row fse:clocks: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row fse:routing: remove the row

The clock pin slew (the select registers on far branch nets) and the router's shorts over the SRAMs are gone, and their pending rows are removed; hold in shift mode passes. The project's scripts on the same database: reset 472 checks, none unknown; scan 8 of 8 chains; integration trial 12 of 12 with every damaged copy refused; counts ``clock_trunk_below_metal4 3425``, ``reserved_track_wires 0``, ``abutting_padded_cells 0``; clk skew 0.514 ns at the slow corner (2.954 to 3.468 ns), SRAM skew 0.237 ns, ring_clk 0.225 ns, clk 0.328 ns at the fast corner.

With the pending rows of clocks and routing removed and slack, electrical and the trunk count brought to r6's figures, ``signoff run signoff/fse.toml --record`` (12 jobs) on the same database ended ``SIGNOFF OPEN fse (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record`` and wrote runs/signoff.csv. CI on a clean clone of f823b01: ``ci: 7 passed, 0 failed`` (652 s of steps).

Runs e4, g1, cts and r7/r8: repair on the global routes, an incremental ECO, the tree's late end
--------------------------------------------------------------------------------------------------

Run r6 showed that repair on the routes of one session does not survive a new route of every net. These runs move the repair to where the routes are made, and try the ECO with an incremental route.

**ECO with an incremental route (run e4).** On r6's router database, the ECO stage now removes the signal wires and routes the unchanged design globally first, in its own session, then makes its edits between ``global_route -start_incremental`` and ``-end_incremental`` and routes every net in detail along the guides (flow/eco_route.tcl). A guide file read back with ``read_guides`` would have been quicker, but it loads no demand (``Total 1307009 185`` after two rerouted nets), so the changed nets would route as if the block were empty. The stage's own figures:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - before (extracted, scaled corners)
     - setup -1.737 ns, hold -0.138 ns
   * - global route before the edits
     - overflow 0, ``Total 1300037 471389 36.26%``; guides of 9,829 of 60,165 nets differ from the router database's
   * - repair
     - setup estimate -0.200 ns (79 cells sized up, no buffer), 36 buffers for slew and capacitance, 483 hold buffers
   * - legalization
     - 2,183 cells moved, at most 66.4 um; 125 buffers moved out of channels
   * - detailed route
     - 0 markers, 175 diodes in two antenna rounds, 41 minutes for the stage
   * - after
     - setup -2.673 ns (TNS -51.4 ns), hold -0.045 ns

Hold came out close to its estimate, setup did not. The worst path is again the select path (``u_slot_buffer.select2[4]`` to ``capture[39]``), with the same cells as before the ECO but longer routes. The AND-OR output ``_067323_`` runs from (636, 1217) to (686, 1421) um, 254 um apart, and was routed 597 um long out to x = 851 um before the ECO and 1,179 um out to x = 1,145 um after it; ``net18608`` went from 929 to 1,403 um. Every cell that legalization moves has its nets routed again, and east of the column between y = 1,060 and 1,440 um, where the SRAM pin nets, the read mux, the capture register and now the hold buffers meet, the router finds room only 300 to 500 um further east. An ECO that moves two thousand cells there cannot keep its repair, with either kind of route.

**Repair on the global routes (runs g1 and r7).** The flow now repairs in the global route stage, in the session that routed (flow/route_global_repair.tcl): setup first, then hold with 0.15 ns of extra hold uncertainty at the SRAM clock pins, each in an incremental round that legalizes and routes the changed nets again. The stage's own repair (SKIP_INCREMENTAL_REPAIR) stays off. Three faults were met on r6's tree database:

- ``remove_buffers`` for the repair's rebuffer chains crashed the router in incremental mode (``Signal 11`` in ``grt::GlobalRouter::removeNet``), in the round that made the chains (run g1) and in a round of its own (run r7, first try). The chains now stay.
- The hold repair stopped with ``[ERROR GRT-0232] Routing congestion too high``, since each ``global_route -start_incremental`` clears ``-allow_congestion`` (run r7, second try). It is now given with each round.
- The setup round alone takes 16 minutes: ``Repairing 604 out of 604 (100.00%) violating endpoints``, 1,209 buffers, 1,277 cells sized, then ``rerouting 2803 nets`` and ``Global route repair: setup -0.886 ns, hold -0.365 ns`` on the global routes, against -1.553 ns and -0.372 ns before. The worst path left is ``u_phase_tracker.z_data`` to ``u_soft_output.high_im[22]``, about 40 gates of the soft output's arithmetic, which no round moved from -0.862 ns.

**The tree's late end (runs cts v1 to v5).** Read on r6's databases, the SRAM clock pins were 0.25 to 0.35 ns later routed than at the tree stage, the soft output gate's branch 0.24 ns earlier. The tree builder had hung the eight SRAM clock pins on three leaves with a dummy load each in the pin channels, the global route stage then moved those buffers to the channel mouths, and each leaf ran from a mouth into up to four channels. Ten of the 14 extra loads of ``clknet_leaf_0_clk``, read in r6's open items as registers, are antenna diodes and a dummy load; the only registers on SRAM leaves were select2[3] and [7], hung there by the ECO. The builder also hangs single registers on 37 nets that drive further buffers, and the balance chained their drivers, which made the siblings late (``clknet_leaf_42_clk_regs``, 3.634 ns). The tree stage now gives each SRAM clock pin a leaf buffer of its own at the column edge, moves registers on trunk nets to a leaf of their own, moves the clock buffers to the mouths before the balance, removes the builder's series delay stages above branches that are late, and balances on a clock wire estimated on Metal4 and Metal5 (flow/post_cts.tcl, flow/clock_balance.tcl, flow/clock_trunks.tcl). Against the global route parasitics of the same flow, the Metal4 estimate had been 0.11 ns late on the mean and off by 0.025 ns from sink to sink, the two layers 0.018 and 0.013 ns.

.. list-table::
   :header-rows: 1

   * - tree (r6's placement)
     - clk arrivals at the tree stage
     - clk arrivals at the global route
     - tree stage setup, TNS, hold
     - clock buffers
   * - r6
     - 3.324 to 3.688 ns (0.364)
     - 3.191 to 4.000 ns (0.809)
     - -0.520 ns, -3.78 ns, +0.050 ns
     - 1,777
   * - v1 (leaves, mixed nets, mouths, late stages)
     - 3.339 to 3.505 ns (0.166)
     - 3.189 to 3.501 ns (0.312)
     - -0.372 ns, -1.90 ns, +0.047 ns
     - 1,516
   * - v3 (v1 and the two-layer estimate), taken
     - 3.220 to 3.401 ns (0.181)
     - 3.247 to 3.462 ns (0.215)
     - -0.482 ns, -2.62 ns, +0.050 ns
     - 1,518
   * - v4 (v3 balanced to the median)
     - 3.040 to 3.207 ns (0.167)
     - 3.057 to 3.318 ns (0.261)
     - -0.392 ns, -2.32 ns, +0.045 ns
     - 1,488

A variant with a buffer after the far gates (v2) evened the soft output branch but cost setup, and is dropped. The SRAM pins are still 0.12 to 0.15 ns above the median at the global route, on one trunk (``delaynet_7_clk``, 680 um up the column's east edge) whose stage is 0.09 to 0.1 ns slower routed than estimated, for a reason not found. The global route setup of these variants (-1.3 to -2.4 ns before repair) moves with data paths, not with the tree.

**Trunks below Metal4, attempts 2 and 3 (runs trunk3 and trunk4, on r6's global route).** Attempt 2 pre-routed each trunk pin as a stack of Via1, Via2 and Via3 to a free Metal4 track, written into the net's wire ahead of the detailed route: ``Trunk stacks: 877 nets, 2563 pins, 2555 stacks, 8 pins without a stack``. The detailed router routed as if they were not there and kept none (``stacks kept 0, lost 2555``; 19,122 violations after its first pass against r6's 18,887), so pre-routed stacks cannot hold a trunk off Metal2 and Metal3 either. A second pass on r6's detailed route, with the trunk wires removed and Metal4 as the lowest routing layer, gave the count 0 but 8,574 router violations on the trunks against the wires already in place, still 6,464 after three passes, and 378 wires on reserved tracks; it was stopped. Attempt 3 routes the 877 trunk nets alone first, on Metal4 and Metal5 with the other nets' guides held back (85,722 um of trunk wire, none on Metal2 or Metal3, 137 violations after ten passes, all Metal4 spacing, and 17 wires on reserved tracks), and then the flow's own detailed route of every other net. The count on the trunk-only database is 0. The flow's route after it had not finished when this record was written, so the count, the router's violations and the antenna rounds of attempt 3 on a finished route are not known; it is not part of the flow.

**Run r8: the new tree stage with the repair on the global routes.** Commit f98ee8e's tree stage on r6's placement (stages to placement copied from r6, whose flow files they share), then the global route stage of later commits (dd06493 for the figures below). The tree stage gave the figures of variant v3 (``Clock balance clk after: 3.216 to 3.391 ns``; setup -0.482 ns, TNS -2.6 ns, hold +0.050 ns) with 8 SRAM leaf buffers and 37 leaves split from trunk nets. The global route took 207 s and ended with overflow 0 (``Total 1307009 488030 37.34% 0 / 0 / 0``, 4,540,442 um) and ``Global route repair: before, setup -2.438 ns, hold -0.002 ns``, against -1.553 ns and -0.372 ns in r6: hold at the SRAM pins is met on the global routes with the new tree, setup is not. The setup round over all 645 violating endpoints fixed its worst path (-0.733 ns, the soft output's arithmetic) in the first minutes and then worked through the rest one endpoint at a time; after 80 minutes it stood at TNS -104 ns with 1,054 cells sized and 1,184 buffers added and had not ended, and we stopped it. The round now repairs the worst 20% of the endpoints (FSE_GRT_REPAIR_TNS); its second start followed the same steps as the first (``1640* ... -0.733 -183.4``, the same line in both), so the share shortens only the end of the round. It ended after 24 minutes (``Repairing 129 out of 645 (20.00%) violating endpoints``, 748 cells sized, 654 buffers, ``rerouting 1677 nets``) at ``Global route repair: setup -0.781 ns, hold -0.001 ns`` on the new global routes, against -0.886 ns and -0.365 ns after the same round on r6's tree (run r7).

The hold round then inserted 18 hold buffers, and its legalization moved 75 band port cells east of the column and 77 buffers out of channels (``max displacement 71.4 u``), after which ``rerouting 1376 nets`` gave ``Global route repair: after, setup -3.602 ns, hold 0.076 ns`` (TNS -151.5 ns). The worst path is the select path again (``u_slot_buffer.select2[4]`` to ``capture[31]``), with the placement stage's own buffers, none of which the setup round had touched, and an o21ai_1 whose rerouted output now carries 0.371 pF (slew 5.54 ns). Each incremental round therefore moves the select and read mux nets east of the column to new detours, as the ECO of run e4 did; the repair there does not converge while that strip has no routing room. We stopped r8 before its detailed route, and the repair on the global routes is off by default (FSE_GRT_REPAIR=0) until it does.

Open after this run
-------------------

Brought up to date after runs e4 and r8. r6 is still the latest complete run, and its sign-off figures stand until a run with the commits after d6231dc has been through the detailed route and the sign-off.

- Setup and hold: r6 signed off at -1.507 ns and -0.201 ns. With the new tree and the repair on the global routes, r8 reached -0.781 ns and -0.001 ns on its global routes after the setup round, and -3.602 ns and +0.076 ns after the hold round, whose legalization routed 1,376 nets again. The cause common to r6's ECO, e4 and r8 is the routing room east of the column between the channel mouths, where every net that is routed again detours by 300 to 500 um. The next step is to give that strip room (a lower cell density beside the column, or the read mux and capture placed further east) before any repair that routes again. The soft output's arithmetic (``u_phase_tracker.z_data`` to ``u_soft_output.high_im[22]``, about 40 gates, -0.733 ns on the global routes) is a second, separate limit.
- The ECO stage: the incremental route holds hold (-0.045 ns in run e4) but not setup (-2.673 ns), since legalization moves thousands of cells whose nets are then routed again through the crowded strip east of the column. FSE_ECO_SETUP=0 runs its hold repair alone, for a design repaired on its global routes; not yet run.
- Slew and capacitance: r6's 59 and 16 pins; the repair on the global routes sees the routed loads, not yet checked on a routed database.
- The tree: 0.215 ns of clk spread on the global routes with the new tree stage (variant v3, against 0.809 ns in r6); the routed, extracted skew is not yet measured. The SRAM pins are the late end, 0.12 to 0.15 ns above the median.
- The trunk count: 3,425 shapes in r6. Attempts 1 (guides) and 2 (pre-routed via stacks) were refused or discarded by the router; attempt 3 (trunks routed first on Metal4 and Metal5) gave 0 on the trunk-only route, and the route of the other nets after it is not finished.
- Design review C14 (the pin groups that abutment covers).
