# Dechirp and its table

import math

import numpy as np

TABLE_SIZE = 256
TABLE_SCALE = 511
PRODUCT_SHIFT = 9


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COSINE = np.array([round_half_away(TABLE_SCALE * math.cos(2 * math.pi * e / TABLE_SIZE)) for e in range(TABLE_SIZE)],
                  dtype=np.int64)
SINE = np.array([round_half_away(TABLE_SCALE * math.sin(2 * math.pi * e / TABLE_SIZE)) for e in range(TABLE_SIZE)],
                dtype=np.int64)


def rate_value(rate_base, rate_step, rate_index):
    return (rate_base + rate_index * rate_step) & 0xFFFF


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def table_entry(phase):
    return ((phase + 128) >> 8) & (TABLE_SIZE - 1)


# Segment index t = 16 b + s over both blocks
def dechirp_phase(rate, block, segment):
    t = 16 * block + segment
    return (rate * t * t) & 0xFFFF


# Sums of shape (..., 2, 16), rate in 0..65535
def dechirp(sums_i, sums_q, rate):
    block = np.arange(2)[:, None]
    segment = np.arange(16)[None, :]
    entry = table_entry(dechirp_phase(rate, block, segment))
    cosine = COSINE[entry]
    sine = SINE[entry]
    out_i = (sums_i * cosine + sums_q * sine) >> PRODUCT_SHIFT
    out_q = (sums_q * cosine - sums_i * sine) >> PRODUCT_SHIFT
    return out_i, out_q
