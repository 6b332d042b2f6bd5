# Matched filter segment sums

import numpy as np

LANES = 8
BLOCKS = 2
SEGMENTS = 16
SEGMENT_CHIPS = 256
PREAMBLE_CHIPS = BLOCKS * SEGMENTS * SEGMENT_CHIPS
WORDS_PER_PASS = 513


def first_word(pass_index):
    return pass_index // 2


# Sums S[k][l][b][s] for I and Q, shape (passes, 8, 2, 16)
def segment_sums(y_i, y_q, pilot, passes, first_pass=0):
    delays = np.arange(8 * first_pass, 8 * (first_pass + passes))
    index = delays[:, None] + np.arange(PREAMBLE_CHIPS)[None, :]
    shape = (passes, LANES, BLOCKS, SEGMENTS, SEGMENT_CHIPS)
    sums_i = (y_i[index] * pilot[None, :]).reshape(shape).sum(axis=-1)
    sums_q = (y_q[index] * pilot[None, :]).reshape(shape).sum(axis=-1)
    return sums_i, sums_q


def broadcast_word(pass_index, lane, block, segment, sum_i, sum_q):
    address = ((pass_index & 1) << 8) | (block << 7) | (segment << 3) | lane
    data = ((sum_i & 0xFFFF) << 16) | (sum_q & 0xFFFF)
    return address, data
