Brioude-FSE testbench plan
==========================

The top-level testbench (``fse_tb`` in tb/fse_tb.sv, with the terrestrial bus driver and checker in tb/fse_tb_bus.sv) drives the block only at its ports and checks it against "Brioude-FSE interface specification" and the vectors of the reference model in tests/cases/. It was written from the specification, not from the RTL. The sign-off command builds it with Verilator and runs it once for each entry of the bench's plusargs in design.json. A run passes when its last line is ``BENCH PASS``.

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
     - 200,000 cycles (280,000 in ``core_reset``)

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
     - pairs before the reset, ``llr_valid`` low after it, a sample, ``llr_ready`` and a bus word at the first edge after it; FLAGS.enabled 0 and every status field 0 after the reset snapshot; the commit open across the reset applied; each fresh slot bit for bit; bus words through every reset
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
     - every pair and status; at most the FIFO's four pairs (five with the one in the crossing) after the commit that clears the enable; the fresh slot bit for bit with taps, phase and frequency cleared, and SLOT_COUNT one higher
     - R5 (every field reaches the core), enable rules
   * - ``test=passthrough``
     - 40 core resets of 1 to 16 cycles in long bursts of bus words, no stream; then ``scan_mode`` high with ``scan_en`` low and a ring reset
     - every word exactly two cycles, at least 20 words around a reset; in scan mode the ring registers work, the reset clears them at the first edge that samples the pin low, and a read at the first edge that samples it high is executed
     - R4, scan bypass of the reset synchronizers

Mutants
-------

On the committed RTL the mutant check stops before its draw. With no mutant on, the RTL as Yosys reads it fails ``test=workload`` and ``test=ring``: the byte write ``pilot[8 * reg_address[3:0] +: 8] <= reg_write_data`` in ``fse_ring_regs`` comes out of read_slang and proc as a write of PILOT0 only, so PILOT1 to PILOT15 read 0 ("register 11 reads 00, expected 7b"), the pilot is wrong and no pair agrees with the model. A ten-line module with the same write shows it, and the same write with a constant index in a 16-way loop reads correctly. Synthesis reads the RTL the same way, so the netlist will show it too.

We ran the check on a local copy with only that write changed, at three draws:

.. list-table::
   :header-rows: 1

   * - draw
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - ``--seed 1``
     - 30 of 30
     - 18 of 20
     - ``fse_filter_sum`` line 31 (clear of the last-product delay stuck at 0), ``fse_slot_buffer`` line 136 (third delivery token moving during a stall)
   * - ``--seed 2``
     - 27 of 30
     - 19 of 20
     - ``fse_sequencer`` line 157 (bit 11 of a word position that is never negative there), ``fse_clock_gate`` (status copy gate on the falling ring edge), ``fse_filter_sum`` line 88 (negative saturation bound of y.im), ``fse_soft_output`` line 319 (a clock gate enable)
   * - ``--seed 3``
     - 29 of 30
     - 18 of 20
     - ``fse_sequencer`` line 197 (slot start also at window cycle 8), line 373 (control delay moving during a stall), ``fse_phase_tracker`` line 49 (a clock gate enable)

The first draw also had the scan bypass of the ring reset synchronizer among its survivors, which the scan-mode part of ``test=passthrough`` now catches. Of the rest we judge these unreachable from the ports:

- The advance enable only ever drops at the same point of a window (at a push into the FIFO), where the delivery tokens and the control delay line hold equal values, so moving them during a stall changes nothing. Trying six seeds of ``test=stall`` against the token mutant confirmed it.
- A token left in the last-product delay at an enable change drains before the next slot's first window. Clearing the enable at twenty phases of a window against that mutant gave no difference.
- Clock gate enables stuck open and the status copy loading half a ring cycle early change only power or timing.

Two need cases that the vectors do not have: no case drives the filter output into saturation, and no commit is staged in the first eight cycles after a slot start, which the bench cannot place from the ports to within a few cycles.

The coverage check on the committed RTL reaches 93.4% of lines (793 of 849) and 91.0% of branches (335 of 368). Nearly every branch it misses is a saturation or clamp (filter output, multipliers, LMS sums, tracker error and detector, frequency register, noise estimate at 0 or above 65,535), for the same reason: no case overdrives the datapath.

Observations
------------

- After a ring reset at the edge after a commit, the core took the set in every run so far, so the branch for a set not applied has not run.
- Register bits outside a field are not written by the bench, because the register map does not say whether they read back.
- A slot stopped by clearing the enable does not count in SLOT_COUNT. The specification does not say, so the bench only requires the count to rise by one over the fresh slot.
