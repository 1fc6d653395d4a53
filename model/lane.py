"""Streaming 128-point FFT lane: forward DIF and inverse DIT in fixed point."""

import math

import numpy as np

from .fixed import rnd_shr, saturate

POINTS = 128
STAGES = 7
TWIDDLE_BITS = 14
DEFAULT_WIDTH = 14
# Inverse passes do not halve at all. With h of 1 or more the pass 3 shift rule
# saturates on smooth tiles (accuracy sweep in README.rst).
DEFAULT_HALVING = 0


def twiddle(k, n, inverse):
    """Q1.14 twiddle e^(-+j 2 pi k / n), rounded half up per component."""
    angle = 2.0 * math.pi * k / n
    sine = math.sin(angle) if inverse else -math.sin(angle)
    return (math.floor(math.cos(angle) * 16384 + 0.5), math.floor(sine * 16384 + 0.5))


def twiddle_arrays(span, inverse):
    """Twiddles tw(n, 2*span) for n = 0..span-1."""
    pairs = [twiddle(n, 2 * span, inverse) for n in range(span)]
    real = np.array([p[0] for p in pairs], dtype=np.int64)
    imag = np.array([p[1] for p in pairs], dtype=np.int64)
    return real, imag


def halve(x, even=False):
    """x / 2 rounded half up, or half to even when even is set."""
    if not even:
        return rnd_shr(x, 1)
    quotient = x >> 1
    return quotient + ((x & 1) & (quotient & 1))


def input_limit(width):
    """Largest port value that converts to FFT_WIDTH bits without clipping."""
    return (1 << 15) - (1 << (16 - width))


def to_internal(values, width):
    """16-bit port value to FFT_WIDTH bits.

    Below a width of 16, values above input_limit are clamped to it first. They
    round to the largest internal value without clipping, so the lane's flag
    reports only overflow in a stage.
    """
    values = np.asarray(values, dtype=np.int64)
    if width >= 16:
        return values << (width - 16)
    return rnd_shr(np.minimum(values, input_limit(width)), 16 - width)


def complex_multiply(xr, xi, wr, wi, width):
    real, flag_r = saturate(rnd_shr(xr * wr - xi * wi, TWIDDLE_BITS), width)
    imag, flag_i = saturate(rnd_shr(xr * wi + xi * wr, TWIDDLE_BITS), width)
    return real, imag, flag_r | flag_i


def _frame_flags(flags):
    """Reduce a (..., blocks, span) flag array to one flag per frame."""
    return flags.reshape(flags.shape[:-2] + (-1,)).any(axis=-1)


def lane_transform(in_re, in_im, inverse, width=DEFAULT_WIDTH, halving=DEFAULT_HALVING, round_even=False):
    """Run frames of 128 points through the lane.

    in_re and in_im are integer arrays of shape (..., 128) holding 16-bit port
    values. Forward frames are natural order in and bit-reversed out; inverse
    frames bit-reversed in and natural out. Returns (out_re, out_im, saturated)
    with saturated of shape (...,), one flag per frame. round_even is the
    lane's port of that name: forward halving rounds half to even when set.
    Inverse halving (h > 0) always rounds half up.
    """
    re = np.asarray(in_re, dtype=np.int64)
    im = np.asarray(in_im, dtype=np.int64)
    assert re.shape[-1] == POINTS and re.shape == im.shape
    frames = re.shape[:-1]
    saturated = np.zeros(frames, dtype=bool)

    re = to_internal(re, width)
    im = to_internal(im, width)

    if inverse:
        spans = [1 << t for t in range(STAGES)]
    else:
        spans = [64 >> k for k in range(STAGES)]

    for stage, span in enumerate(spans):
        shape = frames + (POINTS // (2 * span), 2, span)
        re = re.reshape(shape)
        im = im.reshape(shape)
        ar, ai = re[..., 0, :], im[..., 0, :]
        br, bi = re[..., 1, :], im[..., 1, :]
        wr, wi = twiddle_arrays(span, inverse)
        flags = np.zeros(ar.shape, dtype=bool)

        if inverse:
            pr, pi, flag = complex_multiply(br, bi, wr, wi, width)
            flags |= flag
            if stage < halving:
                sr, f1 = saturate(halve(ar + pr), width)
                si, f2 = saturate(halve(ai + pi), width)
                dr, f3 = saturate(halve(ar - pr), width)
                di, f4 = saturate(halve(ai - pi), width)
            else:
                sr, f1 = saturate(ar + pr, width)
                si, f2 = saturate(ai + pi, width)
                dr, f3 = saturate(ar - pr, width)
                di, f4 = saturate(ai - pi, width)
            flags |= f1 | f2 | f3 | f4
        else:
            sr, f1 = saturate(halve(ar + br, round_even), width)
            si, f2 = saturate(halve(ai + bi, round_even), width)
            xr, f3 = saturate(halve(ar - br, round_even), width)
            xi, f4 = saturate(halve(ai - bi, round_even), width)
            dr, di, flag = complex_multiply(xr, xi, wr, wi, width)
            flags |= f1 | f2 | f3 | f4 | flag

        saturated |= _frame_flags(flags)
        re = np.stack([sr, dr], axis=-2).reshape(frames + (POINTS,))
        im = np.stack([si, di], axis=-2).reshape(frames + (POINTS,))

    # internal width to port
    if width > 16:
        re, flag_r = saturate(rnd_shr(re, width - 16), 16)
        im, flag_i = saturate(rnd_shr(im, width - 16), 16)
        saturated |= (flag_r | flag_i).any(axis=-1)
    else:
        re = re << (16 - width)
        im = im << (16 - width)

    return re, im, saturated
