# Burst signal generator

from dataclasses import dataclass

import numpy as np

from .codes import ID_CHIPS, PILOT_CHIPS, id_code, pilot_code

INPUT_RATE = 80000.0
CHIP_RATE = 40000.0
ID_BITS = 48
BIT_CHIPS = ID_CHIPS // ID_BITS

# Decimated sample m has its centre tap on input sample 2m - 4
DECIMATOR_DELAY = 4


@dataclass
class Burst:
    delay: float
    doppler_hz: float = 0.0
    rate_hz_per_s: float = 0.0
    phase_deg: float = 0.0
    amplitude: float = 8.0
    id_word: int = 0


# Doppler rate in 2^-16 turn per segment squared
def rate_units(rate_hz_per_s):
    return rate_hz_per_s * (1 << 32) / (2 * CHIP_RATE * CHIP_RATE)


def rate_hz_per_s(units):
    return units * 2 * CHIP_RATE * CHIP_RATE / (1 << 32)


def bin_hz():
    return CHIP_RATE / 256 / 16


def chip_values(burst, pilot_seed, id_seed):
    pilot = pilot_code(pilot_seed).astype(np.float64)
    code = id_code(id_seed).astype(np.float64)
    bits = np.array([(burst.id_word >> (ID_BITS - 1 - index)) & 1 for index in range(ID_BITS)])
    signs = np.repeat(1.0 - 2.0 * bits, BIT_CHIPS)
    chips = pilot.copy()
    chips[:ID_CHIPS] += signs * code
    return chips


# Complex burst at the input rate; input sample n integrates [n - 1/2, n + 1/2)
def burst_samples(burst, count, pilot_seed, id_seed, window_start=0):
    chips = chip_values(burst, pilot_seed, id_seed)
    start = 2.0 * (window_start + burst.delay) - DECIMATOR_DELAY - 1.0
    n = np.arange(count, dtype=np.float64)
    left = (n - 0.5 - start) / 2.0
    right = left + 0.5
    first = np.floor(left)
    boundary = first + 1.0
    weight_first = np.minimum(boundary, right) - left
    weight_second = np.maximum(right - boundary, 0.0)

    # Look up the two chips that a sample can overlap
    def chip_at(index):
        inside = (index >= 0) & (index < PILOT_CHIPS)
        safe = np.clip(index, 0, PILOT_CHIPS - 1).astype(np.int64)
        return np.where(inside, chips[safe], 0.0)

    envelope = 2.0 * (weight_first * chip_at(first) + weight_second * chip_at(first + 1.0))

    # Carrier from the burst's start edge
    seconds = (n - start) / INPUT_RATE
    turns = burst.phase_deg / 360.0 + burst.doppler_hz * seconds + 0.5 * burst.rate_hz_per_s * seconds * seconds
    return burst.amplitude * envelope * np.exp(2j * np.pi * turns)


def saturate(values):
    return np.clip(np.rint(values), -127, 127).astype(np.int64)


# Stream words of count input samples: bursts plus Gaussian noise
def sample_words(bursts, count, noise_sigma, rng, pilot_seed=0x33DB, id_seed=0x02DE, window_start=0):
    signal = np.zeros(count, dtype=np.complex128)
    for burst in bursts:
        signal += burst_samples(burst, count, pilot_seed, id_seed, window_start)
    noise = rng.normal(0.0, noise_sigma, size=(2, count))
    sample_i = saturate(signal.real + noise[0])
    sample_q = saturate(signal.imag + noise[1])
    return [((i & 0xFF) << 8) | (q & 0xFF) for i, q in zip(sample_i.tolist(), sample_q.tolist())]


# Input words that give exactly the 2-bit samples wanted (REQUANT_LEVEL between 1,025 and 8,128)
def words_for_samples(values_i, values_q):
    level = {1: 16, 3: 127, -1: -16, -3: -127}
    count = len(values_i)
    if any(value != 1 for value in list(values_i[:2]) + list(values_q[:2])):
        raise ValueError("the first two decimated samples after a restart are always +1")
    words = []
    for m in range(count + 2):
        even_i = level[values_i[m + 2]] if m + 2 < count else 0
        even_q = level[values_q[m + 2]] if m + 2 < count else 0
        words.append(((even_i & 0xFF) << 8) | (even_q & 0xFF))
        words.append(0)
    return words[:2 * count]
