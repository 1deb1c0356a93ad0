# ============================================================================
# generator.py
# Burst generator for model runs and test vectors
# ============================================================================

import cmath

import numpy

from model import equalizer
from model import frontend

SAMPLE_MAX = 2047
SAMPLE_MIN = -2048
UNIT = 256.0

# Tap 0 gain in LSB per unit-radius point, and taps 1 and 2 relative to it
SCALE = 600.0
DEFAULT_TAPS = (1.0, 0.35 * cmath.exp(0.9j), 0.15 * cmath.exp(-2.1j))


# ----------------------------------------------------------------------------
# Constellation access
# ----------------------------------------------------------------------------

def table_points(modulation):
    return [complex(i, q) / UNIT for i, q in frontend.constellation(modulation)]


def pilot_index(k, modulation):
    return frontend.pilot_symbol(k, modulation)


def split_index(index, modulation):
    if modulation == equalizer.APSK:
        return index >> 2, index & 3
    return index & 3, 0


def nearest_other_subset(index, k, modulation):
    points = table_points(modulation)
    subset, _ = split_index(index, modulation)
    best = None
    for other_subset in range(4):
        if other_subset == subset:
            continue
        for pt in range(4 if modulation == equalizer.APSK else 1):
            other = equalizer.table_index(other_subset, pt, k, modulation)
            gap = abs(points[other] - points[index])
            if best is None or gap < best[0]:
                best = (gap, other)
    return best[1]


# ----------------------------------------------------------------------------
# Burst
# ----------------------------------------------------------------------------

def quantize(value):
    return min(SAMPLE_MAX, max(SAMPLE_MIN, int(numpy.floor(value + 0.5))))


def make_burst(modulation, n_symbols, seed, taps=DEFAULT_TAPS, scale=SCALE, freq=0.0,
               phase=0, noise=0.0, extra_sample=False, spike=None):
    """Samples and transmitted symbols of one burst.

    freq is the offset in rad per symbol, phase the sample phase that carries
    the symbol-spaced signal, noise the standard deviation per rail in LSB.
    spike = (j, fraction) moves the sent symbol j that fraction of the way
    towards the nearest point of another subset, so that the disturbance
    reaches the receiver through all three taps.
    """
    rng = numpy.random.RandomState(seed)
    points = table_points(modulation)

    # symbols
    indices = []
    for k in range(n_symbols):
        if frontend.is_pilot(k):
            indices.append(pilot_index(k, modulation))
            continue
        subset = int(rng.randint(4))
        pt = int(rng.randint(4)) if modulation == equalizer.APSK else 0
        indices.append(equalizer.table_index(subset, pt, k, modulation))

    # disturbed symbol, moved before the channel
    sent = [points[index] for index in indices]
    if spike is not None:
        j, fraction = spike
        other = nearest_other_subset(indices[j], j, modulation)
        sent[j] += fraction * (points[other] - points[indices[j]])

    # channel and frequency offset
    carrier = cmath.exp(1j * rng.uniform(0.0, 2.0 * numpy.pi))
    gains = [scale * carrier * tap for tap in taps]
    signal = []
    for k in range(n_symbols):
        value = 0j
        for t, gain in enumerate(gains):
            if k - t >= 0:
                value += gain * sent[k - t]
        signal.append(value * cmath.exp(1j * freq * k))

    # two sample phases, the second by linear interpolation
    padded = [0j] + signal + [0j]
    samples = []
    for k in range(n_symbols):
        on_time = padded[k + 1]
        if phase == 0:
            pair = (on_time, 0.5 * (on_time + padded[k + 2]))
        else:
            pair = (0.5 * (padded[k] + on_time), on_time)
        samples.extend(pair)
    if extra_sample:
        samples.append(0.5 * padded[n_symbols])

    # noise and quantization
    noisy = []
    for value in samples:
        noise_i, noise_q = rng.normal(0.0, noise, 2) if noise > 0 else (0.0, 0.0)
        noisy.append((quantize(value.real + noise_i), quantize(value.imag + noise_q)))

    values = []
    for index in indices:
        subset, pt = split_index(index, modulation)
        values.append(equalizer.symbol_value(subset, pt, modulation))

    return {
        "samples": noisy,
        "indices": indices,
        "values": values,
        "modulation": modulation,
        "phase": phase,
        "freq": freq,
        "gains": gains,
    }
