# 16-point FFT, radix-2 squared

import math

import numpy as np

from .dechirp import round_half_away

TWIDDLE_SCALE = 1024
TWIDDLE_SHIFT = 10


def twiddle(m):
    angle = 2 * math.pi * m / 16
    return round_half_away(TWIDDLE_SCALE * math.cos(angle)), round_half_away(TWIDDLE_SCALE * math.sin(angle))


# Multiply by (-j)^power, exactly
def rotate_quarter(re, im, power):
    power %= 4
    if power == 0:
        return re, im
    if power == 1:
        return im, -re
    if power == 2:
        return -re, -im
    return -im, re


def first_stage(u_i, u_q):
    a_i = [[None] * 4 for _ in range(4)]
    a_q = [[None] * 4 for _ in range(4)]
    for s2 in range(4):
        for f1 in range(4):
            total_i = 0
            total_q = 0
            for s1 in range(4):
                re, im = rotate_quarter(u_i[..., 4 * s1 + s2], u_q[..., 4 * s1 + s2], s1 * f1)
                total_i = total_i + re
                total_q = total_q + im
            a_i[s2][f1] = total_i
            a_q[s2][f1] = total_q
    return a_i, a_q


def twiddle_stage(a_i, a_q):
    b_i = [[None] * 4 for _ in range(4)]
    b_q = [[None] * 4 for _ in range(4)]
    for s2 in range(4):
        for f1 in range(4):
            cosine, sine = twiddle(s2 * f1)
            b_i[s2][f1] = (a_i[s2][f1] * cosine + a_q[s2][f1] * sine) >> TWIDDLE_SHIFT
            b_q[s2][f1] = (a_q[s2][f1] * cosine - a_i[s2][f1] * sine) >> TWIDDLE_SHIFT
    return b_i, b_q


def second_stage(b_i, b_q):
    shape = np.shape(b_i[0][0]) + (16,)
    x_i = np.zeros(shape, dtype=np.int64)
    x_q = np.zeros(shape, dtype=np.int64)
    for f1 in range(4):
        for f2 in range(4):
            for s2 in range(4):
                re, im = rotate_quarter(b_i[s2][f1], b_q[s2][f1], s2 * f2)
                x_i[..., f1 + 4 * f2] += re
                x_q[..., f1 + 4 * f2] += im
    return x_i, x_q


# Transform along the last axis (16 dechirped sums)
def fft16(u_i, u_q):
    u_i = np.asarray(u_i, dtype=np.int64)
    u_q = np.asarray(u_q, dtype=np.int64)
    a_i, a_q = first_stage(u_i, u_q)
    b_i, b_q = twiddle_stage(a_i, a_q)
    return second_stage(b_i, b_q)


def bin_doppler_hz(bin_index):
    signed = bin_index if bin_index < 8 else bin_index - 16
    return signed * 40000 / 256 / 16
