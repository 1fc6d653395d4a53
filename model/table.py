"""Lorentzian filter coefficients and their 1,105-word table layout."""

import math

import numpy as np

from .fixed import bitrev_table

FOLDS = 65
WORDS_PER_ROW = 17
TABLE_WORDS = FOLDS * WORDS_PER_ROW
ONE = 0x8000

# Soft tissue (water-like) at 20 keV: delta and linear attenuation coefficient.
PHOTON_ENERGY_KEV = 20.0
DELTA = 5.76e-7
MU_PER_M = 80.96
PIXEL_M = 0.65e-6
DISTANCE_M = 5e-3


def fold(k):
    return min(k, 128 - k)


def lorentzian(fy, fx, pixel=PIXEL_M, distance=DISTANCE_M, delta=DELTA, mu=MU_PER_M):
    """H for folded frequencies (scalars or arrays), as float."""
    step = 2.0 * math.pi / (128 * pixel)
    k2 = step * step * (np.asarray(fy, dtype=float) ** 2 + np.asarray(fx, dtype=float) ** 2)
    return 1.0 / (1.0 + distance * delta * k2 / mu)


def quantize(h):
    """Unsigned Q1.15, rounded half up."""
    return np.floor(np.asarray(h, dtype=float) * ONE + 0.5).astype(np.int64)


def lane_folds(m):
    """fold(kx) served by lanes 0..3 of a word with column index m (0..16)."""
    return (m, 64 - m, 32 + m, 32 - m)


def build_table(coefficients):
    """Pack a 65 x 65 array of Q1.15 coefficients [fy][fx] into 1,105 words."""
    coefficients = np.asarray(coefficients, dtype=np.int64)
    assert coefficients.shape == (FOLDS, FOLDS)
    words = []
    for fy in range(FOLDS):
        for m in range(WORDS_PER_ROW):
            word = 0
            for lane, fx in enumerate(lane_folds(m)):
                word |= int(coefficients[fy, fx]) << (16 * lane)
            words.append(word)
    return words


def unpack_table(words):
    """Inverse of build_table; raises if the words disagree with each other."""
    coefficients = -np.ones((FOLDS, FOLDS), dtype=np.int64)
    assert len(words) == TABLE_WORDS
    for address, word in enumerate(words):
        fy, m = divmod(address, WORDS_PER_ROW)
        for lane, fx in enumerate(lane_folds(m)):
            value = (word >> (16 * lane)) & 0xFFFF
            if coefficients[fy, fx] not in (-1, value):
                raise ValueError(f"word {address} disagrees at fy={fy} fx={fx}")
            coefficients[fy, fx] = value
    if (coefficients < 0).any():
        raise ValueError("table leaves some folded frequencies unset")
    return coefficients


def default_coefficients(**physics):
    folds = np.arange(FOLDS)
    return quantize(lorentzian(folds[:, None], folds[None, :], **physics))


def default_table(**physics):
    return build_table(default_coefficients(**physics))


def allpass_table():
    return build_table(np.full((FOLDS, FOLDS), ONE, dtype=np.int64))


def table_slots(words):
    """Table as a (1105, 4) array of 16-bit fields, field s = bits 16s+15:16s."""
    return np.array([[(int(w) >> (16 * s)) & 0xFFFF for s in range(4)] for w in words], dtype=np.int64)


def lookup(words, position, frame, lane):
    """Coefficient that the filter applies in pass 2.

    position is the frame position j (0..127), frame the frame index g (0..31),
    lane 0..3; arrays broadcast. This follows the hardware addressing: the word
    at fy*17 + m, or at fy*17 + 32 - m with the lanes reversed when m > 16.
    """
    rev7 = bitrev_table(7)
    rev5 = bitrev_table(5)
    position = np.asarray(position, dtype=np.int64)
    frame = np.asarray(frame, dtype=np.int64)
    lane = np.asarray(lane, dtype=np.int64)
    ky = rev7[position]
    fy = np.minimum(ky, 128 - ky)
    m = rev5[frame]
    upper = m > 16
    address = fy * WORDS_PER_ROW + np.where(upper, 32 - m, m)
    slot = np.where(upper, 3 - lane, lane)
    return table_slots(words)[address, slot]

