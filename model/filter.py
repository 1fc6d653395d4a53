"""Paganin filter unit: coefficient multiply and the Q4.11 -ln."""

import math

import numpy as np

from .fixed import rnd_shr, saturate

LN2_Q20 = 726817
LOG_TABLE = np.array([math.floor(math.log(1 + i / 64) * (1 << 20) + 0.5) for i in range(65)], dtype=np.int64)
OUT_MAX = 0x7FFF
OUT_MIN = -0x8000


def multiply(value, coefficient):
    """sat(rnd_shr(x * H, 15), 16) for one component."""
    result, _ = saturate(rnd_shr(np.asarray(value, dtype=np.int64) * coefficient, 15), 16)
    return result


def neg_log(y, tile_exp):
    """-ln(y * 2^(tile_exp - 15)) in Q4.11 with the log_error flag.

    y is the signed 16-bit real part (array), tile_exp a signed integer.
    Returns (result as signed 16-bit, log_error mask).
    """
    y = np.asarray(y, dtype=np.int64)
    positive = y > 0
    safe = np.where(positive, y, 1)

    k = np.floor(np.log2(safe)).astype(np.int64)
    # log2 of an int below 2^15 is exact enough, but correct any rounding slip
    k = np.where((1 << (k + 1)) <= safe, k + 1, k)
    k = np.where((1 << k) > safe, k - 1, k)

    f14 = (safe << (14 - k)) - (1 << 14)
    index = f14 >> 8
    fraction = f14 & 255
    lnf = LOG_TABLE[index] + rnd_shr((LOG_TABLE[index + 1] - LOG_TABLE[index]) * fraction, 8)
    acc = -(k + tile_exp - 15) * LN2_Q20 - lnf
    q = rnd_shr(acc, 9)

    high = q > OUT_MAX
    low = q < OUT_MIN
    result = np.clip(q, OUT_MIN, OUT_MAX)
    result = np.where(positive, result, OUT_MAX)
    error = ~positive | high | low
    return result, error
