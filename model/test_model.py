"""Self-checks of the reference model (run with python3 -m pytest model)."""

import math
from pathlib import Path

import numpy as np
import pytest

from model import cases, engine, table, tiles
from model.filter import LOG_TABLE, neg_log
from model.fixed import bitrev_table, rnd_shr, shift_for
from model.lane import DEFAULT_HALVING, halve, lane_transform, to_internal, twiddle

REVERSE = bitrev_table(7)
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
RULES = list(engine.SHIFT_RULES.values())


def component_errors(got, expected):
    return np.abs(np.concatenate([(got.real - expected.real).ravel(), (got.imag - expected.imag).ravel()]))


def forward_error(out_re, out_im, in_re, in_im):
    """Per-component error of bit-reversed lane output against numpy's FFT / 128."""
    expected = np.fft.fft(in_re + 1j * in_im, axis=-1) / 128
    got = (out_re + 1j * out_im)[..., np.argsort(REVERSE)]
    return component_errors(got, expected)


def inverse_error(out_re, out_im, in_re, in_im, halving):
    spectrum = np.zeros(in_re.shape, dtype=complex)
    spectrum[..., REVERSE] = in_re + 1j * in_im
    expected = np.fft.ifft(spectrum, axis=-1) * 128 / 2 ** halving
    return component_errors(out_re + 1j * out_im, expected)


# lane against numpy
# Forward: each stage adds at most 0.5 LSB of halving rounding, 0.5 LSB of
# multiply rounding and 1.4 LSB of twiddle quantization at full scale, and
# every later stage halves what came before, so the error stays below 5 LSB.
FORWARD_BOUND = 5.0


def test_forward_lane_matches_fft():
    rng = np.random.default_rng(5)
    in_re = rng.integers(-16384, 16384, size=(500, 128))
    in_im = rng.integers(-16384, 16384, size=(500, 128))
    out_re, out_im, saturated = lane_transform(in_re, in_im, inverse=False, width=16)
    assert not saturated.any()
    error = forward_error(out_re, out_im, in_re, in_im)
    assert error.max() <= FORWARD_BOUND
    assert np.sqrt(np.mean(error ** 2)) <= 1.0


# Inverse without halving: rounding from stage t is doubled by every later
# stage, up to 64 LSB in the worst case. Random spectra stay far below, and we
# hold them to 16 LSB maximum and 2 LSB rms (outputs reach about 7,500).
@pytest.mark.parametrize("halving, amplitude, bound, rms_bound", [(0, 255, 16.0, 2.0), (3, 2040, 32.0, 4.0)])
def test_inverse_lane_matches_ifft(halving, amplitude, bound, rms_bound):
    rng = np.random.default_rng(6 + halving)
    in_re = rng.integers(-amplitude, amplitude + 1, size=(500, 128))
    in_im = rng.integers(-amplitude, amplitude + 1, size=(500, 128))
    out_re, out_im, saturated = lane_transform(in_re, in_im, inverse=True, width=16, halving=halving)
    assert not saturated.any()
    error = inverse_error(out_re, out_im, in_re, in_im, halving)
    assert error.max() <= bound
    assert np.sqrt(np.mean(error ** 2)) <= rms_bound


def test_fft_comparison_rejects_wrong_order():
    rng = np.random.default_rng(8)
    in_re = rng.integers(-16384, 16384, size=(4, 128))
    in_im = np.zeros_like(in_re)
    out_re, out_im, _ = lane_transform(in_re, in_im, inverse=False, width=16)
    assert forward_error(out_re, out_im, in_re, in_im).max() <= FORWARD_BOUND
    natural = np.argsort(REVERSE)
    assert forward_error(out_re[:, natural], out_im[:, natural], in_re, in_im).max() > 100


def test_lane_saturation_flag():
    frame = np.zeros((2, 128), dtype=np.int64)
    frame[1, 0], frame[1, 64] = 32767, -32768
    _, _, saturated = lane_transform(frame, np.zeros_like(frame), inverse=False)
    assert list(saturated) == [False, True]
    _, _, saturated = lane_transform(np.full((1, 128), 1000), np.zeros((1, 128)), inverse=True, halving=0)
    assert saturated[0]


def test_twiddles():
    assert twiddle(0, 2, False) == (16384, 0)
    assert twiddle(32, 128, False) == (0, -16384)
    assert twiddle(32, 128, True) == (0, 16384)
    assert twiddle(16, 128, False) == (11585, -11585)


# fixed-point helpers
def test_rnd_shr_and_shift_for():
    assert list(rnd_shr(np.array([3, -3, 5, -5, 1, -1]), 1)) == [2, -1, 3, -2, 1, 0]
    assert shift_for(0, 100) == 15
    assert shift_for(8192, 16383) == 0
    assert shift_for(4096, 16383) == 1
    assert shift_for(1, 16383) == 13
    assert shift_for(40000, 32767) == 0


# filter
def test_log_table():
    assert LOG_TABLE[0] == 0 and LOG_TABLE[64] == 726817 and LOG_TABLE.size == 65


def test_neg_log_against_float():
    y = np.arange(1, 32768)
    for tile_exp in (-3, 0, 4):
        result, error = neg_log(y, tile_exp)
        exact = -np.log(y * 2.0 ** (tile_exp - 15)) * 2048
        in_range = (exact < 32767) & (exact > -32768)
        assert np.abs(result[in_range] - exact[in_range]).max() <= 1.0
        assert not error[in_range].any()


def test_neg_log_limits():
    result, error = neg_log(np.array([0, -1, -32768, 1, 32767, 1]), 0)
    assert list(result[:3]) == [0x7FFF] * 3 and error[:3].all()
    result, error = neg_log(np.array([1]), -9)
    assert result[0] == 0x7FFF and error[0]
    result, error = neg_log(np.array([32767]), 24)
    assert result[0] == -0x8000 and error[0]
    result, error = neg_log(np.array([1 << 14]), 1)
    assert result[0] == 0 and not error[0]


# coefficient table
def test_table_layout_round_trip():
    coefficients = table.default_coefficients()
    words = table.build_table(coefficients)
    assert len(words) == 1105
    assert all(0 <= w < 1 << 64 for w in words)
    assert coefficients[0, 0] == 0x8000
    assert (table.unpack_table(words) == coefficients).all()
    broken = list(words)
    broken[17 * 5 + 16] ^= 1 << 20
    with pytest.raises(ValueError):
        table.unpack_table(broken)


def test_table_lookup_matches_fold():
    coefficients = table.default_coefficients()
    words = table.build_table(coefficients)
    position = np.arange(128)[:, None, None]
    frame = np.arange(32)[None, :, None]
    lane = np.arange(4)[None, None, :]
    looked_up = table.lookup(words, position, frame, lane)
    ky = REVERSE[position]
    kx = REVERSE[4 * frame + lane]
    expected = coefficients[np.minimum(ky, 128 - ky), np.minimum(kx, 128 - kx)]
    assert (looked_up == expected).all()


# whole engine
@pytest.mark.parametrize("rule", RULES)
@pytest.mark.parametrize("value, code", [(0.5, 0x058C), (0.25, 0x0B17)])
def test_flat_tile_is_exact(rule, value, code):
    assert code == math.floor(-math.log(value) * 2048 + 0.5)
    result = engine.run_tile(tiles.flat(value), table.default_table(), halving=DEFAULT_HALVING, **rule)
    assert (result.output == code).all()
    assert not (result.lane_sat or result.shift_sat or result.log_error)


@pytest.mark.parametrize("rule", RULES)
def test_open_beam_stays_positive(rule):
    result = engine.run_tile(tiles.open_beam(), table.default_table(), halving=DEFAULT_HALVING, **rule)
    assert (result.output < 0).all() and not result.log_error


@pytest.mark.parametrize("name", ["textured", "disk", "open_beam"])
def test_tile_close_to_float_reference(name):
    from model import reference
    pixels = tiles.TILES[name]()
    result = engine.run_tile(pixels, table.default_table())
    stats = reference.compare(result.output, reference.paganin(pixels))
    assert stats["out_of_range"] == 0
    # The accuracy run at FFT_WIDTH 14 gives at most 10.9 LSB rms and 68 LSB peak on these tiles
    assert stats["rms"] <= 12.0 and stats["max"] <= 80.0


def test_zero_tile():
    result = engine.run_tile(tiles.zero(), table.default_table())
    assert (result.output == 0x7FFF).all() and result.log_error


def test_stream_order_round_trip():
    pixels = tiles.textured()
    beats = engine.beats_from_pixels(pixels)
    assert len(beats) == 4096
    assert beats[128 * 3 + 5] & 0xFFFF == pixels[12, 5]
    assert beats[128 * 3 + 5] >> 48 == pixels[15, 5]
    assert (engine.pixels_from_beats(beats) == pixels).all()
    short = engine.pixels_from_beats(beats[:4001])
    assert (short[124:, 33:] == 0).all() and (short[124:, :33] == pixels[124:, :33]).all()


def test_output_order():
    output = np.arange(96 * 96).reshape(96, 96) - 4000
    beats = engine.output_beats(output)
    assert len(beats) == 2304
    assert beats[96 * 2 + 7] & 0xFFFF == (output[8, 7] & 0xFFFF)
    assert beats[96 * 2 + 7] >> 48 == (output[11, 7] & 0xFFFF)


def test_pass1_store_word_of_flat_tile():
    result = engine.run_tile(tiles.flat(0.5), table.default_table(), keep_stores=True)
    assert engine.store_word(result.stores[1], 7, 0) == 8192
    assert engine.store_word(result.stores[1], 7, 1) == 0
    assert engine.store_location(7, 17) == (8, 15)


def test_store_location_has_no_bank_conflict_in_columns():
    banks = {engine.store_location(row, 5)[0] for row in range(16)}
    assert len(banks) == 16


# generated cases
def test_cases_match_generator():
    assert cases.main(["--out", str(CASES), "--check"]) == 0


def test_case_check_detects_a_change(tmp_path):
    assert cases.main(["--out", str(tmp_path)]) == 0
    path = tmp_path / "flat_0p5.out.hex"
    lines = path.read_text().splitlines(keepends=True)
    lines[100] = "0000000000000000\n"
    path.write_text("".join(lines))
    assert cases.main(["--out", str(tmp_path), "--check"]) == 1


# halving rounding
def test_halving_rounds_ties_to_even():
    values = np.array([5, 7, -5, -7, 6, -6, 1, -1, 3, -3])
    assert list(halve(values)) == [3, 4, -2, -3, 3, -3, 1, 0, 2, -1]
    assert list(halve(values, even=True)) == [2, 4, -2, -4, 3, -3, 0, 0, 2, -2]


def test_round_even_acts_on_forward_halving_only():
    impulse = np.zeros((1, 128), dtype=np.int64)
    impulse[0, 0] = 1
    zero = np.zeros_like(impulse)
    up_re, _, _ = lane_transform(impulse, zero, inverse=False, width=16)
    even_re, even_im, _ = lane_transform(impulse, zero, inverse=False, width=16, round_even=True)
    assert up_re[0, 0] == 1
    assert not even_re.any() and not even_im.any()
    rng = np.random.default_rng(9)
    spectrum = rng.integers(-255, 256, size=(20, 128))
    plain = lane_transform(spectrum, -spectrum, inverse=True, halving=1)
    even = lane_transform(spectrum, -spectrum, inverse=True, halving=1, round_even=True)
    assert all((a == b).all() for a, b in zip(plain, even))


def test_pass1_only_even_is_the_default():
    words = table.default_table()
    pixels = tiles.textured()
    default = engine.run_tile(pixels, words, keep_stores=True)
    assert engine.ROUNDINGS["pass1"] == (True, False)
    for rounding in ("pass1", "forward", "up"):
        result = engine.run_tile(pixels, words, rounding=rounding, keep_stores=True)
        same = all((a == b).all() for a, b in zip(result.stores[2], default.stores[2]))
        assert same == (rounding == "pass1")
        same_pass1 = all((a == b).all() for a, b in zip(result.stores[1], default.stores[1]))
        assert same_pass1 == (rounding != "up")


def test_pass1_even_removes_the_dark_bias():
    from model import reference
    words = table.default_table()
    pixels = np.random.default_rng(4).integers(16, 49, size=(128, 128))
    expected = reference.paganin(pixels)
    up = reference.compare(engine.run_tile(pixels, words, rounding="up").output, expected)
    even = reference.compare(engine.run_tile(pixels, words).output, expected)
    # accuracy run at width 14: 621.68 LSB rms with half up, 15.89 with pass 1 even
    assert up["rms"] > 600 and abs(up["mean"]) > 600
    assert even["rms"] < 16 and abs(even["mean"]) < 5


# input conversion clamp
def test_input_conversion_clamps_without_flag():
    values = np.array([32763, 32764, 32765, 32766, 32767, -32768, -32767, 0, 2, -2])
    assert list(to_internal(values, 14)) == [8191, 8191, 8191, 8191, 8191, -8192, -8192, 0, 1, 0]
    assert list(to_internal(values[:5], 16)) == list(values[:5])
    assert list(to_internal(np.array([32767, -32768]), 18)) == [131068, -131072]


def test_full_scale_frames_do_not_set_the_flag():
    frames = np.array([np.full(128, value) for value in (32764, 32765, 32766, 32767)])
    out_re, out_im, saturated = lane_transform(frames, np.full_like(frames, -32768), inverse=False, width=14)
    assert not saturated.any()
    for row in range(1, 4):
        assert (out_re[row] == out_re[0]).all() and (out_im[row] == out_im[0]).all()
    real = np.zeros((1, 128), dtype=np.int64)
    real[0, 0], real[0, 64] = 32764, -32768
    _, _, saturated = lane_transform(real, np.zeros_like(real), inverse=False, width=14)
    assert saturated[0]


def test_hot_pixel_no_longer_sets_lane_sat():
    words = table.default_table()
    outputs = []
    for hot in (0xFFFA, 0xFFFB, 0xFFFF):
        pixels = tiles.flat(0.7)
        pixels[40, 50] = hot
        result = engine.run_tile(pixels, words)
        assert not result.lane_sat
        outputs.append(result.output)
    assert (outputs[0] == outputs[1]).all() and (outputs[1] == outputs[2]).all()
    result = engine.run_tile(tiles.full_scale(), words)
    assert not result.lane_sat and (result.output == result.output[0, 0]).all()


# DARK flag
@pytest.mark.parametrize("scale_bits, s2, dark", [(0, 0, False), (4, 4, False), (5, 5, False), (6, 6, True)])
def test_dark_flag_follows_s2(scale_bits, s2, dark):
    pixels = rnd_shr(tiles.textured(), scale_bits)
    result = engine.run_tile(pixels, table.default_table())
    assert result.shifts["s2"] == s2
    assert result.dark == dark


def test_dark_flag_at_the_threshold():
    # A flat pixel p gives M1 = 4 rnd(rnd(p, 1), 2) at width 14: 256 for 507 (s2 = 5) and 252 for 506 (s2 = 6).
    words = table.default_table()
    for value, m1, s2 in ((507, 256, 5), (506, 252, 6)):
        result = engine.run_tile(np.full((128, 128), value), words)
        assert result.magnitudes["M1"] == m1 and result.shifts["s2"] == s2
        assert result.dark == (s2 >= 6)


# pixel ceiling
def test_ceiling_clamps_and_counts():
    words = table.default_table()
    pixels = rnd_shr(tiles.textured(), 4)
    hot = pixels.copy()
    hot[3, 70] = 0xFFFA
    hot[100, 2] = 0xFFFF
    result = engine.run_tile(hot, words, ceiling=0x1000)
    clipped = engine.run_tile(np.minimum(hot, 0x1000), words)
    assert result.clamped == 2 and clipped.clamped == 0
    assert result.magnitudes["P"] == 0x1000
    assert (result.output == clipped.output).all() and result.shifts == clipped.shifts
    assert engine.run_tile(hot, words, ceiling=0).clamped == int((hot > 0).sum())


def test_reset_ceiling_changes_nothing():
    words = table.default_table()
    for name in ("full_scale", "open_beam", "textured"):
        pixels = tiles.TILES[name]()
        result = engine.run_tile(pixels, words, ceiling=0xFFFF)
        assert result.clamped == 0 and result.magnitudes["P"] == pixels.max()
    assert engine.apply_ceiling(tiles.full_scale())[1] == 0
    assert (engine.apply_ceiling(tiles.full_scale())[0] == 0xFFFF).all()


# cases for the number changes
def read_meta(name):
    return dict(line.split("=", 1) for line in (CASES / f"{name}.meta").read_text().splitlines())


@pytest.mark.parametrize("name, expected", [
    ("textured_div16", {"dark": "0", "lane_sat": "0"}),
    ("textured_div32", {"dark": "0", "s2": "5"}),
    ("textured_div64", {"dark": "1", "s2": "6"}),
    ("dark_16_48", {"dark": "1"}),
    ("flat_3lsb", {"dark": "1", "log_err": "0"}),
    ("hot_fffb", {"lane_sat": "0", "p": "FFFB"}),
    ("hot_ffff", {"lane_sat": "0", "p": "FFFF"}),
    ("full_scale", {"lane_sat": "0"}),
    ("margin_fffa", {"ceiling": "FFFF", "clamped": "0", "p": "FFFA"}),
    ("margin_fffa_ceiling", {"ceiling": "07FF", "clamped": "1", "p": "07FF"}),
    ("stage_overflow", {"lane_sat": "1", "s3": "0", "shift_sat": "0"}),
    ("pass3_allpass", {"lane_sat": "1", "s3": "0", "table": "coef_allpass.hex"}),
])
def test_number_change_case_flags(name, expected):
    meta = read_meta(name)
    assert {key: meta[key] for key in expected} == expected


def test_number_change_case_outputs():
    assert (CASES / "hot_fffb.out.hex").read_text() == (CASES / "hot_ffff.out.hex").read_text()
    assert read_meta("margin_fffa_ceiling")["s4"] == read_meta("textured_div16")["s4"] != read_meta("margin_fffa")["s4"]


def test_lane_cases_for_round_even_and_clamp():
    even = read_meta("lane_fwd_even")
    clamp = read_meta("lane_clamp")
    assert even["round_even"] == "1" and read_meta("lane_fwd")["round_even"] == "0"
    flags = [clamp[f"sat_frame_{index:02d}"] for index in range(int(clamp["frames"]))]
    assert flags == ["0"] * 9 + ["1"] * 2


# CONTRAST flag
def flat_with_pixel(level, row, column, value):
    return tiles.with_pixel(np.full((128, 128), level), row, column, value)


@pytest.mark.parametrize("largest, contrast", [(1801, True), (1800, False)])
def test_contrast_at_eighteen_times_the_smallest_pixel(largest, contrast):
    result = engine.run_tile(flat_with_pixel(100, 64, 64, largest), table.default_table())
    assert result.magnitudes["P"] == largest and result.magnitudes["m"] == 100
    assert result.contrast == contrast


def test_contrast_for_a_zero_pixel():
    words = table.default_table()
    zero = engine.run_tile(tiles.zero(), words)
    assert zero.magnitudes["P"] == zero.magnitudes["m"] == 0 and zero.contrast
    one_black = engine.run_tile(tiles.with_pixel(tiles.flat(0.5), 64, 64, 0), words)
    assert one_black.magnitudes["m"] == 0 and one_black.contrast
    assert not engine.run_tile(tiles.flat(0.5), words).contrast
    assert not engine.run_tile(np.ones((128, 128), dtype=np.int64), words).contrast


@pytest.mark.parametrize("row, column", [tiles.MARGIN_PIXEL, (64, 127)])
def test_contrast_counts_the_cropped_margin(row, column):
    words = table.default_table()
    clean = tiles.textured()
    assert not (engine.CROP_FIRST <= row <= engine.CROP_LAST and engine.CROP_FIRST <= column <= engine.CROP_LAST)
    assert not engine.run_tile(clean, words).contrast
    darkest = int(clean.max()) // 18 - 1
    result = engine.run_tile(tiles.with_pixel(clean, row, column, darkest), words)
    assert result.magnitudes["m"] == darkest and result.contrast


def test_contrast_after_the_ceiling():
    words = table.default_table()
    pixels = flat_with_pixel(100, 64, 64, 1801)
    assert engine.run_tile(pixels, words).contrast
    lowered = engine.run_tile(pixels, words, ceiling=1800)
    assert lowered.magnitudes["P"] == 1800 and lowered.clamped == 1 and not lowered.contrast
    below_smallest = engine.run_tile(pixels, words, ceiling=50)
    assert below_smallest.magnitudes["P"] == below_smallest.magnitudes["m"] == 50 and not below_smallest.contrast
    black = engine.run_tile(tiles.flat(0.5), words, ceiling=0)
    assert black.magnitudes["P"] == black.magnitudes["m"] == 0 and black.contrast


def test_early_tlast_gives_a_zero_smallest_pixel():
    words = table.default_table()
    beats = engine.beats_from_pixels(tiles.textured())
    whole = engine.run_tile(engine.pixels_from_beats(beats), words)
    early = engine.run_tile(engine.pixels_from_beats(beats[:cases.EARLY_TLAST_BEAT + 1]), words)
    assert not whole.contrast
    assert early.magnitudes["m"] == 0 and early.contrast


@pytest.mark.parametrize("name, contrast", [
    ("textured", "0"), ("disk", "1"), ("half_dark", "1"), ("zero", "1"), ("flat_3lsb", "0"), ("near_black", "1"),
    ("margin_fffa", "1"), ("margin_fffa_ceiling", "0"), ("early_tlast", "1"), ("late_tlast", "0"),
])
def test_contrast_of_the_cases(name, contrast):
    assert read_meta(name)["contrast"] == contrast


def test_case_contrast_from_the_input_files():
    # P and m straight from each input file: pass 1 takes beats up to tlast or beat 4,095, zeros after an early tlast
    names = sorted(path.name[:-7] for path in CASES.glob("*.in.hex") if not path.name.startswith(("lane_", "filter_")))
    assert len(names) == 26
    for name in names:
        meta = read_meta(name)
        beats = [int(line, 16) for line in (CASES / f"{name}.in.hex").read_text().split()]
        taken = beats[:min(int(meta["tlast_beat"]) + 1, 4096)]
        pixels = [(word >> (16 * i)) & 0xFFFF for word in taken for i in range(4)]
        pixels += [0] * (16384 - len(pixels))
        ceiling = int(meta["ceiling"], 16)
        largest = min(max(pixels), ceiling)
        smallest = min(min(pixels), ceiling)
        assert int(meta["p"], 16) == largest, name
        assert meta["contrast"] == str(int(smallest == 0 or largest > 18 * smallest)), name


def test_flagged_tiles():
    from model import accuracy
    plain = engine.run_tile(tiles.textured(), table.default_table())
    marked = engine.run_tile(tiles.disk(), table.default_table())
    assert not accuracy.flagged(plain) and accuracy.flagged(marked)


def test_dark_limit_divisor():
    from model import dark_limit
    pixels = tiles.textured(seed=12)
    assert (dark_limit.divided(pixels, 41 * dark_limit.STEPS_PER_UNIT) == (2 * pixels + 41) // 82).all()
    assert (dark_limit.divided(pixels, 165, 4) == (4 * pixels + 82) // 165).all()


def test_textured_tile_at_the_dark_limit():
    """Textured seed 12 divided by 41: every flag clear, 18.57 LSB rms at 5 mm and 25.32 at 2 mm."""
    from model import accuracy, dark_limit, reference
    pixels = dark_limit.divided(tiles.textured(seed=12), 41 * dark_limit.STEPS_PER_UNIT)
    for distance, expected in ((5e-3, 18.57), (2e-3, 25.32)):
        result = engine.run_tile(pixels, table.default_table(distance=distance))
        stats = reference.compare(result.output, reference.paganin(pixels, reference.filter_response(distance=distance)))
        assert (result.magnitudes["P"], result.magnitudes["m"], result.magnitudes["M1"], result.shifts["s2"]) == \
            (697, 321, 264, 5)
        assert not accuracy.flagged(result)
        assert round(stats["rms"], 2) == expected
