"""Floating-point Paganin retrieval of one tile, for accuracy measurements."""

import numpy as np

from . import table as coef
from .engine import CROP_FIRST, CROP_LAST

LSB = 1.0 / 2048


def filter_response(**physics):
    """Float H over the full (ky, kx) grid."""
    k = np.arange(128)
    folded = np.minimum(k, 128 - k)
    return coef.lorentzian(folded[:, None], folded[None, :], **physics)


def paganin(pixels, response=None):
    """-ln of the filtered transmission over the cropped 96 x 96 centre (nan where not positive)."""
    if response is None:
        response = filter_response()
    transmission = np.asarray(pixels, dtype=float) / 32768.0
    filtered = np.real(np.fft.ifft2(np.fft.fft2(transmission) * response))
    crop = filtered[CROP_FIRST : CROP_LAST + 1, CROP_FIRST : CROP_LAST + 1]
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(crop > 0, -np.log(np.where(crop > 0, crop, 1.0)), np.nan)


def compare(output, reference):
    """Error of a Q4.11 output against the float reference, in output LSB.

    Pixels whose reference lies outside the output range must carry the
    matching saturation code; they are counted and left out of max and rms.
    """
    output = np.asarray(output, dtype=float)
    scaled = reference / LSB
    in_range = np.isfinite(scaled) & (scaled >= -32768) & (scaled <= 32767)
    expected_code = np.where(np.isnan(scaled) | (scaled > 32767), 32767, -32768)
    clamp_mismatch = int(((~in_range) & (output != expected_code)).sum())
    error = (output - scaled)[in_range]
    return {
        "max": float(np.abs(error).max()) if error.size else 0.0,
        "rms": float(np.sqrt(np.mean(error ** 2))) if error.size else 0.0,
        "mean": float(error.mean()) if error.size else 0.0,
        "out_of_range": int((~in_range).sum()),
        "clamp_mismatch": clamp_mismatch,
    }
