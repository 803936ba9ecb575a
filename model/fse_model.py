import os
from dataclasses import dataclass, field

from fse_tables import sine_cosine

SLOT_SYMBOLS = 1024
PILOT_SYMBOLS = 64
DATA_SYMBOLS = SLOT_SYMBOLS - PILOT_SYMBOLS
ALLOWED_TAPS = (24, 28, 32, 36)
DEFAULT_TAPS = 32


def taps_from_environment():
    return int(os.environ.get("TAPS", DEFAULT_TAPS))


def asr(x, k):
    return x >> k


def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if x > high:
        return high
    if x < low:
        return low
    return x


def clamp(x, low, high):
    return low if x < low else high if x > high else x


def twos(value, width):
    return value & ((1 << width) - 1)


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    enable: int = 0
    mu: int = 6
    leak: int = 12
    kp: int = 1
    ki: int = 6
    llr_shift: int = 18
    threshold: int = 0x4000
    pilot: int = 0

    def registers(self):
        pairs = [
            (0x01, self.mu),
            (0x02, self.leak),
            (0x03, self.kp),
            (0x04, self.ki),
            (0x05, self.llr_shift),
            (0x06, self.threshold & 0xFF),
            (0x07, self.threshold >> 8),
        ]
        pairs += [(0x10 + i, (self.pilot >> (8 * i)) & 0xFF) for i in range(16)]
        pairs.append((0x00, self.enable))
        return pairs

    def changed_registers(self, previous):
        old = dict(previous.registers())
        return [(address, value) for address, value in self.registers() if old[address] != value]

    def check(self):
        assert self.enable in (0, 1)
        for value in (self.mu, self.leak, self.kp, self.ki):
            assert 0 <= value <= 15
        assert 0 <= self.llr_shift <= 31
        assert 0 <= self.threshold <= 0xFFFF
        assert 0 <= self.pilot < (1 << 128)


# RESULTS

@dataclass
class SlotStatus:
    slot_count: int
    overrun_count: int
    mismatch_count: int
    noise: int
    frequency: int
    enabled: int

    def packed(self):
        return (
            (self.enabled << 72)
            | (twos(self.slot_count, 16) << 56)
            | (self.overrun_count << 48)
            | (self.mismatch_count << 40)
            | (self.noise << 24)
            | twos(self.frequency, 24)
        )


@dataclass
class SlotResult:
    llr: list = field(default_factory=list)
    z: list = field(default_factory=list)
    decisions: list = field(default_factory=list)
    pilot_errors: list = field(default_factory=list)
    noise: int = 0
    recip: int = 0
    status: SlotStatus = None
    phase_start: dict = field(default_factory=dict)


def llr_word(llr_i, llr_q):
    return (twos(llr_i, 6) << 6) | twos(llr_q, 6)


def llr_fields(word):
    def signed6(value):
        return value - 64 if value & 32 else value
    return signed6((word >> 6) & 63), signed6(word & 63)


# ENGINE

class Engine:
    def __init__(self, taps=DEFAULT_TAPS, phase_rule="plan"):
        if taps not in ALLOWED_TAPS:
            raise ValueError(f"TAPS must be one of {ALLOWED_TAPS}, not {taps}")
        self.taps = taps
        self.n = taps // 2
        self.phase_rule = phase_rule
        self.enable()

    def enable(self):
        self.tap_re = [0] * self.taps
        self.tap_im = [0] * self.taps
        self.tap_re[self.n] = 65536
        self.phi = 0
        self.f = 0
        self.pending = None
        self.slot_count = 0
        self.overrun_count = 0
        self.mismatch_count = 0
        self.noise = 0

    def window(self, words, first_word):
        even_re, even_im, odd_re, odd_im = [], [], [], []
        for w in range(first_word, first_word + self.n):
            if 0 <= w < len(words):
                word = words[w]
            elif w < 0:
                word = (0, 0, 0, 0)
            else:
                raise IndexError(f"word {w} is past the end of the stream")
            even_re.append(word[0])
            even_im.append(word[1])
            odd_re.append(word[2])
            odd_im.append(word[3])
        return even_re, even_im, odd_re, odd_im

    def filter(self, window):
        even_re, even_im, odd_re, odd_im = window
        tap_re = self.tap_re
        tap_im = self.tap_im
        acc_re = 0
        acc_im = 0
        for j in range(self.n):
            a_re = tap_re[2 * j] >> 4
            a_im = tap_im[2 * j] >> 4
            b_re = tap_re[2 * j + 1] >> 4
            b_im = tap_im[2 * j + 1] >> 4
            acc_re += a_re * even_re[j] - a_im * even_im[j] + b_re * odd_re[j] - b_im * odd_im[j]
            acc_im += a_re * even_im[j] + a_im * even_re[j] + b_re * odd_im[j] + b_im * odd_re[j]
        return sat(asr(acc_re + 2048, 12), 16), sat(asr(acc_im + 2048, 12), 16)

    def apply_pending(self):
        if self.pending is not None:
            self.tap_re, self.tap_im = self.pending
            self.pending = None

    def compute_update(self, window, ef_re, ef_im, config):
        even_re, even_im, odd_re, odd_im = window
        shift = 6 + config.mu
        leak = config.leak
        new_re = list(self.tap_re)
        new_im = list(self.tap_im)
        for t in range(self.taps):
            j = t >> 1
            if t & 1:
                x_re, x_im = odd_re[j], odd_im[j]
            else:
                x_re, x_im = even_re[j], even_im[j]
            g_re = ef_re * x_re + ef_im * x_im
            g_im = ef_im * x_re - ef_re * x_im
            c_re = new_re[t]
            c_im = new_im[t]
            lambda_re = asr(c_re, leak) if leak else 0
            lambda_im = asr(c_im, leak) if leak else 0
            new_re[t] = sat(c_re - lambda_re + asr(g_re, shift), 18)
            new_im[t] = sat(c_im - lambda_im + asr(g_im, shift), 18)
        self.pending = (new_re, new_im)

    def symbol(self, words, base_word, s, config, reference):
        """Run one symbol through filter, tracker, loop and tap update."""
        window = self.window(words, base_word + s - self.n // 2)
        y_re, y_im = self.filter(window)

        sine, cosine = sine_cosine(self.phi)
        z_re = sat(asr(y_re * cosine + y_im * sine + 1024, 11), 16)
        z_im = sat(asr(y_im * cosine - y_re * sine + 1024, 11), 16)

        if reference is None:
            d_re = 1024 if z_re >= 0 else -1024
            d_im = 1024 if z_im >= 0 else -1024
        else:
            d_re, d_im = reference

        e_re = sat(d_re - z_re, 14)
        e_im = sat(d_im - z_im, 14)
        sign_re = 1 if d_re >= 0 else -1
        sign_im = 1 if d_im >= 0 else -1
        pd = sat(sign_re * z_im - sign_im * z_re, 16)

        # loop, phase first with the old frequency
        self.phi = (self.phi + asr(self.f, 8) + asr(pd, config.kp)) & 0xFFFF
        self.f = sat(self.f + asr(pd * 256, config.ki), 24)

        ef_re = sat(asr(e_re * cosine - e_im * sine + 1024, 11), 14)
        ef_im = sat(asr(e_im * cosine + e_re * sine + 1024, 11), 14)

        self.apply_pending()
        self.compute_update(window, ef_re, ef_im, config)
        return (z_re, z_im), (d_re, d_im), (e_re, e_im)

    def flush(self):
        self.apply_pending()

    def run_slot(self, words, k, config, overrun=None):
        """Run slot k; overrun is (first erased data symbol, last filtered data symbol) or None."""
        base = k * SLOT_SYMBOLS
        result = SlotResult()
        pilot = [pilot_reference(config.pilot, s) for s in range(PILOT_SYMBOLS)]

        # training pass
        if self.phase_rule == "clear":
            self.phi = 0
        result.phase_start["training"] = self.phi
        for s in range(PILOT_SYMBOLS):
            self.symbol(words, base, s, config, pilot[s])
        self.flush()

        # tracking pass
        if self.phase_rule == "clear":
            self.phi = 0
        else:
            self.phi = (self.phi - PILOT_SYMBOLS * asr(self.f, 8)) & 0xFFFF
        result.phase_start["tracking"] = self.phi
        energy = 0
        for s in range(PILOT_SYMBOLS):
            _, _, (e_re, e_im) = self.symbol(words, base, s, config, pilot[s])
            energy += e_re * e_re + e_im * e_im
            result.pilot_errors.append((e_re, e_im))
        self.flush()
        self.noise = min(65535, max(1, asr(energy, 12)))
        if self.noise > config.threshold:
            self.mismatch_count = min(255, self.mismatch_count + 1)
        recip = min(65535, (1 << 24) // self.noise)
        result.noise = self.noise
        result.recip = recip

        # data pass
        result.phase_start["data"] = self.phi
        first_erased = SLOT_SYMBOLS
        last_filtered = SLOT_SYMBOLS - 1
        if overrun is not None:
            first_erased, last_filtered = overrun
            assert PILOT_SYMBOLS <= first_erased <= last_filtered + 1 <= SLOT_SYMBOLS
        for s in range(PILOT_SYMBOLS, last_filtered + 1):
            (z_re, z_im), (d_re, d_im), _ = self.symbol(words, base, s, config, None)
            result.z.append((z_re, z_im))
            result.decisions.append(((d_re < 0) << 1) | (d_im < 0))
            if s < first_erased:
                llr_i = clamp(asr(z_re * recip, config.llr_shift), -31, 31)
                llr_q = clamp(asr(z_im * recip, config.llr_shift), -31, 31)
                result.llr.append(llr_word(llr_i, llr_q))
        self.flush()
        result.llr += [0] * (DATA_SYMBOLS - len(result.llr))

        if overrun is not None:
            self.overrun_count = min(255, self.overrun_count + 1)
        self.slot_count = (self.slot_count + 1) & 0xFFFF
        result.status = SlotStatus(
            slot_count=self.slot_count,
            overrun_count=self.overrun_count,
            mismatch_count=self.mismatch_count,
            noise=self.noise,
            frequency=self.f,
            enabled=1,
        )
        return result


def pilot_reference(pilot, s):
    bit_i = (pilot >> (2 * s)) & 1
    bit_q = (pilot >> (2 * s + 1)) & 1
    return (-1024 if bit_i else 1024, -1024 if bit_q else 1024)


def samples_to_words(samples):
    words = []
    for w in range(len(samples) // 2):
        even = samples[2 * w]
        odd = samples[2 * w + 1]
        words.append((even[0], even[1], odd[0], odd[1]))
    return words


def run(samples, slots, configs, taps=DEFAULT_TAPS, overruns=None, phase_rule="plan"):
    """Run the block over a sample stream.

    configs maps a slot index to the Config applied at that slot start; slot 0 must be present
    and enabled. overruns maps a slot index to (first erased, last filtered) data symbols.
    """
    engine = Engine(taps, phase_rule)
    words = samples_to_words(samples)
    needed = slots * SLOT_SYMBOLS + engine.n // 2
    if len(words) < needed:
        raise ValueError(f"{slots} slots at TAPS {taps} need {needed} words, the stream has {len(words)}")
    config = configs[0]
    if not config.enable:
        raise ValueError("the first configuration must set the enable")
    results = []
    for k in range(slots):
        config = configs.get(k, config)
        config.check()
        if not config.enable:
            raise ValueError("clearing the enable is not modelled")
        results.append(engine.run_slot(words, k, config, (overruns or {}).get(k)))
    return results
