Brioude-FSE block plan
======================

Brioude-FSE is the fractionally spaced, decision-directed equalizer of one satellite path of the car radio receiver. It takes QPSK at 6 Msym/s, sampled at two samples per symbol with 12-bit I and Q, and delivers two 6-bit LLRs per data symbol to the deinterleaver. The receiver carries two identical instances beside the terrestrial OFDM demodulator, whose 128-bit bus passes through the block in two register stages.

The block is hardened as one flat level ``fse`` (top module ``fse``) in IHP SG13G2 at 140 MHz, with eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs and about 32,000 cells as placed. What is seen at the ports and registers is specified in "Brioude-FSE interface specification". This document gives the function, the schedule, the arithmetic, the floorplan and the clocking.

Sizes and rates
---------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - core clock
     - 140 MHz, 7.14 ns
     - requirement
   * - sample rate
     - 12 Msample/s, one sample every 11.67 cycles
     - 2 samples per symbol at 6 Msym/s
   * - slot
     - 1,024 symbols, 170.67 us, 23,893 cycles
     - 64 pilot + 960 data symbols
   * - TAPS
     - 24, from 24 to 36 in steps of 4
     - N = TAPS/2 words per filter window, N cycles per symbol; set from the trial synthesis
   * - engine cycles per slot
     - 17,408 + 3N + R
     - (64 + 64 + 960) x N, three flush windows, reciprocal window R = N
   * - at N = 12
     - 13,056 + 36 + 12 = 13,104
     - 55% of the slot
   * - at N = 16
     - 17,408 + 48 + 16 = 17,472
     - 73% of the slot
   * - at N = 18
     - 19,584 + 54 + 18 = 19,656
     - 82% of the slot

``slot_cycles`` is the largest number of core cycles from the clock edge that samples the last sample of a slot to the edge at which that slot's last LLR pair is transferred on the soft output. The engine starts slot k only once N/2 words of slot k+1 are written (N/2 x 23.3 = 140 cycles at N = 12), so we expect about 13,250 at 24 taps and 17,700 at 32. The goal is 22,700.

The tap count changes the size little, because the multipliers, which do not depend on it, are most of the logic. The first synthesis of the whole RTL gave 55,291 cells without buffers at 32 taps. After the shared tracker and soft-output multipliers it gave 48,668 at 32 taps and 48,009 at 24, so 24 taps comes nearest the planned 32,000 cells, and the block is about 50% over that plan at every allowed tap count. Both loops still fit at N = 12 (L + M = 12). The runs are recorded in runs/.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - sample writer
     - ``fse_sample_writer``
     - pairs samples into words, counts words and slots from the enable, writes one word per symbol
   * - slot buffer
     - ``fse_slot_buffer``
     - eight ``fse_sram`` around RM_IHPSG13_1P_256x48_c2_bm_bist, port arbitration, read mux, capture and holding queue
   * - sequencer
     - ``fse_sequencer``
     - slot start, pass order, window addresses, advance enable, overrun, active configuration, status
   * - tap bank
     - ``fse_tap_bank``
     - TAPS complex 18-bit taps in flops, rotating one pair per cycle
   * - filter lanes
     - ``fse_filter_lane`` x2
     - complex multiply-accumulate, 14-bit taps by 12-bit samples
   * - phase tracker
     - ``fse_phase_tracker``
     - derotator, slicer, phase detector, loop filter, NCO, error and error rotated back
   * - tap update
     - ``fse_lms_lane`` x2
     - complex leaky LMS on one tap pair per cycle
   * - soft output
     - ``fse_soft_output``
     - noise estimate, reciprocal, LLRs, erasures, output FIFO
   * - register ring
     - ``fse_ring_node``, ``fse_ring_regs``
     - ring protocol, register file and holding set on ``ring_clk``
   * - domain crossing
     - ``fse_config_sync``
     - configuration ring to core, status core to ring
   * - pass-through
     - ``fse_passthrough``
     - two register stages for the terrestrial bus
   * - wrappers
     - ``fse_sram``, ``fse_clock_gate``, ``fse_sync``, ``fse_reset_sync``
     - kit cells behind one module each

Data flow
---------

Samples are paired into 48-bit words, one word per symbol, and written to the slot buffer. Once a slot is complete and N/2 words of the next one are written, the engine runs the slot from the buffer in three passes:

1. training pass over the 64 pilot symbols, with the pilot as reference, then a flush window;
2. tracking pass over the same 64 pilot symbols, with the pilot as reference, which also measures the noise, then a flush window and the reciprocal;
3. data pass over symbols 64 to 1023, with the slicer as reference, delivering the LLRs, then a flush window.

The tap update and the phase loop run in all three passes. A flush window is N cycles with no new symbol. It lets the last update of a pass reach the tap bank and returns the bank to pair 0. After a symbol window it still reads words 1 to N-2 of the next window position, because the regressor of the pass's last symbol comes from the reads of the following window. The loop is held during flush windows and the reciprocal.

Arithmetic
----------

This section is the bit-exact definition that the reference model implements and the RTL must match. All values are two's complement integers. ``asr(x, k)`` is floor(x / 2^k). ``sat_w(x)`` clamps x to the w-bit signed range. A complex value is a pair (re, im), and every operation below is applied to both parts unless stated.

Samples and words
   A sample is 12-bit I and Q, value x/2^11. Word w of a slot holds samples 2w (even) and 2w+1 (odd). Bits 47:36 are the even I, 35:24 the even Q, 23:12 the odd I and 11:0 the odd Q.

Taps
   Tap t (0 to TAPS-1) is 18-bit I and Q, value c/2^16. Pair j holds taps 2j and 2j+1. At reset and whenever the engine is enabled (enable going from 0 to 1), tap N is (65536, 0) and every other tap is zero. The filter uses ``c14 = asr(c, 4)``, 14 bits, value c14/2^12.

Filter
   The window of symbol s is the words w_j = s - N/2 + j, j = 0 to N-1. Words before the first slot after the enable read as zero.

   ``acc = sum over j of c14[2j] * even(w_j) + c14[2j+1] * odd(w_j)`` (complex products, exact)

   ``y = sat16(asr(acc + 2048, 12))``, value y/2^11.

NCO and sine table
   The phase phi is 16 bits unsigned (2^16 is a full turn). The table index is k = phi >> 8. With ``Q[r] = floor(2047 sin(2 pi r / 256) + 0.5)`` for r = 0 to 64, the sine for quadrant q = k >> 6 and r = k mod 64 is Q[r], Q[64 - r], -Q[r], -Q[64 - r] for q = 0, 1, 2, 3. ``S = sin8(k)`` and ``C = sin8((k + 64) mod 256)``. The reference model generates the table for the RTL.

Derotation
   ``z.re = sat16(asr(y.re C + y.im S + 1024, 11))``, ``z.im = sat16(asr(y.im C - y.re S + 1024, 11))``.

Reference
   Pilot symbol s (0 to 63) has I bit ``pilot[2s]`` and Q bit ``pilot[2s+1]``. A bit of 0 maps to +1024, a bit of 1 to -1024. In the data pass the slicer gives d.re = +1024 when z.re >= 0, else -1024, and the same for im.

Error and phase detector
   ``e = sat14(d - z)``. ``pd = sat16(sgn(d.re) z.im - sgn(d.im) z.re)``, where sgn is +1 or -1 by the sign of d.

Loop
   After each symbol of every pass, with kp and ki from the active configuration:

   ``phi <- (phi + asr(f, 8) + asr(pd, kp)) mod 2^16``

   ``f <- sat24(f + asr(pd * 256, ki))``

   The phase update uses the frequency before its own update. phi and f are cleared at reset and when the engine is enabled. The training pass of a slot starts from the phase left by the previous slot's data pass. The tracking pass starts from ``phi_t - 64 asr(f_t, 8)`` (mod 2^16), where phi_t and f_t are the values after the training pass, because it replays the same 64 symbols. The data pass starts from the phase left by the tracking pass. f is kept from slot to slot.

Error rotated back
   ``ef.re = sat14(asr(e.re C - e.im S + 1024, 11))``, ``ef.im = sat14(asr(e.im C + e.re S + 1024, 11))``, with the C and S that derotated the same symbol.

Tap update
   The update of symbol s uses ef of symbol s and the window of symbol s. For tap t = 2j + l, x is the even (l = 0) or odd (l = 1) sample of w_j:

   ``g.re = ef.re x.re + ef.im x.im``, ``g.im = ef.im x.re - ef.re x.im``

   ``c <- sat18(c - lambda + asr(g, 6 + mu))``, with ``lambda = asr(c, leak)``, or 0 when leak is 0.

   The tap values c in this formula are those that filtered symbol s+1. So symbol s+1 is filtered without the update of symbol s, and symbol s+2 with it. In a sequential model: filter symbol s, then apply the update of symbol s-1, then compute the update of symbol s. The first symbol of a pass has no update before it, and the flush window applies the last one.

Noise estimate
   Over the tracking pass, ``E = sum of e.re^2 + e.im^2``. ``noise = min(65535, max(1, asr(E, 12)))``, the mean error power in units of 2^-16. When noise is above the active mismatch threshold the pilot mismatch count increments (saturating at 255).

Reciprocal
   ``recip = min(65535, floor(2^24 / noise))``, computed during the reciprocal window after the tracking flush.

LLRs
   For each data symbol, ``llr_i = clamp(asr(z.re recip, llr_shift), -31, 31)`` and ``llr_q`` the same from z.im. ``llr_data = {llr_i[5:0], llr_q[5:0]}``. A positive LLR means a bit of 0. An erasure is ``llr_data = 0``.

The register defaults are given in the register map of "Brioude-FSE interface specification". With a received constellation at +-0.5 and a noise power of 0.05, the default llr_shift of 18 gives an LLR of about 20.

Word lengths in the table above bound the RTL's datapath: the filter accumulators need 32 bits, g needs 27 bits, E needs 34 bits.

Schedule and loops
------------------

In window cycle j the head of the tap bank holds pair j. Lane 0 multiplies tap 2j by the even sample of word w_j, lane 1 tap 2j+1 by the odd sample. The bank rotates one pair per cycle, so neither lane needs a read mux. Word 0 of window s+1 is word 1 of window s, so it is taken from a register loaded in window s, and no read happens in cycle 0 of a window that follows another (a flush window keeps that register).

The LMS lanes take pair j at bank position N - L, and write the new pair back at position N - L - M, where L is the error latency and M the update pipeline. With L + M = N the write lands in the head register in the cycle the filter reads it, so the bound is L + M <= N. RTL derives L and M from its parameters and stops elaboration when L + M > N.

Both loops start at the filter output of symbol s and have N cycles: the decision on symbol s sets the rotation of symbol s+1, and the error of symbol s is in every tap used for symbol s+2. Our budget at N = 16:

.. list-table::
   :header-rows: 1

   * - chain
     - stages
     - cycles
   * - filter output after the last product
     - word register 1, multiply 2, accumulate 1, lane sum and round 1
     - P = 5
   * - phase
     - derotate 2, slice and phase error 1, loop gain 1, loop filter 1, NCO and sine table 2, after the filter output
     - 8 of 16
   * - error to the LMS lanes
     - derotate 2, error 1, rotate back 2, counted from the last product
     - L = P - 1 + 5 = 9
   * - update
     - complex multiply 2, step shift, leak and add 1
     - M = 3, L + M = 12 of 16

At N = 12 (24 taps) the pipeline just fits. The regressor for pair j of symbol s is word j of window s, which window s+1 takes at cycle j - 1. A delay line of L + 1 words carries it to the lanes, and word 0 of window s has its own register, loaded so that it still holds the word at cycle L of window s+1.

One registered advance enable moves the whole engine: read issue, tap bank, lanes, delay line, tracker, LMS lanes, noise estimate and the soft output pipeline. The engine clock gate follows it. A read is issued only in a cycle in which the engine advances. The slot buffer captures every issued read two cycles after the macro read, whether or not the engine has stalled since, and holds it in a two-entry queue, so the engine sees each word in the step in which it would have without the stall. A stall of any length therefore changes no result.

The output FIFO is four pairs deep. The advance enable drops when the FIFO could not take every symbol in flight, which can happen only in the data pass and its flush.

Step sizes, leak and loop gains are powers of two written as shift counts, so no lane has a step multiplier.

Slot buffer
-----------

The eight macros are two halves of four. Slot k fills half k mod 2, 1,024 words, and word w is in macro w mod 4, row w div 4 of that half. Within a window the step is +1. Between windows the step would be 2 - N, which stays in one macro when N is 14 or 18, and that boundary read is the one that the word-0 register removes. At the two jumps (slot start, and back to the pilot start after the training flush) the first word is read, and the step there is -(63 + N) or larger and odd. A macro is therefore read at most once in any two cycles at every allowed N. The sequencer asserts this rule, and a formal proof at TAPS 24, 28, 32 and 36 backs the multicycle exception.

The read data of a macro is stable for two cycles after its read, and the capture register of its pair samples it two cycles after the read. This is a two-cycle multicycle path from the macro clock pins, because the slow-corner clock to data out is 5.3 to 5.5 ns of the 7.14 ns period.

Each pair of macros has its own 48-bit capture register at its channel mouth, behind a 2:1 mux. One select register per macro, also at the mouth, is set one cycle before the capture and enables only that pair's register. A 4-bit register beside the engine records which pair holds the word, and the word crosses the column to the engine from the capture registers as an AND-OR of the four pairs. No single-cycle path from a select register leaves its mouth.

The writer works in the other half. The first windows of slot k read the last N/2 words of slot k-1, which sit in the writer's half. The reader always has the port. The writer holds one word and retries. It never takes a macro in the cycle after that macro's read, nor in the cycle of a read, so a read word is never disturbed before its capture. A word arrives every 23.3 cycles and a macro is read at most every other cycle, so a held word is written within four cycles and none is lost.

An overrun is the writer starting word 0 of slot k+2 while the engine is still in slot k. The engine then stops slot k. It finishes the window in progress and one flush window without waiting for the FIFO, so that the bank is back at pair 0 and the last update is applied, and starts slot k+1. The symbol whose window was in progress still updates the loop and the taps. It is 0 to 2 symbols after the last data symbol of slot k delivered as a real pair, and the next slot's training pass starts from the phase that results. The stopped slot counts as completed in the slot count. Every data symbol of slot k that has not entered the output FIFO is delivered as an erasure, so every slot delivers exactly 960 pairs, in order, before any pair of the next slot. The overrun counter increments. While erasures are owed the engine waits at its next data window, so each further slot of a long stall overruns too and adds 960 erasures. The count of owed erasures is 64 bits wide and never saturates. At the fastest legal sample spacing it would fill only after more than 30,000 years of stall.

Configuration and status
------------------------

Configuration passes through three sets. The ring registers are always writable. Writing the commit register copies them into a holding set, which ``ring_rst_n`` does not clear, and opens a four-phase request and acknowledge with a two-flop synchronizer on each side. The core copies the holding set into its staging copy when it sees the request, acknowledges, and applies it at the next slot start. It applies it at once when the engine is idle (disabled, or waiting for its first slot) or when the new set clears the enable. A commit while a transfer is open is refused, and the returned frame says so.

Status (slot count, overrun count, pilot mismatch count, noise estimate, loop frequency, enabled flag) moves back the same way as a snapshot. The core sends one at each slot end, when it applies a configuration, and when a core reset ends. After a core reset the core holds its request low for 40 clk cycles and then until the synchronized acknowledge is low, and only then sends the reset snapshot, so that the ring sees the request fall before it rises again.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - core
     - ``clk``
     - 7.14 ns (140 MHz)
     - 40 ns (25 MHz)
   * - ring
     - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - 40 ns (25 MHz)

``rst_n`` and ``ring_rst_n`` each pass through a two-flop synchronizer on both edges, and the result resets the domain synchronously, with every clock gate open while reset is active. No flop of either domain changes between clock edges, so neither ``llr_valid`` nor ``ring_out_strobe`` can see an asynchronous change at its input. The edges at which a domain is cleared and runs again are given in "Brioude-FSE interface specification", section Resets.

- A core reset alone clears the engine, writer, FIFO, counters and the core's configuration copy, and leaves the engine disabled until the next transfer. The ring registers stay as they are, and a status snapshot with the enabled flag cleared goes to the ring when the reset ends.
- The pass-through has no reset. The terrestrial bus has no ready, so it keeps running through a core reset.
- A ring reset alone returns the ring registers, the ring node and the status copy to their defaults while the core keeps running on its own copy.

There are two modes, ``func`` and ``shift``. ``scan_mode`` is static in test: it bypasses the reset synchronizers and holds the SRAMs disabled. ``scan_en`` drives the clock gates' test pins. There are eight chains, seven on ``clk`` and one on ``ring_clk``, stitched in placement order, and no chain ends on a synchronizer's first stage. Scan ports stand in the RTL; ``scan_out`` is driven low until the chains are stitched.

Internal interfaces
-------------------

The units meet at these ports. Resets inside the block are synchronous and active high (``core_reset``, ``ring_reset``). Configuration fields are as in the register map of the interface specification.

``fse_slot_buffer``
   Writer side: ``wr_req``, ``wr_half``, ``wr_word[9:0]``, ``wr_data[47:0]`` in, ``wr_ack`` out (the word is written in this cycle). Reader side: ``rd_en``, ``rd_half``, ``rd_word[9:0]``, ``rd_zero`` (return zero, read no macro) and ``advance`` in. ``rd_data[47:0]`` out holds the word of the read issued three engine steps earlier (macro read at the next edge, capture two edges later, then the queue), in the cycle of that step, stalls counted out. Also ``scan_mode``.

``fse_sample_writer``
   ``enable`` (the engine is enabled), ``smp_valid``, ``smp_data``, the writer side of the slot buffer, and ``wr_slot[15:0]`` and ``wr_count[10:0]`` out (slot being written and words written in it), for the sequencer's start and overrun rules.

``fse_ring_node``
   Ring ports, and a register port to ``fse_ring_regs``: ``reg_write``, ``reg_read``, ``reg_address[6:0]``, ``reg_write_data[7:0]``, ``reg_read_data[7:0]`` (same cycle), ``reg_refused`` (same cycle, set on a refused commit).

``fse_ring_regs``
   Register port, the holding set out to ``fse_config_sync`` with ``commit_request``/``commit_ack``, and the status copy in from ``fse_config_sync``.

``fse_config_sync``
   Both clocks. Ring side: holding set and request/acknowledge. Core side: ``staged_config`` and ``staged_valid`` (one-cycle pulse when a new set is staged) to the sequencer, ``status_snapshot`` and ``status_send`` from it.

Floorplan
---------

The outline is 1.6:1, taller than wide. The SRAMs are 596.5 x 118.8 um with every signal pin on one long edge, so the eight stack into one column of four mirrored pairs on the west edge, flush with the north core edge. In each pair the pins face a shared channel of 140 um, and pairs meet back to back. Each channel carries about 200 SRAM nets out through its east mouth, so the channels have soft placement blockages. The global placer keeps logic out of them, and only shared tie cells (fanout up to 8) and repair and hold buffers are legalized beside the pins. The cells on a pair's pins are fixed at that channel's east mouth for global placement, and a net shared between channels gets one buffer at each mouth. Design review items C8 to C10 give the reasons. BIST inputs are tied off and A_DLY is tied to 1. The column is about 1,520 um tall.

- Writer and buffer control sit at the east mouths of the channels, the tap bank with its lanes east of the column, phase tracker and soft output towards the east edge, ring node and crossings at the south edge.
- The terrestrial bus crosses the column on Metal5 in a band of at least 90 um with no Metal5 straps (129 nets on three tracks in four need 73 um). Stage 1 sits just east of the column and stage 2 at the east edge, and each output bit leaves at the same y as its input.
- The samples cross the column in a second band of at least 17 um.
- Pins: samples and bus in on the west edge, soft output and bus out on the east edge, ring, clocks and resets on the south edge, scan on the north edge east of the column.

Trial synthesis set the first outline, and the frozen netlist sets the final one (see RTL freeze below).

Power grid and reserved tracks
------------------------------

The grid is Metal1 rails, Metal5 straps and TopMetal1 straps. TopMetal1 carries the block's supply pins and TopMetal2 is left to the chip, so there is no TopMetal2 and no core ring. Our flow sets its own track grid at the technology LEF's pitches (0.48 um in x for Metal2 and Metal4, 0.42 um in y for Metal1, Metal3 and Metal5). Every fourth track on Metal4 (1.92 um period) and Metal5 (1.68 um period), counted from the die origin, stays empty. Every script that touches them reads the period and offset from the database's track grid. The reserved tracks are routing blockages in the block flow and open in the abstract LEF. Over the SRAM column Metal4 belongs to the macros, so reserved Metal4 tracks are usable by the chip only east of the column.

A Metal5 strap fits between two reserved tracks only if it is at most 1.0 um wide and centred between them. The row pitch (3.78 um) and the reserved period do not align, so the grid script builds its own via stacks, with a short Metal4 jog from the rail to the nearest clear Metal5 position. Over the SRAMs, Metal5 straps cross the macros' Metal4 supply pins outside the bus bands. Static IR drop is at most 3% on each rail.

Clock tree and padding
----------------------

- One tree for each clock. Trunk nets, from the root to the last buffer before the registers, route on Metal4 and Metal5 only, at twice the width and spacing. Leaf clusters have at most 8 sinks, the kit's fanout limit.
- The SRAM clock pins are on the core tree, balanced to the flops. Clock gates are sg13g2_slgcp_1 behind ``fse_clock_gate``, one for each enable group: engine advance (which covers the tap bank), writer, tracker, soft output, pass-through and ring registers.
- The tree is balanced, and the ECO stage then delays the clock of single registers on purpose. A register that ends a path short of setup, with slack to spare on the paths that it launches and on the hold of its data pins, gets a delay cell of its own in front of its clock pin (sg13g2_dlygate4sd3_1 down to sg13g2_buf_1, about 0.6 to 0.1 ns at the slow corner). Registers on port paths are never delayed, so the port budgets count from the balanced tree. The hold repair that follows mends the scan links into the delayed registers.
- Flops, clock gates and every cell whose LEF has five or more pins, supply pins counted, get one site of padding on each side in every placement and legalization. That leaves only inverters, buffers, delay cells, ties and diodes unpadded. The padding and the count script share one query for the master list. Only fill cells go into padding sites, and the count takes a padded cell against any neighbour other than fill. The router's antenna repair places diodes beside the gate pins, also into padding sites, so the ECO stage legalizes every cell and, after each of its own antenna rounds, the diodes again with the other cells locked.

Scan
----

The chains are stitched after global placement, in placement order. Every flop that ``clk`` reaches, through buffers and clock gates, is on one of chains 0 to 6, and every flop of ``ring_clk`` is on chain 7, so no chain needs a lockup latch. The core flops are cut into seven vertical strips of equal count. Each chain runs down the west half of its strip and back up the east half, in a serpentine over rows, so that both its ends lie near the north edge, and its ``scan_in`` and ``scan_out`` pins are placed above them.

- The first stage of each synchronizer is followed on its chain by its own second stage. Its Q then feeds that flop alone, as the two-flop structure requires, and no chain ends on a first stage.
- Chains stitched before the final global placement pulled the flops along them and cost about 1 ns of placed slack, so the stitch follows it.
- ``scan_en`` reaches the scan enables of every chain and the test enables of the clock gates of both domains. The shift mode times it against ``clk`` and ``ring_clk``, and the functional mode holds it low. The flow's constraints free it again with the same delays against both clocks, so its paths get their hold repair with the functional paths.
- A scan shift simulation on the netlist written from the database flushes a random pattern through all eight chains at once and compares each ``scan_out`` with the pattern delayed by the chain's length.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops, at TAPS 24 as placed
   * - 0 to 6
     - ``clk``
     - 641 or 642 each
   * - 7
     - ``ring_clk``
     - 449

One load of the longest chain takes 642 cycles, 25.7 us at the 40 ns shift clock.

Constraints
-----------

One SDC for each mode, arranged by clock and interface. Port budgets count from the mean clock arrival at the registers. The exceptions are the SRAM read multicycle, and bounded crossings between ``clk`` and ``ring_clk`` and from the asynchronous reset pins (set_max_delay of one core period, no hold). There is no false path inside a clock. The flow's own SDC adds a transition bound of 0.8 ns on every net, which its repairs hold; sign-off reads the library's limits.

Verification
------------

The reference model implements the arithmetic and schedule above and writes the stimulus and expected output of every bench case into tests/cases/. The self-checking testbench is written from this plan and the interface specification, and checks the RTL against those vectors. Its runs are listed with the findings that they cover in "Brioude-FSE design review".

RTL freeze
----------

The RTL is frozen as of commit a735f81, the last change to rtl/. From here on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in "Brioude-FSE design review". Synthesis, flow and constraint scripts may still change.

The outline follows from the frozen netlist (flow/outline.tcl on the synthesis of run full) at 50% starting utilization and 1.6:1, taller than wide. Flops count at the size of their scan twins, and the ABC buffers, which the floorplan removes, are left out.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - standard cells
     - synthesis without ABC buffers (50,155 removed)
     - 46,868
   * - cell area
     - flops at scan size
     - 715,891 um2
   * - macro area
     - eight SRAMs of 596.5 x 118.8 um
     - 566,799 um2
   * - core area
     - (715,891 + 566,799) / 0.50
     - 2,565,380 um2
   * - core height
     - sqrt(2,565,380 x 1.6) = 2,025.98 um, up to whole rows of 3.78 um
     - 2,026.08 um
   * - core width
     - 2,565,380 / 2,025.98 = 1,266.24 um, up to whole sites of 0.48 um
     - 1,266.24 um
   * - die
     - core with 21 sites (10.08 um) at each side and 3 rows (11.34 um) at top and bottom for the pins
     - 1,286.40 x 2,048.76 um, 2.636 mm2

The outline stays as derived here after a later RTL change: flow/outline.tcl prints its derivation for comparison and writes the frozen core (``FSE_FROZEN_CORE`` in flow/config.mk). The one-hot read select of design review C13 brought the flat synthesis to 46,676 cells and 716,367 um2, which would derive a core of 1266.72 x 2029.86 um (run closure); the frozen core is kept.

Planned size
------------

The requirements estimated about 32,000 cells. At TAPS 24, the allowed setting nearest that estimate, the whole function synthesizes to 46,868 cells at the freeze (46,676 after C13), and that is the planned size. We do not pad or cut the design toward the estimate. The table below splits the synthesis by unit. It comes from a synthesis with the hierarchy kept (``make unit-breakdown``, scripts/unit_breakdown.tcl), which maps each unit on its own and so gives 8.4% more cells and 3.9% more area than the flat synthesis that the flow uses. The shares are the split of the design, and the flat figure is its size. Clock gates are counted under the rest, and scan costs nothing at synthesis beyond the larger scan flops inside each unit.


.. Generated by scripts/unit_breakdown.tcl (make unit-breakdown), TAPS 24, RTL of 0d808cb

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area
     - share
   * - tap bank
     - 2,594
     - 864
     - 68,612 um2
     - 9.2%
   * - filter lanes and lane sum
     - 13,372
     - 583
     - 159,357 um2
     - 21.4%
   * - LMS lanes
     - 13,500
     - 522
     - 158,171 um2
     - 21.3%
   * - window words and regressor
     - 777
     - 577
     - 38,712 um2
     - 5.2%
   * - phase tracker
     - 8,182
     - 424
     - 100,675 um2
     - 13.5%
   * - soft output
     - 6,324
     - 357
     - 78,125 um2
     - 10.5%
   * - slot buffer, without the SRAMs
     - 1,052
     - 170
     - 19,238 um2
     - 2.6%
   * - ring node and ring registers
     - 1,771
     - 442
     - 39,078 um2
     - 5.3%
   * - pass-through
     - 259
     - 258
     - 16,391 um2
     - 2.2%
   * - rest: sequencer, sample writer, configuration sync, reset synchronizers, clock gates, top-level logic
     - 2,763
     - 761
     - 65,601 um2
     - 8.8%
   * - sum of units
     - 50,594
     - 4,958
     - 743,961 um2
     - 100.0%
   * - flat synthesis of the same RTL
     - 46,676
     - 4,945
     - 716,367 um2
     -
