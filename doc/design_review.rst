Brioude-FSE design review
=========================

The block plan was reviewed before any design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below was shown with a failing case, and the plan was fixed before the RTL was written. A second reading of the plan against the requirements gave findings S1 to S5, which were also settled in the specification before the RTL. No requirement was eased.

Bench runs are named as the bench's plusargs (``test=workload``). The bench is tb/fse_tb.sv, the reference model model/fse_model.py and the flow runs are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The step between windows is 2 - N. At 28 or 36 taps it is a multiple of 4, so one macro is read on consecutive cycles (N = 18, s = 100: word 108, then word 92, both in macro 0). The second read changes the data out before the two-cycle capture, and the multicycle exception would hide it.
     - serious
     - Word 0 of window s+1 comes from a register loaded in window s, so there is no read at a window boundary. Jumps read their first word, and their step is odd.
     - formal proof of the read spacing rule at TAPS 24, 28, 32, 36 (formal/); assertion in ``fse_sequencer``, live in every bench run
   * - R2
     - The loop bound L + M <= N - 1 is one cycle too strict. With it, 24 taps (L + M = N = 12) does not elaborate.
     - serious
     - The write-back may land in the head register in the cycle the filter reads it, so the bound is L + M <= N.
     - elaboration at TAPS 24, 28, 32, 36; bench against the model at the chosen TAPS
   * - R3
     - A stall at a symbol boundary splits symbols in flight. With the tap bank and the tracker on separate gates, a 3-cycle stall updates the wrong pairs and the output departs from the model.
     - serious
     - One registered advance enable freezes the whole engine, and the engine clock gate follows it.
     - ``test=stall,seed=1``, ``test=stall,seed=2``: random ``llr_ready``, bit for bit
   * - R4
     - A core reset breaks the terrestrial bus: with a word every cycle and ``rst_n`` low for 10 cycles, 14 words are lost. Asynchronous assertion also drops ``llr_valid`` mid-cycle.
     - serious
     - The pass-through has no reset. Resets are synchronized on both edges and act synchronously (see S2).
     - ``test=passthrough``, ``test=core_reset``; four-state reset simulation
   * - R5
     - Configuration is not atomic, and a ring reset tears it. A pilot word rewritten byte by byte is refused after the first byte for up to 23,893 cycles, and a ring reset during a transfer changes the data under the core's capture.
     - serious
     - Ring registers are always writable. Commit copies them into a holding set that ``ring_rst_n`` does not clear and opens the transfer. The core stages the set and applies it at a slot start. A commit while busy is refused, the frame says so, and a busy bit can be read.
     - ``test=ring``, ``test=ring_reset``
   * - R6
     - There is no slot alignment. After a core reset in mid-stream the writer restarts at an arbitrary sample (sample 517, pairing off by one) and trains on data forever.
     - serious
     - The upstream starts a slot at the first valid sample after the enable (an integration requirement). A pilot mismatch counter makes misalignment visible.
     - ``test=misaligned``; integration notes in the interface specification
   * - R7
     - The platform's track grid has the Metal4 and Metal5 pitches swapped, so blockages and straps miss the router's tracks, and a 75 um bus band holds only 117 free tracks for 129 nets.
     - serious
     - Own track grid at the LEF pitches, every script reads period and offset from the database, bus band of at least 90 um, sample band of at least 17 um.
     - placed-design check in CI (scripts/check_placed.tcl); manufacturability count on the routed database (open until routing)
   * - R8
     - Padding narrowed to signal pins would leave nand2_1 (five LEF pins with supplies) unpadded, so the count would see abutting padded cells.
     - minor
     - Pad every cell with five or more LEF pins, supplies counted. Padding and count share one query.
     - placed-design check in CI (scripts/check_placed.tcl); manufacturability count (open until routing)
   * - R9
     - With the platform's 40 um halo an 80 um pin channel has no rows, and one tie per pin would need about 490 tracks against 291.
     - minor
     - Pin-side halo of about 10 um, ties shared up to fanout 8, control registers and leaf buffers in the channel.
     - global route overflow (runs/route-trial.rst, runs/grt-diagnosis.rst); open until global route has no overflow
   * - R10
     - The NCO phase at the start of the tracking pass is 65 symbols of frequency ahead (0.14 rad at 2 kHz), and the transient enters the noise estimate.
     - minor
     - Superseded by S1: the tracking pass starts from the trained phase wound back by 64 symbols of frequency.
     - ``test=cfo``; model self-check
   * - R11
     - The register that keeps word 0 of a window for the LMS lanes is overwritten before cycle L of the next window.
     - minor
     - Its own register, loaded so that it holds the word at cycle L.
     - every bench run against the model
   * - R12
     - Status is stale after a core reset, since no slot ends while disabled. A frame cut by a node's ring reset misparses, because frames have no start marker.
     - minor
     - Snapshot with the enabled flag cleared when the core reset ends. A cycle without a strobe ends a frame, and short frames are passed on unchanged and not executed.
     - ``test=core_reset``, ``test=ring_reset``
   * - R13
     - Slot cycle figures left out the flush windows and the reciprocal (19,674 at N = 18, not 19,584).
     - minor
     - Figures corrected.
     - ``FIGURE slot_cycles`` from ``test=workload``
   * - S1
     - Clearing the NCO at the start of each pass discards the phase that the taps were trained with. At a 1.465 kHz offset (90 degrees a slot) each pass restarts 90 degrees out, and the pull-in adds about 0.155 to the mean pilot error power. With a true noise power of 0.05 the estimate is four times too high and every LLR a quarter of its size. A model written from that plan agrees with the RTL, so a bit-exact bench alone would pass.
     - serious
     - The training pass starts from the previous slot's final phase, the tracking pass from the trained phase minus 64 times the loop frequency, and the data pass continues from the tracking pass. Phase and frequency are cleared only at reset and enable.
     - model self-check of the noise estimate and LLR size at 1.465 kHz against no offset; ``test=cfo``
   * - S2
     - Asynchronous reset assertion reaches ``llr_valid`` and ``ring_out_strobe`` through their data inputs. When ``rst_n`` falls just before a clk edge, the FIFO state clears and the ``llr_valid`` flop's input changes inside its setup window, and a mid-cycle reset changes ``llr_data`` under a valid pair. Recovery and removal checks cover only the release.
     - serious
     - Both edges of each reset pass through a two-flop synchronizer, and the result resets the whole domain synchronously, with the clock gates open during reset.
     - ``test=core_reset``, ``test=ring_reset``; four-state reset simulation; crossings check (raw resets reach only synchronizers)
   * - S3
     - A stall leaves a read word on an SRAM output that the writer may disturb. The advance enable drops after a read and before its capture for 100 cycles, and the writer, barred only in the cycle after the read, writes that macro while the word is uncaptured.
     - serious
     - A read is issued only in a cycle in which the engine advances. Every issued read is captured two cycles later whatever the stall and held in a two-entry queue. The writer never takes a macro in the cycle of its read or the cycle after.
     - ``test=stall,seed=1``, ``test=stall,seed=2``
   * - S4
     - An overrun can stop the engine with the tap bank partly rotated (frozen in window cycle 5), and the next slot then starts at window cycle 0 with its taps displaced by five symbols.
     - serious
     - After an overrun the engine finishes the window in progress and one flush window without waiting for the FIFO, then starts the next slot.
     - ``test=overrun``: pair count, erasures, counter and recovery of the following slots
   * - S5
     - A short core reset can lose the status snapshot that reports the engine as disabled. The ring samples the status request high before and after the reset without seeing it low, so it never copies the reset snapshot, and FLAGS still shows the engine enabled.
     - minor
     - After a core reset the core holds the status request low for 40 clk cycles and then until the synchronized acknowledge is low, then sends the reset snapshot.
     - ``test=core_reset`` (reset pulsed right after a snapshot)

Changes from runs
-----------------

The RTL, the bench and the trial runs changed the plan where it proved wrong. Each change below kept every result bit and every requirement.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - id
     - what the plan said and what showed it wrong
     - change
     - shown by
   * - C1
     - Read data reaches the engine two steps after the read. The macro reads at the edge after the request and the capture samples two edges later, so the word is there a step later.
     - read lead of three engine steps; the two-entry queue holds what a stall leaves
     - ``test=stall`` runs, read spacing proof
   * - C2
     - P = 4. The first RTL version missed the clock by 2.8 ns before placement between the tap bank, the word and the first multiplier stage.
     - the filter word is registered before the multipliers, P = 5, L = 9 and M = 3 unchanged
     - placement runs in runs/trial-placement.rst
   * - C3
     - A flush window has no read. The regressor of a pass's last symbol comes from the reads of the following window, so the last update would have no words.
     - a flush window after a symbol window reads words 1 to N-2 of the next window position
     - every bench run against the model; read spacing proof covers these reads
   * - C4
     - The reciprocal takes up to 2N cycles.
     - the division starts in the tracking flush and ends within one window, R = N
     - ``FIGURE slot_cycles``
   * - C5
     - Each per-symbol product has its own multiplier. Trial synthesis gave 55,291 cells against the planned 32,000.
     - one multiplier derotates y and rotates e back three steps later; the LLR products and the error squares share two multipliers (48,668 cells at 32 taps)
     - runs/trial-synthesis.rst
   * - C6
     - TAPS 32 planned. The tap count changes the size by 1.4% between 24 and 32.
     - TAPS 24, the allowed value nearest the planned size
     - runs/trial-synthesis.rst
   * - C7
     - The bus crosses the column on Metal5 in its band. The global router gave a macro with Metal4 obstructions no Metal5 capacity either, so the bus and sample nets detoured over the macros (overflow 10,840).
     - the flow reads a run-time copy of the SRAM abstract without its Metal4 obstructions and lays them as block-level Metal4 blockages in each macro's orientation (overflow 1,450 on the same database)
     - runs/grt-diagnosis.rst
   * - C8
     - Pin channels of about 80 um with rows for logic. The global placer filled them with about 900 cells each, whose nets left through the channel mouths and crossed the SRAMs on their Metal4 gaps, and a mouth gave about 200 routing resources for about 200 SRAM nets alone (overflow 2,964 after five extra iterations).
     - channels of 140 um with soft placement blockages, so that only ties and repair buffers are legalized beside the pins and the SRAM nets leave by the mouths
     - runs/route-channels.rst
   * - C9
     - Column centred in height. With the channels blocked, the placer put the band ports' loads and much other logic into the rows above and below the column and joined the two groups by wires straight across the macros (overflow 3,960 after five extra iterations, wires from y 35 to y 1,827 um).
     - the column is flush with the north core edge, so only the rows below it remain west of its east edge; the band input pins are shown at the column's east edge during global placement; the test pins stand on the north edge east of the column
     - runs/route-channels.rst
   * - C10
     - Cells on the SRAM pins placed by distance across the macros. Cells on the pins of the lower pairs went to the rows below the column, and write data and address nets ran up across the macros to the other channels (overflow 293 after 60 extra iterations).
     - the cells one net from a pair's pins are fixed at that pair's channel mouth during global placement, and every net shared between channels gets one buffer at each channel mouth
     - runs/route-channels.rst
   * - C11
     - Metal4 over the column belongs to the macros, laid as the SRAM abstract's Metal4 obstructions. The global router still counted tracks in the gaps of those obstructions, where the SRAMs' Metal4 supply pins lie, and the detailed router left 29 shorts on four nets there after 64 iterations (run full).
     - the ECO stage blocks each SRAM's whole outline on Metal4 and routes again every net whose Metal4 guides crossed a macro
     - runs/full.rst
   * - C12
     - The functional SDC left scan_en free and timed on ``clk``. Sign-off then timed it into the ``ring_clk`` flops and clock gates at the core period (setup -8.87 ns, 4,373 endpoints, run full), which is no functional path.
     - the functional SDC holds scan_en low, as in functional use, and the shift SDC times it at the shift period; the flow SDC frees it again so that the shift paths keep their hold repair
     - runs/full.rst
   * - C13
     - The slot buffer's read mux is selected by a 3-bit register (macro2) one cycle ahead of the capture. That single-cycle path drove 384 mux inputs spread over about 1,500 um of column and missed by 1.576 ns at the slow corner (220 endpoints, TNS -49.4 ns, run noeco-timing). This change was made after the RTL freeze.
     - one select register for each macro (select2), one-hot, and the read word as an AND-OR of the macro outputs, taken per pair at its channel first. The two-cycle path from the macro clock pins is unchanged. An assertion checks that select2 is one-hot with macro2 and that the word equals macro2's output at every capture.
     - runs/closure.rst
   * - C14
     - Two instances abutted west to east join the bus pin to pin, but the west instance's soft output pins (Metal3, east edge) and the east instance's sample pins (Metal5, west edge) then face a neighbour whose abstract obstructs Metal1 to Metal3 and every Metal5 track except the reserved ones, so neither group can be reached. Found while writing the integration notes. With the instances abutted, the integration trial finds all 39 of these pins with the other instance's obstruction in front of them.
     - no change to the block, since the requirements fix both groups to these edges. The chip leaves a channel of at least 10.56 um (22 Metal4 pitches) between the instances, joins the bus across it by straight Metal5 wires at each bit's own y, and takes the 39 other nets out along it on Metal2 and Metal4. At 21 pitches the channel holds 38 tracks for 39 nets.
     - integration trial, check ``channel_routes`` (router clean at 10.56 um on the views of run r9; case ``abutted`` of ``make integration-trial-bad`` fails it at 0 um); ``make integration-channel``; doc/integration.rst
   * - C15
     - After C13 the select path still missed by 2.305 ns at the slow corner (run closure0). The placer had put six of the eight select registers together near the column's middle, so each drove the gates of its macro's word at a channel mouth up to 600 um away (381 fF on a cell of the smallest size), and one clock net reached two of them 780 um apart (clock pin slew 362 ps).
     - for global placement the select register of macro k is fixed with the cells on the pins of its pair (k mod 4) at that pair's channel mouth, like the other interface cells, and released afterwards (flow/sram_anchors.tcl). No RTL change. At global route the slot buffer left the ten worst setup paths (worst -1.228 ns, in a multiplier, against -2.276 ns from select2 in run closure; run rc)
     - runs/closure.rst
   * - C16
     - After C13 and C15 the select path still crossed the column in one cycle: select2 drove its macro's AND-OR at the mouth, and the pair words were ORed near the capture register up to 700 um away. Its routes detoured through the crowded rows east of the column each time nets were routed again, so its setup moved by up to 3 ns between runs (-1.507 ns in run r6 with a sg13g2_buf_1 driving 523 fF, -2.673 ns after the ECO of run e4, -0.779 ns at global route in run r9). This change was made after the RTL freeze.
     - each pair has its own 48-bit capture register at its mouth behind a 2:1 mux, loaded when one of its two select bits is set; select2 is now set only for a read (zero otherwise). A 4-bit register records the pair of the captured word, and the word crosses the column from the pair registers as an AND-OR. Latency and behaviour at the ports are unchanged. The pair registers are fixed with their pair's interface cells for global placement. At global route the worst path from select2 has +4.055 ns and the slot buffer's worst register +0.598 ns (run r10), against -0.779 ns and -1.001 ns in run r9 on the same flow. An assertion checks each captured word against the read macro's output one cycle later, and fails when the pair register is indexed wrongly.
     - runs/closure.rst
   * - C17
     - A stall of llr_ready over 69 slots or more lost owed erasures. While erasures are owed the engine waits at its next data window, so every slot of the stall overruns and adds 960, and the 16-bit count saturated at 65,535. With 71 slots stalled at the fastest sample spacing, 68,156 erasures were owed at the release and 65,535 came out, then the next slot's real pairs while 2,621 were still owed, so a deinterleaver that frames by 960 pairs lost step. This change was made after the RTL freeze.
     - the count of owed erasures is 64 bits wide without saturation, which no stall that the block can meet fills
     - the long stall (at least 71 slots stalled at a sample every 4 cycles, then every slot checked for 960 pairs in order), run after ``test=overrun`` in the sign-off bench on RTL and netlists, and alone at TAPS 24 and 36 by ``make bench-long-stall`` in CI. It fails on the 16-bit count at both tap counts (3,517 and 3,580 owed erasures lost).
   * - C18
     - The shift SDC timed ``scan_en`` against ``clk`` only, and its hold false path from ``clk`` to ``ring_clk`` then covered the paths from ``scan_en`` into chain 7 and the ring domain's clock gates, which are neither synchronized nor held data. Their hold was checked in no mode, and the flow repaired none.
     - ``scan_en`` gets input delays against ``ring_clk`` as well in both mode SDCs, so the shift mode checks setup and hold on these paths, and the flow SDC, which frees it, repairs them
     - sign-off timing of the shift mode at every corner
   * - C19
     - The plan balances one tree to every register. After the ECO's sizing the worst setup endpoints missed by up to 0.984 ns (run r19: the filter multiplier's first stage and the soft output's LLR product), while the paths that those registers launch had up to 5 ns to spare and their data pins 0.7 ns of hold slack at the fast corner. Sizing on the extracted routes reached -0.920 ns on the same database and no further.
     - in the ECO stage a register that misses setup, with slack after it and on the hold of its data pins, gets a delay cell of its own in front of its clock pin (flow/useful_skew.tcl). Port registers are never delayed, so the port budgets still count from the balanced tree, and the tree's skew is reported over the other registers
     - runs/closure.rst, runs y1 to y4, r21 and r22: setup -0.660 ns at sign-off in r21 and -0.447 ns in r22 (with sizing on the extracted routes) against -0.984 ns in r19 on the same router database
   * - C20
     - The ECO stage routed every net again, clock nets included. Each new route of the trunks moved the arrivals below them, so that the same tree gave clk a register skew of 0.269 ns (r19), 0.275 ns (r21) and 0.421 ns (r22), and trunk counts from 2,534 to 2,668 in runs r19 to r22. In r22 four slot buffer registers arrived 0.2 ns after the body of the tree behind a trunk net that the ECO gave 1,616 um of wire, where the router had given it 1,225 um.
     - with ``FSE_ECO_CLOCK_HOLD=1`` the ECO keeps the detailed router's routes of the clock nets that it leaves as they were (same pins, and each cell with the same master, place and orientation): it locks the clock buffers and inverters in its legalization and gives each such net its wire and guides back just before its own detailed route, as a normal net (flow/eco_clock_hold.tcl). Held as special wires with their pins disconnected instead, the same nets left the router at 5,516 violations after ten passes (run z1). Off by default: the flow with it and C21 (runs z5 and r26) misses setup by more than r22, the layout of record.
     - runs/closure.rst, runs keep1, z1, z3, z5, z6 and r26: in z5 1,440 clock nets kept their routes, the trunk count was 2,535 (router's database 2,519) and the clk register skew 0.353 ns; with the mended lock and the SRAM input routes kept (z8) 2,556 and 0.351 ns at setup -0.562 ns
   * - C21
     - The ECO stage is written to time its edits on the extraction of the routes, with an estimate only for the nets that it changes. Its global route, made before the edits so that they are routed incrementally, replaced the parasitics of every net with its own estimate, so every edit after it was timed on that estimate: a hold path that the extraction read at -0.030 ns read +0.174 ns there, the hold repair left it alone, and it ended at -0.033 ns (run z3).
     - with ``FSE_ECO_EXTRACTION_AFTER_GRT=1`` the ECO reads the extraction again right after its global route (flow/eco.tcl). Off by default with C20, for the same reason.
     - runs/closure.rst, runs view1 and z5: in a session, reading the extraction again gave -0.030 ns and a hold repair +0.090 ns on that path; z5 ended at hold +0.076 ns after the ECO's route
