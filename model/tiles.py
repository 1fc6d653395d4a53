"""Test tiles: 128 x 128 unsigned Q1.15 pixels, built from fixed seeds."""

import numpy as np

from .fixed import rnd_shr

TILE = 128


def _level(value):
    return int(np.floor(value * 32768 + 0.5))


def flat(value):
    return np.full((TILE, TILE), _level(value), dtype=np.int64)


def textured(seed=1):
    """Smooth random structure with fine detail, transmission about 0.3 to 0.9."""
    rng = np.random.default_rng(seed)
    noise = rng.standard_normal((TILE, TILE))
    k = np.fft.fftfreq(TILE)
    radius = np.hypot(k[:, None], k[None, :])
    coarse = np.real(np.fft.ifft2(np.fft.fft2(noise) * np.exp(-(radius / 0.04) ** 2)))
    fine = np.real(np.fft.ifft2(np.fft.fft2(rng.standard_normal((TILE, TILE))) * np.exp(-(radius / 0.25) ** 2)))
    coarse /= np.abs(coarse).max()
    fine /= np.abs(fine).max()
    transmission = 0.6 + 0.25 * coarse + 0.05 * fine
    return np.clip(np.floor(transmission * 32768 + 0.5), 0, 0xFFFF).astype(np.int64)


def disk(radius=28.0, inside=0.05, outside=0.9):
    """Dark disk centred on a bright background, hard edge."""
    y, x = np.mgrid[0:TILE, 0:TILE]
    mask = np.hypot(y - 63.5, x - 63.5) <= radius
    return np.where(mask, _level(inside), _level(outside)).astype(np.int64)


def half_dark(dark=0.05, bright=0.9):
    tile = np.full((TILE, TILE), _level(bright), dtype=np.int64)
    tile[:, : TILE // 2] = _level(dark)
    return tile


def near_black(seed=2):
    """Pixels of 0 to 3 LSB with a 64 x 64 black square in the middle."""
    rng = np.random.default_rng(seed)
    tile = rng.integers(0, 4, size=(TILE, TILE)).astype(np.int64)
    tile[32:96, 32:96] = 0
    return tile


def open_beam(seed=3):
    """Uniform random pixels over 0x8000..0xFFFF (transmission 1.0 to 2.0)."""
    rng = np.random.default_rng(seed)
    return rng.integers(0x8000, 0x10000, size=(TILE, TILE)).astype(np.int64)


def full_scale():
    return np.full((TILE, TILE), 0xFFFF, dtype=np.int64)


def zero():
    return np.zeros((TILE, TILE), dtype=np.int64)


def scaled(pixels, bits):
    """Pixels divided by 2^bits, rounded half up."""
    return rnd_shr(pixels, bits)


def dark(seed=4):
    """Pixels of 16 to 48 LSB (transmission near 0.001)."""
    rng = np.random.default_rng(seed)
    return rng.integers(16, 49, size=(TILE, TILE)).astype(np.int64)


def with_pixel(pixels, row, column, value):
    tile = np.array(pixels, dtype=np.int64)
    tile[row, column] = value
    return tile


def with_row(pixels, row, value):
    tile = np.array(pixels, dtype=np.int64)
    tile[row, :] = value
    return tile


# One hot pixel in the corner of the cropped margin, and one in the middle of the output
MARGIN_PIXEL = (2, 2)
CENTRE_PIXEL = (64, 40)


TILES = {
    "flat_0p25": lambda: flat(0.25),
    "flat_0p5": lambda: flat(0.5),
    "flat_0p7": lambda: flat(0.7),
    "textured": textured,
    "disk": disk,
    "half_dark": half_dark,
    "near_black": near_black,
    "open_beam": open_beam,
    "full_scale": full_scale,
    "zero": zero,
    "textured_div16": lambda: scaled(textured(), 4),
    "textured_div32": lambda: scaled(textured(), 5),
    "textured_div64": lambda: scaled(textured(), 6),
    "dark_16_48": dark,
    "flat_3lsb": lambda: np.full((TILE, TILE), 3, dtype=np.int64),
    "flat_19lsb": lambda: np.full((TILE, TILE), 19, dtype=np.int64),
    "flat_505lsb": lambda: np.full((TILE, TILE), 505, dtype=np.int64),
    "hot_fffb": lambda: with_pixel(flat(0.7), *CENTRE_PIXEL, 0xFFFB),
    "hot_ffff": lambda: with_pixel(flat(0.7), *CENTRE_PIXEL, 0xFFFF),
    "margin_fffa": lambda: with_pixel(scaled(textured(), 4), *MARGIN_PIXEL, 0xFFFA),
    "stage_overflow": lambda: with_row(full_scale(), 64, 0),
}



def clamp_pair():
    """textured_div16 with two pixels of 0xFFFA in beat 5 (rows 0 and 1, column 5) and three in beat 6 (rows 0 to 2,
    column 6), so that the input stage counts 2 and then 3 clamped pixels in consecutive beats."""
    tile = scaled(textured(), 4)
    tile[0:2, 5] = 0xFFFA
    tile[0:3, 6] = 0xFFFA
    return tile


def bright_row():
    """Flat 0.5 with row 32 at 0xFFFA. With an all-pass table S2 exceeds pass 3's limit and pass 3 clips."""
    return with_row(flat(0.5), 32, 0xFFFA)
