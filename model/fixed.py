"""Fixed-point helpers shared by the lane, filter and engine models."""

import numpy as np


def rnd_shr(x, n):
    """Arithmetic shift right by n with round half up (n >= 0)."""
    x = np.asarray(x, dtype=np.int64)
    if n == 0:
        return x.copy()
    return (x + (1 << (n - 1))) >> n


def saturate(x, width):
    """Clamp to the signed width-bit range. Returns (value, saturated mask)."""
    x = np.asarray(x, dtype=np.int64)
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    flag = (x > high) | (x < low)
    return np.clip(x, low, high), flag


def bitlen(x):
    """Number of bits of a non-negative integer (bitlen(0) = 0)."""
    return int(x).bit_length()


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bitrev_table(bits):
    return np.array([bitrev(v, bits) for v in range(1 << bits)], dtype=np.int64)


def shift_for(magnitude, limit):
    """Largest s in 0..15 with magnitude * 2**s <= limit.

    15 when magnitude is 0, and 0 when not even s = 0 fits.
    """
    magnitude = int(magnitude)
    if magnitude == 0:
        return 15
    shift = 0
    while shift < 15 and magnitude << (shift + 1) <= limit:
        shift += 1
    return shift


def to_unsigned(x, width):
    """Two's complement bit pattern of a signed value."""
    return np.asarray(x, dtype=np.int64) & ((1 << width) - 1)

