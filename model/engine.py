"""Whole-tile model: input stage, four passes over the tile store, crop and status."""

from dataclasses import dataclass, field

import numpy as np

from . import table as coef
from .filter import multiply, neg_log
from .fixed import bitlen, rnd_shr, saturate, shift_for
from .lane import DEFAULT_HALVING, DEFAULT_WIDTH, lane_transform

TILE = 128
CROP_FIRST = 16
CROP_LAST = 111
OUT_SIDE = CROP_LAST - CROP_FIRST + 1
PASS3_MARGIN = 32640
DARK_SHIFT = 6
CONTRAST_LIMIT = 18
CEILING_RESET = 0xFFFF

# Shift rule variants. "spec" is the rule of the specification: s4 may go down to -15, a rounding right shift,
# because with h = 0 a tile with a dark half leaves pass 3's values too large for a left shift alone (the plan's
# rule, "plan", saturates pass 4 there). "bounded" also limits s3 by the largest component written in pass 2,
# which matters only for h > 0.
PASS3_RULES = ("base", "bounded")
PASS4_RULES = ("base", "signed")
SHIFT_RULES = {
    "spec": {"pass3_rule": "base", "pass4_rule": "signed"},
    "plan": {"pass3_rule": "base", "pass4_rule": "base"},
    "bounded": {"pass3_rule": "bounded", "pass4_rule": "signed"},
}

# Halving rounding: the lane's round_even in passes 1 and 2. "pass1" is the specification's rule. Pass 1 runs before
# any shift is known, and a half-up bias there is raised by pass 2's shift, while even rounding in pass 2 as well
# ("forward") costs the disk tile more than it gains. "up" is the rule before the change.
ROUNDINGS = {
    "pass1": (True, False),
    "forward": (True, True),
    "up": (False, False),
}


@dataclass
class TileResult:
    output: np.ndarray                  # (96, 96) signed Q4.11, [row - 16][column - 16]
    tile_exp: int                       # E4
    exponents: tuple                    # E1..E4
    shifts: dict                        # s2, s3, s4
    magnitudes: dict                    # M1, S2, M2, M3, P and the smallest pixel m
    lane_sat: bool
    shift_sat: bool
    log_error: bool
    dark: bool                          # s2 >= DARK_SHIFT
    contrast: bool                      # m == 0 or P > CONTRAST_LIMIT * m
    clamped: int                        # pixels replaced by the ceiling
    stores: dict = field(default_factory=dict)   # (re, im) [row][column]: store after passes 1-3, lane output of pass 4
    pass_sat: dict = field(default_factory=dict)    # frames with a saturated lane stage, per pass
    log_error_map: np.ndarray = None    # (96, 128) flags over every pass 4 lane output


def input_mantissa(pixels):
    """Unsigned Q1.15 pixel to the signed store mantissa, exponent 1."""
    return np.minimum(rnd_shr(np.asarray(pixels, dtype=np.int64), 1), 32767)


def read_shift(re, im, shift):
    """Read-path left shift with saturation to 16 bits (right shift with rounding if negative)."""
    if shift < 0:
        return rnd_shr(re, -shift), rnd_shr(im, -shift), False
    sr, flag_r = saturate(re << shift, 16)
    si, flag_i = saturate(im << shift, 16)
    return sr, si, bool((flag_r | flag_i).any())


def peak(re, im):
    return int(max(np.abs(re).max(), np.abs(im).max()))


def column_sum_peak(re, im):
    """Largest per-column sum of |re| + |im| (store columns are the last index)."""
    return int((np.abs(re) + np.abs(im)).sum(axis=0).max())


def pass2_coefficients(words):
    """(128 positions, 128 store columns) coefficients in pass 2 order."""
    position = np.arange(TILE)[:, None]
    column = np.arange(TILE)[None, :]
    return coef.lookup(words, position, column // 4, column % 4)


def apply_ceiling(pixels, ceiling=CEILING_RESET):
    """Pixels above the ceiling replaced by it, and the number replaced."""
    pixels = np.asarray(pixels, dtype=np.int64)
    above = pixels > ceiling
    return np.where(above, ceiling, pixels), int(above.sum())


def high_contrast(largest, smallest):
    """CONTRAST for a tile whose largest and smallest pixels, after the ceiling, are P and m."""
    return smallest == 0 or largest > CONTRAST_LIMIT * smallest


def suggested_ceiling(largest_valid):
    """PIXEL_CEILING of 2^b - 1 for a tile whose valid pixels have at most b bits.

    The pass 4 shift depends on P only through bitlen(P), so this ceiling leaves
    a tile without outliers exactly as it was.
    """
    return (1 << int(largest_valid).bit_length()) - 1


def run_tile(pixels, words, halving=DEFAULT_HALVING, width=DEFAULT_WIDTH, pass3_rule="base", pass4_rule="signed",
             rounding="pass1", ceiling=CEILING_RESET, keep_stores=False):
    """Model one tile. pixels is (128, 128) unsigned 16-bit [row][column]."""
    pixels = np.asarray(pixels, dtype=np.int64)
    assert pixels.shape == (TILE, TILE)
    assert pass3_rule in PASS3_RULES
    assert pass4_rule in PASS4_RULES
    assert 0 <= ceiling <= 0xFFFF
    even1, even2 = ROUNDINGS[rounding]
    stores = {}
    pass_sat = {}
    shift_sat = False

    # pixel ceiling
    pixels, clamped = apply_ceiling(pixels, ceiling)

    # pass 1: row FFT from the stream, filter passes through
    re = input_mantissa(pixels)
    im = np.zeros_like(re)
    re, im, sat = lane_transform(re, im, inverse=False, width=width, halving=halving, round_even=even1)
    pass_sat[1] = int(sat.sum())
    store_re, store_im = re, im                 # [row][bit-reversed kx]
    exp1 = 1 + 7
    m1 = peak(store_re, store_im)
    largest_pixel = int(pixels.max())
    smallest_pixel = int(pixels.min())
    if keep_stores:
        stores[1] = (store_re.copy(), store_im.copy())

    # pass 2: column FFT and filter multiply
    s2 = shift_for(m1, 16383)
    re, im, flag = read_shift(store_re.T, store_im.T, s2)     # [column][row]
    shift_sat |= flag
    re, im, sat = lane_transform(re, im, inverse=False, width=width, halving=halving, round_even=even2)
    pass_sat[2] = int(sat.sum())
    h = pass2_coefficients(words).T                           # [column][position]
    re = multiply(re, h)
    im = multiply(im, h)
    store_re, store_im = re.T, im.T             # [bit-reversed ky][bit-reversed kx]
    exp2 = exp1 - s2 + 7
    sum2 = column_sum_peak(store_re, store_im)
    m2 = peak(store_re, store_im)
    if keep_stores:
        stores[2] = (store_re.copy(), store_im.copy())

    # pass 3: column IFFT
    s3 = shift_for(sum2, PASS3_MARGIN << halving)
    if pass3_rule == "bounded":
        s3 = min(s3, shift_for(m2, 32767))
    re, im, flag = read_shift(store_re.T, store_im.T, s3)
    shift_sat |= flag
    re, im, sat = lane_transform(re, im, inverse=True, width=width, halving=halving)
    pass_sat[3] = int(sat.sum())
    store_re, store_im = re.T, im.T             # [row][bit-reversed kx]
    exp3 = exp2 - s3 + halving - 7
    m3 = peak(store_re, store_im)
    if keep_stores:
        stores[3] = (store_re.copy(), store_im.copy())

    # pass 4: row IFFT of rows 16..111 and -ln
    headroom = exp3 + halving - 7 - (bitlen(largest_pixel) - 14)
    floor = -15 if pass4_rule == "signed" else 0
    s4 = min(shift_for(m3, 32767), max(floor, min(15, headroom)))
    rows = slice(CROP_FIRST, CROP_LAST + 1)
    re, im, flag = read_shift(store_re[rows], store_im[rows], s4)
    shift_sat |= flag
    re, im, sat = lane_transform(re, im, inverse=True, width=width, halving=halving)
    pass_sat[4] = int(sat.sum())
    exp4 = exp3 - s4 + halving - 7
    result, error = neg_log(re, exp4)
    if keep_stores:
        stores[4] = (re.copy(), im.copy())

    columns = slice(CROP_FIRST, CROP_LAST + 1)
    return TileResult(
        output=result[:, columns],
        tile_exp=exp4,
        exponents=(exp1, exp2, exp3, exp4),
        shifts={"s2": s2, "s3": s3, "s4": s4},
        magnitudes={"M1": m1, "S2": sum2, "M2": m2, "M3": m3, "P": largest_pixel, "m": smallest_pixel},
        lane_sat=any(pass_sat.values()),
        shift_sat=shift_sat,
        log_error=bool(error.any()),
        dark=s2 >= DARK_SHIFT,
        contrast=high_contrast(largest_pixel, smallest_pixel),
        clamped=clamped,
        stores=stores,
        pass_sat=pass_sat,
        log_error_map=error,
    )


def beats_from_pixels(pixels):
    """Input stream words, beat 128q + x = rows 4q..4q+3 at column x."""
    pixels = np.asarray(pixels, dtype=np.int64)
    beats = []
    for q in range(TILE // 4):
        for x in range(TILE):
            word = 0
            for i in range(4):
                word |= int(pixels[4 * q + i, x]) << (16 * i)
            beats.append(word)
    return beats


def pixels_from_beats(beats):
    """Tile from up to 4,096 beats; missing beats are zero pixels."""
    pixels = np.zeros((TILE, TILE), dtype=np.int64)
    for index, word in enumerate(beats[: TILE * TILE // 4]):
        q, x = divmod(index, TILE)
        for i in range(4):
            pixels[4 * q + i, x] = (word >> (16 * i)) & 0xFFFF
    return pixels


def output_beats(output):
    """Output stream words, beat 96q + x = rows 16+4q..16+4q+3 at column 16+x."""
    output = np.asarray(output, dtype=np.int64) & 0xFFFF
    beats = []
    for q in range(OUT_SIDE // 4):
        for x in range(OUT_SIDE):
            word = 0
            for i in range(4):
                word |= int(output[4 * q + i, x]) << (16 * i)
            beats.append(word)
    return beats


def store_word(store, row, group):
    """128-bit store word (row, group): bits 32c+15:32c real, 32c+31:32c+16 imaginary."""
    re, im = store
    word = 0
    for c in range(4):
        word |= (int(re[row, 4 * group + c]) & 0xFFFF) << (32 * c)
        word |= (int(im[row, 4 * group + c]) & 0xFFFF) << (32 * c + 16)
    return word


def store_location(row, group):
    """Bank and address of store word (row, group)."""
    return (row + group) % 16, (row << 1) | (group >> 4)
