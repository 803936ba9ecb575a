Brioude-FSE interface specification
===================================

This is what the block does at its ports and registers. The arithmetic and the schedule behind it are in "Brioude-FSE block plan". Cycles are rising edges of the named clock. "Sampled at edge n" means the value present just before edge n.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk
     - west
     - a sample is on ``smp_data``
   * - ``smp_data``
     - in
     - 24
     - clk
     - west
     - I in 23:12, Q in 11:0, two's complement
   * - ``llr_valid``
     - out
     - 1
     - clk
     - east
     - an LLR pair is on ``llr_data``
   * - ``llr_ready``
     - in
     - 1
     - clk
     - east
     - the deinterleaver takes the pair
   * - ``llr_data``
     - out
     - 12
     - clk
     - east
     - I-bit LLR in 11:6, Q-bit LLR in 5:0
   * - ``tbus_in_valid``, ``tbus_in_data``
     - in
     - 1, 128
     - clk
     - west
     - terrestrial bus from the OFDM demodulator
   * - ``tbus_out_valid``, ``tbus_out_data``
     - out
     - 1, 128
     - clk
     - east
     - the same bus, two cycles later, each bit at the y of its input
   * - ``ring_in_strobe``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - south
     - ring bytes from the previous node
   * - ``ring_out_strobe``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - south
     - ring bytes to the next node
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - test mode: bypasses the reset synchronizers, disables the SRAMs
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - north
     - shift enable, also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk (0 to 6), ring_clk (7)
     - north
     - scan chains; ``scan_out`` is low until the chains are stitched

``scan_mode`` and ``scan_en`` are 0 in functional use.

Samples
-------

A sample is taken at every edge at which ``smp_valid`` is high and the engine is enabled. There is no ready. Valid samples must be at least four cycles apart; the nominal rate is one every 11.67 cycles (12 Msample/s). Samples 2w and 2w+1 of a slot form word w. The block has no slot marker: the first sample taken after the engine's enable takes effect is sample 0 of a slot, and the upstream must start a slot there. Every later slot starts 2,048 samples after the previous one. After a core reset the enable must be given again, and samples are ignored until then.

A misaligned stream is not detected as such. A misalignment of up to about half the filter span (12 samples at TAPS 24 through a three-echo channel) is absorbed by the taps, so the LLRs are those of the right symbols and no mismatch is counted. A misalignment that the taps cannot absorb raises the pilot error energy above the mismatch threshold, and the pilot mismatch count then increments once per slot.

Soft output
-----------

A pair is transferred at every edge at which ``llr_valid`` and ``llr_ready`` are both high. Once ``llr_valid`` is high it stays high, with ``llr_data`` unchanged, until the transfer, except when a core reset takes effect. ``llr_ready`` may follow any pattern. Each slot delivers exactly 960 pairs, for data symbols 64 to 1023 in order, and all pairs of a slot come before any pair of the next. An erasure is a pair of zero LLRs.

When ``llr_ready`` is held low the output FIFO fills and the engine stops in place. A stall changes no result unless the engine, delayed by all stalls together, is still in slot k when the writer starts slot k+2. Slot k then overruns. Its remaining pairs are erasures, the overrun count increments, and the engine goes on with slot k+1. Many short stalls can add up to an overrun as well as one long one. At TAPS 36 the engine needs 19,656 of the 23,893 cycles of a slot at the nominal sample rate, so ``llr_ready`` low about a third of the time can overrun slots.

Terrestrial bus
---------------

``tbus_out_valid`` sampled at edge n+2 equals ``tbus_in_valid`` sampled at edge n. When ``tbus_in_valid`` is sampled high at edge n, ``tbus_out_data`` sampled at edge n+2 equals the ``tbus_in_data`` sampled at edge n. Otherwise ``tbus_out_data`` sampled at edge n+2 equals its value at edge n+1. The latency is exactly two cycles, with no reset, so the bus runs through a core reset. ``tbus_out_valid`` is defined from the second edge after ``tbus_in_valid`` is defined.

Ring
----

The ring carries frames of three bytes on consecutive strobes: hop, address, data. A cycle without a strobe ends a frame, so frames are separated by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - meaning
   * - hop
     - 7
     - done: the frame has been executed
   * -
     - 6
     - refused: the commit in this frame was refused
   * -
     - 5:0
     - hop count
   * - address
     - 7
     - 1 for a write, 0 for a read
   * -
     - 6:0
     - register address
   * - data
     - 7:0
     - write data, or read data on the way back

Every byte and strobe sampled on ``ring_in`` at edge n is driven on ``ring_out`` from edge n+3, so that the next node samples it at edge n+4. The node delays the ring by exactly four cycles and, outside a ring reset, never adds or drops a strobe. The node changes a frame only if it has exactly three bytes and done is 0:

- hop count 0: the node executes the frame. The hop byte leaves as ``{1, refused, 000000}``. A write updates the register. A read replaces the data byte with the register's value.
- hop count not 0: the hop count leaves decremented by one, and the frame is not executed.

A frame of one, two, four or more bytes, or with done set, is passed on unchanged and not executed. A frame executes at the edge after its last byte is sampled, so a read returns the value after any write or snapshot that takes effect at an earlier edge. Both instances are identical, with no strap pin: software addresses a node by its position.

Registers
---------

Addresses not listed read as 0 and ignore writes. Bits outside a field read as 0 and ignore writes. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - default
     - bits
   * - 0x00
     - CONTROL
     - rw
     - 0x00
     - 0: enable
   * - 0x01
     - MU
     - rw
     - 0x06
     - 3:0: LMS step shift mu
   * - 0x02
     - LEAK
     - rw
     - 0x0C
     - 3:0: leak shift, 0 for no leak
   * - 0x03
     - KP
     - rw
     - 0x01
     - 3:0: loop proportional shift
   * - 0x04
     - KI
     - rw
     - 0x06
     - 3:0: loop integral shift
   * - 0x05
     - LLR_SHIFT
     - rw
     - 0x12
     - 4:0: LLR scaling shift
   * - 0x06, 0x07
     - THRESHOLD
     - rw
     - 0x00, 0x40
     - mismatch threshold, low and high byte
   * - 0x10 to 0x1F
     - PILOT0 to PILOT15
     - rw
     - 0x00
     - bit b of PILOTi is pilot bit 8i + b
   * - 0x20
     - COMMIT
     - w: commit, r
     - 0x00
     - read 0: busy
   * - 0x21
     - FLAGS
     - r
     - 0x00
     - 0: busy, 1: enabled (from the last snapshot)
   * - 0x30, 0x31
     - SLOT_COUNT
     - r
     - 0
     - slots completed since the core reset, low and high byte, wrapping
   * - 0x32
     - OVERRUN_COUNT
     - r
     - 0
     - overruns since the core reset, saturating at 255
   * - 0x33
     - MISMATCH_COUNT
     - r
     - 0
     - pilot mismatches since the core reset, saturating at 255
   * - 0x34, 0x35
     - NOISE
     - r
     - 0
     - noise estimate of the last slot, low and high byte
   * - 0x36 to 0x38
     - FREQUENCY
     - r
     - 0
     - loop frequency register f, bits 7:0, 15:8, 23:16

Configuration transfer
----------------------

Registers 0x00 to 0x1F are the ring registers, always writable. A write to COMMIT copies them into the holding set and opens a transfer to the core, and FLAGS.busy is set until the transfer has closed. A commit while busy is refused: the frame returns with refused set, and neither the holding set nor the transfer changes. The core stages a set at the third or fourth clk edge after the commit executes, and applies it:

- at once, when the engine is disabled or has not started its first slot, or when the set clears the enable;
- otherwise at the next slot start, to the whole slot. A set staged in the cycle of a slot start applies to that slot.

The engine starts slot k in the third clk cycle after the edge that takes sample N-1 of slot k+1 (N = TAPS/2), or as soon as slot k-1 ends if that is later.

Setting the enable (0 to 1) clears the taps, phase and frequency to their starting values, and the next valid sample is sample 0 of a slot. Clearing it stops the engine and the writer at once. The slot in progress delivers no more pairs and no pending erasures, and pairs already in the FIFO are still delivered.

Setting the enable takes effect at the fifth or sixth clk edge after the commit executes. A valid sample before that edge is ignored, and the first one from it on is sample 0. The transfer closes, and busy clears, five to seven ring cycles after the commit executes, so a commit in the next frame (sent after one idle cycle) is refused, and one sent ten or more ring cycles later is accepted. A pilot word written byte by byte between two commits takes effect whole at one slot start.

Status
------

The status registers 0x30 to 0x38 and FLAGS.enabled are a snapshot from the core, sent at each slot end, when a configuration is applied, and when a core reset ends (with everything zero and enabled clear). A snapshot is taken whole, but a field read in two frames can straddle two snapshots, so software reads a multi-byte field until two reads agree. When a snapshot is due while the previous one is still in transfer, the newer one is sent once the transfer closes. A snapshot carries the values of the cycle in which it fell due. A slot stopped by clearing the enable is not counted in SLOT_COUNT. Its noise estimate and pilot mismatch are taken if its tracking pass has ended.

Resets
------

Each reset pin passes through a two-flop synchronizer on both edges and resets its domain synchronously. The domain is cleared at the third edge at which the pin is sampled low, and runs again from the third edge at which it is sampled high: the first sample, ``llr_ready`` or ring byte taken after a reset is the one sampled at that edge.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - engine, taps, phase, frequency, writer, slot buffer control, output FIFO (``llr_valid`` low), counters, the core's staged and active configuration (enable off)
     - ring registers, holding set, status copy, pass-through
   * - ``ring_rst_n``
     - ring registers to their defaults, ring node (frames in it are lost, ``ring_out_strobe`` low), status copy and FLAGS.enabled
     - holding set, everything in the core domain

After a core reset the core sends a snapshot with the enabled flag clear, so FLAGS.enabled reads 0 once it arrives. A transfer that was open during a core reset still closes. A set committed while the core is in reset is applied when the reset ends. One committed less than five ring cycles before the reset takes effect may be applied then or not, and an earlier one is cleared by the reset. After a ring reset FLAGS.busy stays set until the core's acknowledge is seen low, so a new commit cannot overtake the old transfer. A ring reset during an open transfer never changes the holding set, so the core applies either the whole set or nothing. A frame cut by a ring reset reaches the next node as a short frame and is not executed. A frame that would execute at the edge at which a ring reset clears the domain is not executed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - writer and engine want the same macro
     - the engine reads; the writer holds its word and writes it later, never in the cycle of a read of that macro or the cycle after, and no word is lost
   * - commit while a transfer is open
     - refused, frame returns with refused set
   * - ring write while a transfer is open
     - the register changes; the holding set does not; the value goes with the next commit
   * - configuration staged against a slot start
     - applied at that slot start if staged in or before its cycle, else at the next; slot k starts in the third clk cycle after the edge that takes sample N-1 of slot k+1, or when slot k-1 ends if that is later
   * - ``llr_ready`` low
     - the engine freezes; no result changes unless the engine, delayed by all stalls together, is still in slot k when the writer starts slot k+2
   * - engine still in slot k when the writer starts slot k+2
     - overrun: erasures for the rest of slot k, 960 pairs per slot in order, count increments
   * - snapshot and register read in one cycle
     - the read returns the value after the snapshot
   * - ring reset during an open transfer
     - holding set unchanged; core applies it whole or not at all; busy stays set until the acknowledge is low
   * - commit against a core reset
     - a set committed during the reset is applied when it ends; one committed less than five ring cycles before it takes effect may be applied then or not; an earlier one is cleared
   * - core reset during a status transfer
     - the core waits at least 40 cycles and until the acknowledge is low, then sends the reset snapshot
   * - frame cut by a reset or too short or too long
     - passed on unchanged, not executed

Integration
-----------

- The upstream starts a slot at the first valid sample after the enable takes effect, and again after every core reset.
- Reserved Metal4 tracks are open to the chip only east of the SRAM column; over it Metal4 belongs to the macros.
- TopMetal2 belongs to the chip. The block's supply pins are on TopMetal1.
