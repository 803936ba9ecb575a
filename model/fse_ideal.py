import cmath
import math

from fse_model import PILOT_SYMBOLS, SLOT_SYMBOLS
from fse_stimulus import AMPLITUDE, SAMPLE_RATE

SYMBOL_POWER = 2 * AMPLITUDE * AMPLITUDE


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = rows[column][column]
        for r in range(column + 1, size):
            factor = rows[r][column] / scale
            if factor:
                for c in range(column, size + 1):
                    rows[r][c] -= factor * rows[column][c]
    result = [0j] * size
    for r in reversed(range(size)):
        total = rows[r][size] - sum(rows[r][c] * result[c] for c in range(r + 1, size))
        result[r] = total / rows[r][r]
    return result


def wiener(taps, channel, noise_power):
    """Known-symbol MMSE equalizer with the block's window; returns taps and its MSE."""
    n = taps // 2
    coefficients = []
    for t in range(taps):
        q = t - n
        terms = {}
        for i, h in enumerate(channel):
            if (q - i) % 2 == 0:
                terms[(q - i) // 2] = terms.get((q - i) // 2, 0) + h
        coefficients.append(terms)
    matrix = [[0j] * taps for _ in range(taps)]
    for t1 in range(taps):
        for t2 in range(taps):
            total = sum(value * coefficients[t1].get(p, 0).conjugate() for p, value in coefficients[t2].items())
            matrix[t1][t2] = SYMBOL_POWER * total + (noise_power if t1 == t2 else 0)
    vector = [SYMBOL_POWER * coefficients[t].get(0, 0).conjugate() for t in range(taps)]
    weights = solve(matrix, vector)
    mse = SYMBOL_POWER - sum(w * v.conjugate() for w, v in zip(weights, vector)).real
    return weights, mse


def measured_pilot_mse(stream, slots, taps):
    """Mean |d - z|^2 over each slot's pilot symbols for the Wiener equalizer on the quantized stream."""
    n = taps // 2
    weights, _ = wiener(taps, stream.channel, stream.noise_power)
    samples = []
    for m, (i, q) in enumerate(stream.samples):
        rotation = cmath.exp(-2j * math.pi * stream.cfo_hz * (stream.offset + m) / SAMPLE_RATE)
        samples.append(complex(i, q) / 2048 * rotation)
    first_symbol = (stream.offset + 1) // 2
    per_slot = []
    for k in range(slots):
        total = 0.0
        for s in range(PILOT_SYMBOLS):
            g = k * SLOT_SYMBOLS + s
            z = 0j
            for t in range(taps):
                m = 2 * g - n + t
                if m >= 0:
                    z += weights[t] * samples[m]
            total += abs(stream.symbols[first_symbol + g] - z) ** 2
        per_slot.append(total / PILOT_SYMBOLS)
    return per_slot
