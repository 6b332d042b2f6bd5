# Power, grid and screen

from dataclasses import dataclass

import numpy as np

from .dechirp import dechirp, rate_value
from .fft16 import fft16

RATES = 16
RATES_PER_PARTITION = 4
PARTITIONS = 4
BINS = 16


def power(x_i, x_q):
    return x_i * x_i + x_q * x_q


# Grid G[k][l][r][f] over the global rate r, shape (passes, 8, 16, 16)
def search_grid(sums_i, sums_q, rate_base, rate_step):
    passes = sums_i.shape[0]
    grid = np.zeros((passes, 8, RATES, BINS), dtype=np.int64)
    for rate_index in range(RATES):
        rate = rate_value(rate_base, rate_step, rate_index)
        u_i, u_q = dechirp(sums_i, sums_q, rate)
        x_i, x_q = fft16(u_i, u_q)
        block_power = power(x_i, x_q)
        grid[:, :, rate_index, :] = block_power[:, :, 0, :] + block_power[:, :, 1, :]
    return grid


# Strongest cell: power, then higher lane, lower rate, lower bin
def strongest_cell(grid_part):
    peak = grid_part.max()
    candidates = np.argwhere(grid_part == peak)
    lane, rate, bin_index = min(candidates.tolist(), key=lambda cell: (-cell[0], cell[1], cell[2]))
    return lane, rate, bin_index


@dataclass
class Record:
    partition: int
    lane: int
    rate: int
    bin: int
    lower_missing: bool
    upper_missing: bool
    peak: int
    lower: int
    upper: int
    doppler_lower: int
    doppler_upper: int

    @property
    def global_rate(self):
        return RATES_PER_PARTITION * self.partition + self.rate

    def words(self):
        first = self.bin | (self.rate << 4) | (self.lane << 6)
        first |= int(self.lower_missing) << 9 | int(self.upper_missing) << 10
        return [first, self.peak, self.lower, self.upper, self.doppler_lower, self.doppler_upper]


# Record of pass k from one partition, with its delay and Doppler neighbours
def screen(grid, pass_index, partition):
    passes = grid.shape[0]
    rates = slice(RATES_PER_PARTITION * partition, RATES_PER_PARTITION * (partition + 1))
    lane, rate, bin_index = strongest_cell(grid[pass_index, :, rates, :])
    global_rate = RATES_PER_PARTITION * partition + rate
    cells = grid[:, :, global_rate, :]

    # Lower delay neighbour
    lower_missing = False
    if lane > 0:
        lower = cells[pass_index, lane - 1, bin_index]
    elif pass_index > 0:
        lower = cells[pass_index - 1, 7, bin_index]
    else:
        lower = 0
        lower_missing = True

    # Upper delay neighbour
    upper_missing = False
    if lane < 7:
        upper = cells[pass_index, lane + 1, bin_index]
    elif pass_index < passes - 1:
        upper = cells[pass_index + 1, 0, bin_index]
    else:
        upper = 0
        upper_missing = True

    return Record(
        partition=partition,
        lane=lane,
        rate=rate,
        bin=bin_index,
        lower_missing=lower_missing,
        upper_missing=upper_missing,
        peak=int(cells[pass_index, lane, bin_index]),
        lower=int(lower),
        upper=int(upper),
        doppler_lower=int(cells[pass_index, lane, (bin_index - 1) % BINS]),
        doppler_upper=int(cells[pass_index, lane, (bin_index + 1) % BINS]),
    )
