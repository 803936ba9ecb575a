import cmath
import math
import random
from dataclasses import dataclass

from fse_model import PILOT_SYMBOLS, SLOT_SYMBOLS

SYMBOL_RATE = 6.0e6
SAMPLE_RATE = 2 * SYMBOL_RATE
AMPLITUDE = 0.5
CHANNEL = (1.0, 0.25 - 0.1j, -0.1)  # half-symbol spacing, tap 0 on the symbol instant


@dataclass
class Stream:
    samples: list                       # 12-bit (I, Q) pairs as the block sees them
    bits: list                          # per engine slot, 960 data symbol bit pairs
    symbols: list                       # transmitted complex symbols, whole stream
    offset: int                         # stream sample 0 is transmitted sample offset
    cfo_hz: float
    noise_power: float
    channel: tuple = CHANNEL


def random_pilot(seed):
    generator = random.Random(seed)
    value = 0
    for b in range(128):
        value |= int(generator.random() < 0.5) << b
    return value


def qpsk(bit_i, bit_q):
    return complex(-AMPLITUDE if bit_i else AMPLITUDE, -AMPLITUDE if bit_q else AMPLITUDE)


def quantize(x):
    value = math.floor(x * 2048 + 0.5)
    return max(-2048, min(2047, value))


def make_stream(slots, pilots, seed, cfo_hz=0.0, noise_power=0.0, offset=0,
                extra_words=18, channel=CHANNEL):
    """Build the sample stream of a case.

    pilots maps a transmitted slot index to the pilot word sent from that slot on.
    The stream holds `slots` engine slots and `extra_words` words of the next one.
    """
    data_generator = random.Random(seed)
    noise_generator = random.Random(seed + 1000003)
    sample_count = slots * 2 * SLOT_SYMBOLS + 2 * extra_words
    last_sample = offset + sample_count
    transmitted_slots = last_sample // (2 * SLOT_SYMBOLS) + 1

    symbols = []
    bit_pairs = []
    pilot = pilots[0]
    for slot in range(transmitted_slots):
        pilot = pilots.get(slot, pilot)
        for s in range(SLOT_SYMBOLS):
            if s < PILOT_SYMBOLS:
                bit_i = (pilot >> (2 * s)) & 1
                bit_q = (pilot >> (2 * s + 1)) & 1
            else:
                bit_i = int(data_generator.random() < 0.5)
                bit_q = int(data_generator.random() < 0.5)
            symbols.append(qpsk(bit_i, bit_q))
            bit_pairs.append((bit_i << 1) | bit_q)

    samples = []
    sigma = math.sqrt(noise_power / 2)
    for m in range(offset, last_sample):
        x = 0j
        for i, h in enumerate(channel):
            if (m - i) % 2 == 0 and m - i >= 0:
                x += h * symbols[(m - i) // 2]
        x *= cmath.exp(2j * math.pi * cfo_hz * m / SAMPLE_RATE)
        if noise_power > 0:
            u1 = 1.0 - noise_generator.random()
            u2 = noise_generator.random()
            radius = sigma * math.sqrt(-2 * math.log(u1))
            x += complex(radius * math.cos(2 * math.pi * u2), radius * math.sin(2 * math.pi * u2))
        samples.append((quantize(x.real), quantize(x.imag)))

    # engine data symbol s of slot k is the transmitted symbol whose instant is the even sample of word s
    bits = []
    first_symbol = (offset + 1) // 2
    for k in range(slots):
        bits.append([bit_pairs[first_symbol + k * SLOT_SYMBOLS + s] for s in range(PILOT_SYMBOLS, SLOT_SYMBOLS)])
    return Stream(samples, bits, symbols, offset, cfo_hz, noise_power, channel)


def pack_sample(sample):
    i, q = sample
    return ((i & 0xFFF) << 12) | (q & 0xFFF)
