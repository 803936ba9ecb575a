Brioude-FSE testbench plan
==========================

The top-level testbench (``fse_tb`` in tb/fse_tb.sv, with the terrestrial bus driver and checker in tb/fse_tb_bus.sv) drives the block only at its ports and checks it against "Brioude-FSE interface specification" and the vectors of the reference model in tests/cases/. It was written from the specification, not from the RTL. The sign-off command builds it with Verilator and runs it once for each entry of the bench's plusargs in design.json. A run passes when its last line is ``BENCH PASS``. The command takes at most twelve entries, so the long stall shares one with ``test=overrun``. It also builds the bench at the RTL's default TAPS only, so ``make bench-long-stall`` builds it at TAPS 24 and 36 (with ``FSE_TB_TAPS`` defined) and runs the long stall alone at each.

Clocks and drivers
------------------

- ``clk`` has the period of ``+period_ns``, and ``ring_clk`` runs at 50 ns from a start offset of 13.7291 ns, so the phase between the two clocks keeps moving.
- Inputs change on the falling edge of their clock, and monitors sample on the rising edge, so a value read at an edge is the one set at the edge before.
- Samples come one every 12, 12 and 11 cycles (11.67 on average), with random data on ``smp_data`` between them. The stream starts at sample 0 once FLAGS.enabled reads 1 after the commit.
- The terrestrial bus gets a random word every cycle, valid in random bursts (long bursts in ``passthrough`` and ``core_reset``).
- Ring frames go out one byte per strobe with one idle cycle between frames. Several tests send frames back to back to reach the node while a transfer is open.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - soft output
     - every transferred pair against llr.hex, reported with slot, pair, expected and actual value; no pair beyond the expected count or with no stream running; a valid pair stays on the port unchanged until its transfer; ``llr_valid`` is low after every edge at which the core is in reset
   * - status
     - after each slot, SLOT_COUNT is polled until it reaches the slot number, then FLAGS and 0x30 to 0x38 are read until two passes agree and compared with status.hex
   * - ring
     - the checker rebuilds the frames that the node took and predicts every output strobe and byte: four cycles of delay, hop count decremented, done set on execution, read data replaced, short, long and done frames unchanged, nothing out while the node is in reset
   * - terrestrial bus
     - ``tbus_out_valid`` sampled at edge n+2 equals ``tbus_in_valid`` sampled at edge n, the data of a valid word likewise, and the data holds without a valid word
   * - resets
     - the core and ring domains are taken as cleared at the third edge at which the pin is sampled low, and running again at the third edge at which it is sampled high
   * - watchdog
     - 200,000 cycles (600,000 in ``config_alt``, in ``core_reset`` 280,000 and another 320,000 for its reset sweep, and 800,000 from the start of the long stall)

A run fails when a vector file is missing or short, or when a test compares fewer items than it expects (pairs, status snapshots, bus words, stall events).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - covers
   * - ``test=workload``
     - ``workload`` case, 4 slots at the nominal rate, ``llr_ready`` high
     - every pair, status after every slot, ``FIGURE slot_cycles`` (largest of the per-slot figures, which are printed too)
     - R11, R13, sustained workload
   * - ``test=stall +seed=1``, ``+seed=2``
     - ``workload``, 4 slots, ``llr_ready`` in random short patterns, long lows of 300 to 2,100 cycles and trickles of one transfer every 17 to 40 cycles
     - every pair and status; at least two long stalls, two trickles and 3,000 cycles with a pair held
     - R3, S3 (stall between a read and its capture)
   * - ``test=core_reset``
     - ``workload``: a reset in slot 1's data pass while slot 2 comes in; three 2-cycle resets at 2, 12 and 22 cycles after a slot's last pair; a reset with a commit executed during it
     - pairs before the reset, ``llr_valid`` low after it, a sample, ``llr_ready`` and a bus word at the first edge after it; FLAGS.enabled 0 and every status field 0 after the reset snapshot; the commit open across the reset applied; each fresh slot bit for bit; bus words through every reset; then, with THRESHOLD 0, five 2-cycle resets at the end of slot 1's tracking pass (below), each fresh slot after them bit for bit with MISMATCH_COUNT exactly 1
     - R4, R12, S2, S5
   * - ``test=ring_reset``
     - ``config_alt``: ring reset at the edge after a commit executes; ring resets in traffic cutting a write, and ending one edge into a frame
     - registers back to defaults, a refused commit while busy after the reset, the set applied whole (3 slots bit for bit) or not at all (no pair, then a second commit); status copy zero after the reset; a read in the first ring cycle after the reset executed; the cut frame passed on as two bytes and not executed; the core's output unaffected
     - R5, R12, S2
   * - ``test=ring``
     - register map, then ``pilot_rewrite`` with the slot 2 set written byte by byte after the first pair of slot 1
     - defaults, writes and reads of every ring register, read-only and unlisted addresses, hop counts 1 to 63, done frames, frames of 1, 2, 4, 5 and 6 bytes; busy in FLAGS and COMMIT four ring cycles after a commit, busy clear eight cycles after it, a commit in the next frame refused and one twelve cycles later accepted; 4 slots bit for bit with the new pilot and MU from slot 2
     - R5
   * - ``test=overrun``
     - ``overrun``, 5 slots, ``llr_ready`` low from the first pair of slot 1 until the writer has started slot 3
     - slot 0 bit for bit, slot 1 as the model up to its first erasure and zero to its 960th pair, SLOT_COUNT 2 and OVERRUN_COUNT 1 after slot 1, slots 2 to 4 within the allowed bit errors against bits.hex, SLOT_COUNT 5 at the end
     - S4
   * - ``+long_stall``, after ``test=overrun`` in the same run, or ``test=long_stall`` alone
     - ``workload`` repeated slot after slot with a sample every 4 cycles; ``llr_ready`` low from the first pair after sample 2,650, in slot 0's data pass, for at least 71 slots and until 162 samples into a writer slot; then ``llr_ready`` high for good and samples at the nominal rate
     - slot 0 as the model up to the stall (when the bench runs at the vectors' TAPS) and at most four pairs after it; erasures up to exactly the end of every slot that the writer overtook before the last erasure left, so the first real pair starts a slot; two whole slots after them within the allowed bit errors against bits.hex of their case slot (the first slot after the erasures may overrun while the engine catches up, and two whole slots follow it then); SLOT_COUNT and OVERRUN_COUNT equal to the slots overrun late in the stall, and both again at the end
     - C17
   * - ``test=misaligned``
     - ``misaligned``, 4 slots
     - every pair and status; MISMATCH_COUNT 1 to 4
     - R6
   * - ``test=cfo``
     - ``cfo``, 5 slots at 1,465 Hz
     - every pair; NOISE in every snapshot equal to the model's, which the model's own check holds within 30% of the stream without offset
     - R10, S1
   * - ``test=config_alt``
     - ``config_alt``, every field away from its default: 2 slots, the enable cleared by a commit in slot 2's data pass, then set again for a fresh slot
     - every pair and status; at most the FIFO's four pairs (five with the one in the crossing) after the commit that clears the enable; the fresh slot bit for bit with taps, phase and frequency cleared, and SLOT_COUNT one higher; then the enable cleared at each of the N cycles of a data window (below), each followed by 120 pairs of a fresh slot bit for bit
     - R5 (every field reaches the core), enable rules
   * - ``test=passthrough``
     - 40 core resets of 1 to 16 cycles in long bursts of bus words, no stream; then ``scan_mode`` high with ``scan_en`` low and a ring reset
     - every word exactly two cycles, at least 20 words around a reset; in scan mode the ring registers work, the reset clears them at the first edge that samples the pin low, and a read at the first edge that samples it high is executed
     - R4, scan bypass of the reset synchronizers
   * - ``test=overdrive``
     - ``overdrive``, 3 slots: slot 0 with NOISE 1, then the diverging set written after the first pair of slot 0
     - every pair and status; the vectors still reach NOISE 1 and 65535 and a frequency at a 24-bit bound
     - every saturation and clamp of the datapath at both ends

Directed cases
--------------

Two parts of the runs place an event at one cycle of the engine's schedule from the ports alone.

- Enable cleared at every window phase (``test=config_alt``). The bench reads the window phase from the pairs, which leave every N cycles while ``llr_ready`` is high. It predicts the core cycle of each ring edge from the two clock periods, and sends the commit that clears the enable so that it executes at each of the N phases after the last pair in turn. It checks that every phase was reached, on the core edge counted at the ring edge. The engine stops with reads of the stopped window still in the slot buffer's queue, and the fresh slot after the next enable must match the model from its first pair.
- Core reset at the end of a tracking pass (``test=core_reset``). The distance from the sample that completes word N/2 - 1 of the next slot to the first pair of a slot is the same in every slot (1,599 cycles at TAPS 24). The bench measures it on slot 0 and places 2-cycle resets in slot 1 from 50 to 46 cycles before its first pair would leave, which covers the cycles just after the filter has summed the last tracking symbol (47 cycles before the first pair, measured on the RTL). THRESHOLD is 0, so each slot counts exactly one mismatch, and the fresh slot after the reset shows whether the cut symbol reached the noise estimate. The distance of 47 cycles is a property of the RTL, not of the specification, so a change to the pipeline can move the sweep off the window it aims at. The check itself (one mismatch a slot) still holds.

Mutants
-------

We ran the mutant check on the committed RTL at three draws. Each bar is 26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
   * - ``--seed 1``
     - 28 of 30
     - 18 of 20
     - ``fse_sequencer`` line 336, ``fse_ring_node`` line 40, ``fse_config_sync`` lines 43 and 109
   * - ``--seed 2``
     - 28 of 30
     - 19 of 20
     - ``fse_sequencer`` line 157, the status copy's clock gate, ``fse_soft_output`` line 319
   * - ``--seed 3``
     - 28 of 30
     - 19 of 20
     - ``fse_sequencer`` lines 197 and 373, ``fse_ring_node`` line 70

The draw moves with the mutants that the check can prove equivalent in its time, so a run in another checkout of the same RTL draws a different set. In the project's own checkout the first draw left two survivors before the directed cases, which they now catch (each checked on a copy of the RTL with that one change, and the token mutant again by the check):

- ``fse_filter_sum`` line 32, the last-product delay not cleared by a reset or an enable change. A token left there after a reset just behind the last tracking symbol leaves the filter at the next slot start with the cut symbol's tags. It is not valid, so the loop and taps ignore it, but the soft output adds its error to the energy as a last tracking symbol and counts a second mismatch. The reset sweep catches it at 48 and 47 cycles before the first pair.
- ``fse_slot_buffer`` line 136, the third delivery token moving while the engine does not advance. The tokens are not cleared by an enable change. When the enable is cleared just after a window's cycle 0, which issues no read, the second and third tokens can differ, and the moved token delivers the stopped window's words one step off into the next slot. The phase sweep catches it at one of the twelve phases.

``fse_ring_node`` line 40, bit 6 of the register address lost on reads, read every address as one below 0x40. ``test=ring`` now reads 0x40 plus each listed address while that register holds a value other than 0.

Of the other survivors we judge these unreachable from the ports:

- ``fse_sequencer`` line 336, ``rd_word`` not reset. It is loaded from the position in every cycle after the reset, and no read is issued before the engine advances, which is at least one commit later.
- ``fse_config_sync`` line 109, the status data reloaded while a snapshot is in transfer. The ring then takes the newer snapshot in place of the older, which would have been replaced a few ring cycles later, sooner than ten register reads can see it. Every later read returns the same.

- ``fse_sequencer`` line 157, bit 11 of ``word`` stuck at 0 in ``word - SAME_WINDOW``. That difference is used only at the last cycle of the tracking flush and of the reciprocal window, where the word is 63 + N/2 (69 at TAPS 24) and its bit 11 is always 0.
- ``fse_sequencer`` line 373, the last stage of the control delay moving during a stall. The engine stalls in only two places: after a push into the FIFO, before cycle 0 of the next data window, and at a slot start while it waits for the writer. In both the lanes are at cycle N-3 of the window behind, and the mutant shows them cycle N-2 for one step in its place. At TAPS 24 that is cycle L+1, which only loads the word-0 register of the update lanes, and the next step loads it again with the right word. Clearing the enable clears the delay line.
- ``fse_ring_node`` line 70, stage 2 of the node not cleared by a ring reset. After a reset of one ring cycle a byte taken before the reset is driven on ``ring_out_data`` for one cycle, with ``ring_out_strobe`` low. The specification leaves the data byte open while the node is cleared, so the bench does not judge it.
- ``fse_soft_output`` line 319 (a clock gate enable stuck open) and the status copy's gate on the falling ring edge. They change only power, or move the arrival of a snapshot at the ring by half a ring cycle, which the specification does not fix.

Two survivors are reachable at the ports and the bench does not catch them, so they stand as misses. "Brioude-FSE interface specification", Configuration transfer, gives both the clk edge at which a set is staged (the third or fourth after the commit executes) and the cycle in which a slot starts, so the slot that a commit near a slot start reaches is stated. The bench sends no commit placed to a clk cycle against a slot start:

- ``fse_config_sync`` line 43, the staged set copying the holding set in every cycle. With set A committed well before the start of slot k and set B executing one or two clk cycles before that start, the specification gives A for slot k and B from slot k+1, since B is staged after the start. The mutant gives B for slot k. The test that it needs is a sweep of such commits at 24 and 36 taps, which the bench does not have.
- ``fse_sequencer`` line 197, a slot start also at cycle 8 of the first window. A set staged in the first eight cycles of a slot then applies to that slot instead of the next, against the specification. The same sweep of commits across a slot start is the test that it needs.

Coverage
--------

The coverage check on the committed RTL reached 93.2% of lines (799 of 857) and 90.6% of branches (336 of 371) before the ``overdrive`` case. Nearly every missed branch was a saturation or clamp. With ``test=overdrive`` it reaches 99.5% of lines (853 of 857) and 97.8% of branches (363 of 371). Those figures were taken before design review C16 and C17. In the sign-off run of run r14 the coverage group passes, and the items that it lists as not covered are these seven:

- an overrun pending at the end of a training or tracking flush or the reciprocal window (``fse_sequencer`` line 128), since the FIFO cannot stall the engine before the data pass;
- a delivery from the slot buffer's queue in the same cycle as a move into it (``fse_slot_buffer`` lines 196 and 197);
- the arms of the soft output that run on its clock without ``advance`` (lines 88, 133, 158, 204), because that gate opens only on ``advance`` or during the clear that those registers obey first.

Observations
------------

- After a ring reset at the edge after a commit, the core took the set in every run so far, so the branch for a set not applied has not run.
- The specification's Registers section says that bits outside a field read as 0 and ignore writes. The bench writes only values inside each field, so it does not check this.
- The specification's Status section says that a slot stopped by clearing the enable is not counted in SLOT_COUNT. ``test=config_alt`` requires only that the count rise by one over the fresh slot after the enable is set again. It does not check that the count read after the stop leaves out the stopped slot.
