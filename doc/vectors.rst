Brioude-FSE reference model and bench vectors
=============================================

The reference model in model/ implements "Arithmetic" and "Schedule and loops" of "Brioude-FSE block plan" bit for bit at the symbol level, in plain integer Python. It writes the stimulus and the expected output of every bench case into tests/cases/, and it generates the sine table package of the NCO (rtl/fse_sine_table.sv). TAPS comes from the make variable of the same name (default 24, the block's tap count), and the committed vectors are at TAPS 24.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - model/fse_model.py
     - block model: configuration, slot schedule, filter, NCO, tracker, loop, LMS, noise estimate, LLRs, overrun, status
   * - model/fse_tables.py
     - quarter-wave sine table and the RTL package
   * - model/fse_stimulus.py
     - QPSK source, channel, carrier offset, noise, 12-bit quantization, pilot insertion, stream offset
   * - model/fse_ideal.py
     - known-symbol MMSE equalizer with the block's window, for the noise criterion
   * - model/fse_cases.py
     - case definitions and the vector writer
   * - model/fse_check.py
     - quality checks of the model and their deliberately bad inputs
   * - model/model.mk
     - ``make vectors``, ``make model-test`` (``model-check`` and ``model-faults``)

Running the model
-----------------

``make vectors`` regenerates the sine table and every case folder. ``make vectors TAPS=28`` writes vectors for another tap count, and the RTL must then be built at the same TAPS. ``make model-test`` runs the quality checks, including a comparison of the committed vectors with a fresh run of the model, and then runs each check once on a bad input, where it must fail with exit code 3. The checks print ``model: N passed, N failed``.

For an overrun the model takes the slot, the first erased data symbol and the last data symbol that was filtered before the engine left the slot. ``python3 model/fse_cases.py --case overrun --overrun 1:300 --out build/model/cases`` writes the overrun case as it would be with slot 1 erased from symbol 300 on, so a bench run can be compared bit for bit once its stop point is known.

Sine table package
------------------

rtl/fse_sine_table.sv holds ``package fse_sine_table`` (named after its file) with two functions:

.. list-table::
   :header-rows: 1

   * - function
     - returns
   * - ``logic signed [11:0] sine_quarter(input logic [6:0] r)``
     - Q[r] for r = 0 to 64, zero above
   * - ``logic signed [11:0] sine8(input logic [7:0] k)``
     - sin8(k) by the quadrant rule, so S = sine8(k) and C = sine8(k + 8'd64)

Stimulus
--------

- QPSK at +-0.5 per axis, a bit of 0 giving +0.5. Data bits and noise come from Python's Mersenne Twister (``random()`` only, which is stable across Python versions) with a fixed seed for each case.
- Each transmitted slot starts with the 64 pilot symbols of the pilot word that the case sends from that slot on.
- Two samples per symbol. The symbol sits on the even sample, and the channel at half-symbol spacing is 1.0, 0.25 - 0.1j, -0.1 (tap 0 on the symbol instant) in every case but ``overdrive``. The known-symbol MMSE for this channel is 0.0181 at a noise power of 0.02, for every allowed TAPS.
- The carrier offset rotates sample m by 2 pi f m / 12 MHz. 1,465 Hz is 16.0 phase units per symbol, a quarter turn per slot, and a loop frequency f of about 4,096.
- Complex Gaussian noise of total power P (P/2 per axis) is added to every sample, which is then quantized as floor(2048 x + 0.5) and saturated to 12 bits.
- The stream holds the case's slots and 18 words of the next slot, which the last windows need at every allowed TAPS. With an offset, stream sample 0 is transmitted sample ``offset``.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - slots
     - stream
     - configuration
   * - ``workload``
     - 4
     - 100 Hz, noise 0.02
     - defaults, random pilot
   * - ``cfo``
     - 5
     - 1,465 Hz, noise 0.05
     - defaults, random pilot
   * - ``misaligned``
     - 4
     - 100 Hz, noise 0.02, starts 517 samples into a slot
     - defaults, random pilot
   * - ``pilot_rewrite``
     - 4
     - 100 Hz, noise 0.02, pilot changes at slot 2
     - defaults; from slot 2 a new pilot and MU 7
   * - ``config_alt``
     - 4
     - 300 Hz, noise 0.02
     - MU 5, LEAK 0, KP 2, KI 7, LLR_SHIFT 19, THRESHOLD 0x2000, random pilot
   * - ``overrun``
     - 5
     - 100 Hz, noise 0.02
     - defaults, random pilot; the bench makes the overrun
   * - ``overdrive``
     - 3
     - no offset, no noise, channel 1.0 on the even sample and 3.0 on the odd one
     - slot 0: LEAK 15, KP 0, KI 15, random pilot; from slot 1: the complement of that pilot, MU 0, LEAK 0, KP 0, KI 0, LLR_SHIFT 0, THRESHOLD 0

Each folder also holds case.txt with the generator's parameters.

``overdrive`` is there for the clamps, which no other case reaches. Its odd samples clip at 12 bits, and its even samples are exactly +-1024, so slot 0 starts with errors of 0 or -1. With the leak at 15 and no proportional gain the tracking errors stay within 6 units, E is 365, and NOISE is 1 (recip 65535 without the divider, every LLR at +-31). From slot 1 the engine is given the complement of the transmitted pilot with the largest step and loop gains, so the taps diverge at once. Within a slot every saturation of the arithmetic above is reached at both ends: the filter output and z (sat16), e and ef (sat14), pd (sat16), f (sat24, it ends both slots at -2^23), the taps (sat18), NOISE at 65535 (recip 256), and the LLR clamp. MISMATCH_COUNT rises in every slot from slot 1.

Vector files
------------

Every file has one hexadecimal value per line, without comments or addresses, for ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - value
   * - samples.hex
     - samples
     - 24 bits, I in 23:12, Q in 11:0, in the order of ``smp_data``
   * - llr.hex
     - slots x 960
     - 12 bits, ``llr_data`` of every pair in delivery order
   * - bits.hex
     - slots x 960
     - transmitted bits of each data symbol, I bit in bit 1, Q bit in bit 0
   * - status.hex
     - slots
     - 80 bits, the snapshot sent at the end of each slot (layout below)
   * - config.hex
     - writes
     - 24 bits: slot in 23:16, register address in 15:8, data in 7:0
   * - counts.hex
     - 6
     - 32 bits: slots, samples, pairs, config.hex lines, TAPS, bit errors allowed per slot

Status layout, one line per slot:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 72
     - enabled
   * - 71:56
     - SLOT_COUNT
   * - 55:48
     - OVERRUN_COUNT
   * - 47:40
     - MISMATCH_COUNT
   * - 39:24
     - NOISE
   * - 23:0
     - FREQUENCY, two's complement

config.hex is a list of ring writes in groups. Each group ends with a write to COMMIT (0x20). The group of slot 0 writes every ring register, CONTROL with the enable last, and is committed before the first sample. A group for slot S must take effect at the start of slot S, so it is committed after slot S-1 has started and well before it ends. Committing once the first pair of slot S-1 has been transferred is safe, because a slot's data pass lasts about 15,000 cycles and a commit needs about 100. Later groups write only the registers that change.

bits.hex serves the checks that are not bit-exact. The sign bits of ``llr_data`` (11 for I, 5 for Q) are the slicer's decisions, and they equal the transmitted bits when the symbol is decided correctly. The last line of counts.hex is the number of bit errors allowed per slot from slot 1 on (0xFFFF where bits.hex has no meaning, in ``misaligned`` and ``overdrive``).

The ``overrun`` vectors are those of the stream without an overrun. A bench that holds ``llr_ready`` low from the first pair of slot 1 until the writer has started slot 3, and not until slot 4, overruns slot 1 only. It then checks that slot 0 is bit-exact, that slot 1 matches llr.hex up to its first erasure and is zero from there to its 960th pair, that OVERRUN_COUNT is 1 from the end of slot 1, and that slots 2 to 4 deliver 960 pairs each with at most the allowed bit errors against bits.hex. The model finds no bit error in slots 2 to 4 for a stop at symbol 64, 300 or 1000 of slot 1.

Quality checks
--------------

These criteria judge the arithmetic itself, not agreement with another model. Each one is run once on a bad input in ``model-faults`` and must fail there.

.. list-table::
   :header-rows: 1

   * - check
     - criterion
     - bad input that trips it
   * - workload bit errors
     - bit error rate of the data pass below 1e-3 from slot 1 on
     - MU 0 (the LMS diverges, BER 0.50)
   * - workload noise estimate
     - from slot 1 on, NOISE / 2^16 within 25% of the mean abs(d - z)^2 of the known-symbol MMSE equalizer on the same 64 pilot symbols
     - MU 3 (ratio 2.2 to 3.9)
   * - cfo noise estimate
     - from slot 1 on, NOISE within 30% of NOISE for the same stream without offset
     - NCO cleared at the start of each pass (ratio up to 8.7)
   * - cfo LLR magnitude
     - from slot 1 on, mean abs(LLR) at least 0.80 of that without offset
     - NCO cleared at the start of each pass (ratio down to 0.11)
   * - misaligned mismatch count
     - MISMATCH_COUNT rises in every slot
     - the aligned stream
   * - aligned mismatch count
     - MISMATCH_COUNT stays 0 in ``workload``
     - the stream of ``misaligned``
   * - pilot rewrite
     - no mismatch, and bit errors within the limit, after the rewrite
     - the pilot changed in the stream only (mismatch in slots 2 and 3)
   * - config_alt bit errors
     - bit errors within the limit from slot 1 on
     - none; the same criterion as the workload
   * - overrun recovery
     - erasures to the end of slot 1, 960 pairs a slot, OVERRUN_COUNT 1, bit errors within the limit in slots 2 to 4
     - bits of the wrong slot
   * - committed vectors
     - every file in tests/cases and rtl/fse_sine_table.sv equals a fresh run of the model at TAPS
     - a case built from another seed

Figures at TAPS 24, from ``make model-check``:

.. list-table::
   :header-rows: 1

   * - case
     - bit errors per slot
     - NOISE / 2^16
     - mean abs(LLR)
   * - ``workload``
     - 0, 0, 0, 0
     - 0.0191, 0.0161, 0.0182, 0.0188 against 0.0173, 0.0156, 0.0175, 0.0188 (ratio 1.03 to 1.11)
     - 30.9 in every slot
   * - ``cfo``
     - no BER criterion at this noise
     - ratio to no offset 1.00, 0.88, 1.06, 1.01, 0.99
     - 20.7 to 23.4, ratio 0.96 to 1.12
   * - ``pilot_rewrite``
     - 0, 0, 0, 0
     - 0.020, 0.016, 0.019, 0.018
     - 30.8 to 31.0
   * - ``config_alt``
     - 0, 0, 0, 0
     - 0.018, 0.017, 0.018, 0.023
     - 20.8 to 26.8, 22% clamped

The checks also pass at TAPS 28, 32 and 36, with the same margins to within a few percent.

Status per slot
---------------

NOISE, FREQUENCY and MISMATCH_COUNT of each snapshot at TAPS 24 (the overrun case without the overrun):

.. list-table::
   :header-rows: 1

   * - case
     - slot 0
     - slot 1
     - slot 2
     - slot 3
     - slot 4
   * - ``workload``
     - 1255, 4404, 0
     - 1053, 1284, 0
     - 1195, 1572, 0
     - 1235, -368, 0
     -
   * - ``cfo``
     - 2771, 3036, 0
     - 2615, 5632, 0
     - 2763, 4364, 0
     - 2795, 3296, 0
     - 2394, 7704, 0
   * - ``misaligned``
     - 37382, 552, 1
     - 34137, 1492, 2
     - 35513, 1036, 3
     - 35359, -196, 4
     -
   * - ``pilot_rewrite``
     - 1287, -228, 0
     - 1039, 1092, 0
     - 1243, -1580, 0
     - 1164, 3060, 0
     -
   * - ``config_alt``
     - 1177, 822, 0
     - 1123, 3058, 0
     - 1157, -1350, 0
     - 1519, -34, 0
     -
   * - ``overrun``
     - 1637, 544, 0
     - 1019, 2656, 0
     - 1293, 2524, 0
     - 1284, 868, 0
     - 1297, 4796, 0
   * - ``overdrive``
     - 1, -645, 0
     - 65535, -8388608, 1
     - 65535, -8388608, 2
     -
     -

Two properties of the default configuration show in these figures:

- At a noise power of 0.02 the default LLR_SHIFT of 18 clamps nearly every LLR (mean 30.9 of 31), so the soft output carries little reliability there. At 0.05 the LLRs are about 21, as the plan expects.
- With KI 6 the frequency register moves a lot from symbol to symbol. Over the ``cfo`` stream from slot 1 on its standard deviation is about 3,900 around a mean of 4,400 (4,096 expected), so one FREQUENCY snapshot is a rough reading of the offset. KI 8 gives about 950 and KI 10 about 300, with noise estimates within 3% of those at KI 6.

Model choices
-------------

Where the plan leaves a detail open, the model takes the reading below.

- The update of a symbol takes its leak and its sum from the taps after the previous update, the taps that filter the next symbol. The flush at a pass end applies the pending update, and the next pass starts with none pending.
- The tracking pass accumulates E over its 64 symbols only. MISMATCH_COUNT is decided at the end of the tracking pass (NOISE strictly above THRESHOLD) and is seen in the snapshot at the slot end.
- The slicer maps zero to +1024. The sign of d never sees zero, because d is always +-1024.
- A configuration applied at a slot start governs the whole slot, LLR_SHIFT and THRESHOLD included.
- In an overrun the engine filters its window in progress, which is the first erased symbol unless stated otherwise. Loop and taps are updated through that symbol, and the flush applies its update. The next slot's training pass starts from the phase reached there. The overrun slot counts as completed in SLOT_COUNT, and OVERRUN_COUNT increments in its end snapshot.
- FREQUENCY in a snapshot is f after the data pass flush, as 24-bit two's complement.
- With an odd stream offset the even sample of an engine word is an odd transmitted sample. bits.hex then holds the symbol on the odd sample of each word, and it is not used for checks.
- The model needs every word that a window reads and stops with an error past the end of the stream, where the block would wait for the writer. Clearing the enable while running is not modelled.
