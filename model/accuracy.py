"""Accuracy of the bit-exact model against floating-point Paganin retrieval."""

import argparse
import math

import numpy as np

from . import engine, reference, table, tiles
from .filter import neg_log
from .lane import DEFAULT_HALVING, DEFAULT_WIDTH


# The case tiles with a reference in range, and one dark tile without black areas.
ACCURACY_TILES = ["flat_0p25", "flat_0p5", "flat_0p7", "textured", "disk", "half_dark", "near_black",
                  "dark", "open_beam", "full_scale"]


def dark_tile(seed=4):
    """Pixels of 16 to 48 LSB (transmission near 0.001)."""
    rng = np.random.default_rng(seed)
    return rng.integers(16, 49, size=(128, 128)).astype(np.int64)


def tile_pixels(name):
    if name == "dark":
        return dark_tile()
    return tiles.TILES[name]()


def settings_for(halving, width, rule, rounding):
    return dict(halving=halving, width=width, rounding=rounding, **engine.SHIFT_RULES[rule])


def measure(name, words, response, settings):
    pixels = tile_pixels(name)
    result = engine.run_tile(pixels, words, **settings)
    return result, reference.compare(result.output, reference.paganin(pixels, response))


def flags(result):
    return ("L" if result.lane_sat else "") + ("S" if result.shift_sat else "") + ("E" if result.log_error else "")


def saturated_pixels(result):
    return int(((result.output == 0x7FFF) | (result.output == -0x8000)).sum())


def sweep(words, response, settings):
    print("\nrms / max error in output LSB (1/2048) against h")
    print("flags: L lane saturation, S shift saturation, E log error")
    print("h " + "".join(f"{n:>17s}" for n in ACCURACY_TILES))
    for halving in range(8):
        cells = []
        for name in ACCURACY_TILES:
            result, stats = measure(name, words, response, dict(settings, halving=halving))
            cells.append(f"{stats['rms']:8.1f}/{stats['max']:5.0f}{flags(result):3s}")
        print(f"{halving} " + "".join(cells))


def detail(words, response, settings):
    print(f"\ndetail at h = {settings['halving']}")
    print(f"{'tile':12s} {'rms':>8s} {'max':>8s} {'mean':>8s} {'sat':>5s} {'flags':5s} "
          f"{'s2':>3s} {'s3':>3s} {'s4':>3s} {'E4':>4s} {'M3':>6s} {'P':>6s}")
    for name in ACCURACY_TILES:
        result, stats = measure(name, words, response, settings)
        print(f"{name:12s} {stats['rms']:8.2f} {stats['max']:8.2f} {stats['mean']:8.2f} {saturated_pixels(result):5d} "
              f"{flags(result):5s} {result.shifts['s2']:3d} {result.shifts['s3']:3d} {result.shifts['s4']:3d} "
              f"{result.tile_exp:4d} {result.magnitudes['M3']:6d} {result.magnitudes['P']:6d}")


def design_review_checks(words, response, settings):
    """Print the design-review cases; returns the number that failed."""
    failures = 0
    print(f"\ndesign-review cases at h = {settings['halving']}")

    # DR-1: no saturation and under 20 LSB (about 1%) rms on the plain tiles
    result = engine.run_tile(tiles.flat(0.7), words, **settings)
    print(f"DR-1  flat_0p7: pass 3 peak M3 = {result.magnitudes['M3']} of 32767")
    for name in ("flat_0p7", "textured", "disk", "half_dark"):
        result, stats = measure(name, words, response, settings)
        saturated = saturated_pixels(result)
        ok = stats["rms"] < 20 and saturated == 0 and not (result.lane_sat or result.shift_sat)
        failures += not ok
        print(f"DR-1  {name}: rms {stats['rms']:.2f} LSB, max {stats['max']:.1f} LSB, saturated outputs {saturated}, "
              f"LANE_SAT {int(result.lane_sat)}, SHIFT_SAT {int(result.shift_sat)}: {'pass' if ok else 'FAIL'}")

    # DR-2: flat 0.5 and 0.25 give -ln of the input exactly
    for value, name in ((0.5, "flat_0p5"), (0.25, "flat_0p25")):
        expected = math.floor(-math.log(value) * 2048 + 0.5)
        result = engine.run_tile(tiles.TILES[name](), words, **settings)
        codes = np.unique(result.output)
        ok = codes.size == 1 and codes[0] == expected and not (result.log_error or result.lane_sat or result.shift_sat)
        failures += not ok
        print(f"DR-2  {name}: -ln({value}) * 2048 = {-math.log(value) * 2048:.3f}, expected 0x{expected:04X}, "
              f"model gives {', '.join(f'0x{int(c) & 0xFFFF:04X}' for c in codes)}: {'pass' if ok else 'FAIL'}")

    # DR-3: pixels of 1.0 and above stay positive
    mantissa = engine.input_mantissa(np.array([0x8000, 0xFFFF]))
    result, stats = measure("open_beam", words, response, settings)
    ok = not result.log_error and (result.output < 0).all() and list(mantissa) == [0x4000, 0x7FFF]
    failures += not ok
    print(f"DR-3  0x8000 -> 0x{mantissa[0]:04X}, 0xFFFF -> 0x{mantissa[1]:04X}; open_beam: LOG_ERR "
          f"{int(result.log_error)}, every output negative {bool((result.output < 0).all())}, "
          f"rms {stats['rms']:.2f} LSB: {'pass' if ok else 'FAIL'}")

    # DR-10: results of 16 or more saturate instead of wrapping
    code, error = neg_log(np.array([1]), -9)
    ok = int(code[0]) == 0x7FFF and bool(error[0])
    failures += not ok
    print(f"DR-10 y = 1, E4 = -9: -ln = {24 * math.log(2):.3f}, model 0x{int(code[0]) & 0xFFFF:04X} with log_error "
          f"{int(error[0])}: {'pass' if ok else 'FAIL'}")
    result = engine.run_tile(tiles.near_black(), words, **settings)
    errors = result.log_error_map[:, engine.CROP_FIRST:engine.CROP_LAST + 1]
    high = int(((result.output == 0x7FFF) & errors).sum())
    low = int(((result.output == -0x8000) & errors).sum())
    ok = result.log_error and high + low == int(errors.sum())
    failures += not ok
    print(f"DR-10 near_black: {int(errors.sum())} cropped outputs with log_error ({high} at 0x7FFF, {low} at 0x8000), "
          f"LOG_ERR {int(result.log_error)}: {'pass' if ok else 'FAIL'}")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.accuracy")
    parser.add_argument("--rule", choices=sorted(engine.SHIFT_RULES), default="spec")
    parser.add_argument("--halving", type=int, default=DEFAULT_HALVING, help="h for the detail and checks")
    parser.add_argument("--width", type=int, default=DEFAULT_WIDTH, help="FFT_WIDTH")
    parser.add_argument("--rounding", choices=sorted(engine.ROUNDINGS), default="pass1",
                        help="halving rounding of the forward passes")
    parser.add_argument("--distance", type=float, default=table.DISTANCE_M, help="propagation distance in m")
    parser.add_argument("--no-sweep", action="store_true")
    args = parser.parse_args(argv)

    physics = {"distance": args.distance}
    words = table.default_table(**physics)
    response = reference.filter_response(**physics)
    settings = settings_for(args.halving, args.width, args.rule, args.rounding)
    print(f"rule {args.rule}, FFT_WIDTH {args.width}, halving rounding {args.rounding}; filter for a "
          f"{table.PIXEL_M * 1e6:.2f} um pixel, {args.distance * 1e3:g} mm, delta {table.DELTA:.3g}, "
          f"mu {table.MU_PER_M:.4g} /m")
    if not args.no_sweep:
        sweep(words, response, settings)
    detail(words, response, settings)
    failures = design_review_checks(words, response, settings)
    print(f"\n{failures} design-review checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
