# Code generators

from functools import lru_cache

import numpy as np

STATE_MASK = 0x7FFF
PILOT_CHIPS = 8192
ID_CHIPS = 6144


def seed_state(seed):
    state = seed & STATE_MASK
    return state if state else 1


def lfsr_step(state):
    feedback = (state ^ (state >> 1)) & 1
    return (state >> 1) | (feedback << 14)


@lru_cache(maxsize=64)
def _chips(seed, count):
    chips = np.empty(count, dtype=np.int64)
    state = seed_state(seed)
    for chip in range(count):
        chips[chip] = 1 - 2 * (state & 1)
        state = lfsr_step(state)
    chips.setflags(write=False)
    return chips


def code_chips(seed, count):
    return _chips(seed_state(seed), count)


def pilot_code(seed):
    return code_chips(seed, PILOT_CHIPS)


def id_code(seed):
    return code_chips(seed, ID_CHIPS)


def state_after(seed, steps):
    state = seed_state(seed)
    for _ in range(steps):
        state = lfsr_step(state)
    return state
