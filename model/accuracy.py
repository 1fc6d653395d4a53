"""Accuracy of the bit-exact model against floating-point Paganin retrieval."""

import argparse
import math

import numpy as np

from . import engine, reference, table, tiles
from .filter import neg_log
from .lane import DEFAULT_HALVING, DEFAULT_WIDTH

# The case tiles with a reference in range, and one dark tile without black areas.
ACCURACY_TILES = ["flat_0p25", "flat_0p5", "flat_0p7", "textured", "disk", "half_dark", "near_black",
                  "dark_16_48", "open_beam", "full_scale"]

LADDER = {
    "textured": lambda: tiles.textured(),
    "textured/4": lambda: tiles.scaled(tiles.textured(), 2),
    "textured/16": lambda: tiles.scaled(tiles.textured(), 4),
    "textured/32": lambda: tiles.scaled(tiles.textured(), 5),
    "textured/64": lambda: tiles.scaled(tiles.textured(), 6),
    "dark 16 to 48": tiles.dark,
    "flat 3 LSB": lambda: np.full((128, 128), 3, dtype=np.int64),
    "near black": tiles.near_black,
}
SHAPES = {
    "disk": tiles.disk,
    "half dark": tiles.half_dark,
    "flat 0.25": lambda: tiles.flat(0.25),
    "flat 0.5": lambda: tiles.flat(0.5),
    "flat 0.7": lambda: tiles.flat(0.7),
    "open beam": tiles.open_beam,
}
# Contrast beyond the disk and half-dark tiles (P over the darkest pixel above 18)
HIGH_CONTRAST = {
    "disk 0.02": lambda: tiles.disk(inside=0.02),
    "disk 0.01": lambda: tiles.disk(inside=0.01),
    "half dark 0.01": lambda: tiles.half_dark(dark=0.01),
    "line on black": lambda: tiles.with_row(tiles.zero(), 64, 0xFFFA),
}


def brightest_within_contrast(tile):
    """The tile with its margin pixel at 18 times its smallest pixel, the brightest that leaves CONTRAST clear."""
    return tiles.with_pixel(tile, *tiles.MARGIN_PIXEL, engine.CONTRAST_LIMIT * int(tile.min()))


# A pixel above the tile's own range that CONTRAST does not show
HOT_WITHIN_CONTRAST = {
    "textured/32, 18 m at (2, 2)": lambda: brightest_within_contrast(tiles.scaled(tiles.textured(), 5)),
}

ROUNDING_NAMES = {"up": "half up", "pass1": "pass 1 even", "forward": "forward even"}
DISTANCES_MM = (1, 2, 3, 4, 5, 10, 20, 50)


def tile_pixels(name):
    return tiles.TILES[name]()


def settings_for(halving, width, rule, rounding):
    return dict(halving=halving, width=width, rounding=rounding, **engine.SHIFT_RULES[rule])


def run(pixels, words, response, settings, ceiling=engine.CEILING_RESET):
    """Model and float retrieval of the tile that the engine sees after its ceiling."""
    result = engine.run_tile(pixels, words, ceiling=ceiling, **settings)
    seen, _ = engine.apply_ceiling(pixels, ceiling)
    return result, reference.compare(result.output, reference.paganin(seen, response))


def measure(name, words, response, settings):
    return run(tile_pixels(name), words, response, settings)


def flags(result):
    return ("L" if result.lane_sat else "") + ("S" if result.shift_sat else "") + ("E" if result.log_error else "") + \
        ("D" if result.dark else "") + ("C" if result.contrast else "")


def condition_flags(result):
    return ("D" if result.dark else "") + ("C" if result.contrast else "")


def flagged(result):
    """DARK, CONTRAST or a clamped pixel."""
    return result.dark or result.contrast or result.clamped > 0


def saturated_pixels(result):
    return int(((result.output == 0x7FFF) | (result.output == -0x8000)).sum())


def simple_table(rows):
    widths = [max(len(str(row[c])) for row in rows) for c in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(v).ljust(w) for v, w in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def cell(stats):
    return f"{stats['rms']:.2f} / {stats['max']:.1f}"


def physics_line(distance, width):
    zdm = distance * table.DELTA / table.MU_PER_M
    return (f"FFT_WIDTH {width}, table for {distance * 1e3:g} mm, a {table.PIXEL_M * 1e6:.2f} um pixel, "
            f"delta {table.DELTA:.3g}, mu {table.MU_PER_M:.4g} /m (z delta / mu = {zdm:.3g} m2, "
            f"{zdm / table.PIXEL_M ** 2:.1f} pixel2)")


# brightness ladder
def ladder(args):
    words = table.default_table(distance=args.distance)
    response = reference.filter_response(distance=args.distance)
    print(physics_line(args.distance, args.width))
    print("rms / max error in output LSB and mean error for each halving rounding, with s2, flags and clamped "
          "pixels of the pass 1 even run")
    print("flags: L LANE_SAT, S SHIFT_SAT, E LOG_ERR, D DARK, C CONTRAST\n")
    header = ["Tile", "P"]
    for rounding in ("up", "pass1", "forward"):
        header += [f"{ROUNDING_NAMES[rounding]} rms / max", "mean"]
    header += ["s2", "flags", "clamped"]
    rows = [header]
    for name, make in list(LADDER.items()) + list(SHAPES.items()):
        pixels = make()
        row = [name, str(int(pixels.max()))]
        for rounding in ("up", "pass1", "forward"):
            settings = settings_for(args.halving, args.width, args.rule, rounding)
            result, stats = run(pixels, words, response, settings)
            row += [cell(stats), f"{stats['mean']:.2f}"]
            if rounding == "pass1":
                specified = result
        row += [str(specified.shifts["s2"]), flags(specified) or "none", specified.clamped]
        rows.append(row)
    print(simple_table(rows))
    return 0


# table range
def extremes(result):
    return f"{result.magnitudes['P']} / {result.magnitudes['m']}"


def distance_run(args):
    settings = settings_for(args.halving, args.width, args.rule, args.rounding)
    distances = [d / 1e3 for d in args.distances]
    print(f"FFT_WIDTH {args.width}, halving rounding {args.rounding}, tables for a {table.PIXEL_M * 1e6:.2f} um "
          f"pixel, delta {table.DELTA:.3g}, mu {table.MU_PER_M:.4g} /m")
    print("error in output LSB against the propagation distance of the table; P / m is the largest and the smallest "
          "pixel")
    print("L LANE_SAT and E LOG_ERR beside an error; the flags D DARK and C CONTRAST and the clamped pixels do not "
          "depend on the table")
    groups = list(SHAPES.items())[:2] + [("open beam", SHAPES["open beam"])] + list(LADDER.items()) + \
        list(HIGH_CONTRAST.items()) + list(HOT_WITHIN_CONTRAST.items())
    results = {}
    for name, make in groups:
        pixels = make()
        for distance in distances:
            words = table.default_table(distance=distance)
            response = reference.filter_response(distance=distance)
            results[name, distance] = (pixels, *run(pixels, words, response, settings))

    for statistic in ("rms", "max"):
        print(f"\n{statistic} error")
        rows = [["Tile", "s2", "P / m", "flags", "clamped"] + [f"{d * 1e3:g} mm" for d in distances]]
        rows.append(["z delta / mu (pixel2)", "", "", "", ""] +
                    [f"{d * table.DELTA / table.MU_PER_M / table.PIXEL_M ** 2:.1f}" for d in distances])
        for name, _ in groups:
            pixels, result, _ = results[name, distances[0]]
            row = [name, str(result.shifts["s2"]), extremes(result), condition_flags(result) or "none", result.clamped]
            for distance in distances:
                _, result, stats = results[name, distance]
                marks = ("L" if result.lane_sat else "") + ("E" if result.log_error else "")
                row.append(f"{stats[statistic]:.2f}" + (f" {marks}" if marks else ""))
            rows.append(row)
        print(simple_table(rows))
    return 0


# one bright pixel
def hot_pixel_tiles():
    textured = tiles.textured()
    half_dark = tiles.half_dark()
    margin = tiles.MARGIN_PIXEL
    rows = [
        ("textured", textured, margin, 0xFFFA),
        ("textured/4", tiles.scaled(textured, 2), margin, 0xFFFA),
        ("textured/16", tiles.scaled(textured, 4), margin, 0xFFFA),
        ("half dark", half_dark, margin, 0xFFFA),
        ("half dark", half_dark, tiles.CENTRE_PIXEL, 0xFFFF),
    ]

    # The brightest pixel that leaves CONTRAST clear
    for name, bits in (("textured/16", 4), ("textured/32", 5)):
        tile = tiles.scaled(textured, bits)
        rows.append((name, tile, margin, int(brightest_within_contrast(tile)[margin])))
    return rows


def hot_run(args):
    settings = settings_for(args.halving, args.width, args.rule, args.rounding)
    words = table.default_table(distance=args.distance)
    response = reference.filter_response(distance=args.distance)
    print(physics_line(args.distance, args.width) + f", halving rounding {args.rounding}")
    print("rms / max error in output LSB, s4 and flags; each run against the float retrieval of the tile after the "
          "ceiling")
    print("flags: L LANE_SAT, S SHIFT_SAT, E LOG_ERR, D DARK, C CONTRAST; only the runs with the ceiling clamp a "
          "pixel\n")
    rows = [["Tile", "Pixel", "clean", "s4", "flags", "ceiling off", "s4", "flags", "ceiling", "with ceiling", "s4",
             "flags", "clamped"]]
    for name, clean, (row, column), value in hot_pixel_tiles():
        hot = tiles.with_pixel(clean, row, column, value)
        ceiling = engine.suggested_ceiling(clean.max())
        clean_result, clean_stats = run(clean, words, response, settings)
        off_result, off_stats = run(hot, words, response, settings)
        on_result, on_stats = run(hot, words, response, settings, ceiling=ceiling)
        pixel = f"0x{value:04X} at ({row}, {column})"
        rows.append([name, pixel, cell(clean_stats), clean_result.shifts["s4"],
                     flags(clean_result) or "none", cell(off_stats), off_result.shifts["s4"],
                     flags(off_result) or "none", f"0x{ceiling:04X}", cell(on_stats), on_result.shifts["s4"],
                     flags(on_result) or "none", on_result.clamped])
    print(simple_table(rows))
    return 0


# pass 3 column-sum limit
def pass3_tiles():
    return [
        ("flat 0.5, row 32 at 0xFFFA", "all-pass", tiles.bright_row()),
        ("flat 0.5, row 0 at 0xFFFA", "all-pass", tiles.with_row(tiles.flat(0.5), 0, 0xFFFA)),
        ("flat 0.5, row 5 at 0xFFFA", "all-pass", tiles.with_row(tiles.flat(0.5), 5, 0xFFFA)),
        ("flat 0.5, row 64 at 0xFFFA", "all-pass", tiles.with_row(tiles.flat(0.5), 64, 0xFFFA)),
        ("0xFFFF, row 64 at 0", "5 mm", tiles.with_row(tiles.full_scale(), 64, 0)),
        ("0xFFFF, row 5 at 0", "5 mm", tiles.with_row(tiles.full_scale(), 5, 0)),
        ("0xFFFF", "5 mm", tiles.full_scale()),
    ]


def pass3_run(args):
    settings = settings_for(args.halving, args.width, args.rule, args.rounding)
    tables = {
        "all-pass": (table.allpass_table(), np.ones((128, 128))),
        "5 mm": (table.default_table(), reference.filter_response()),
    }
    print(f"FFT_WIDTH {args.width}, halving rounding {args.rounding}; pass 3 limit S2 <= {engine.PASS3_MARGIN}")
    print("rms / max error in output LSB; pass 3 frames: column frames in which a pass 3 stage saturates\n")
    rows = [["Tile", "Table", "S2", "s3", "pass 3 frames", "LANE_SAT", "rms / max"]]
    for name, table_name, pixels in pass3_tiles():
        words, response = tables[table_name]
        result, stats = run(pixels, words, response, settings)
        rows.append([name, table_name, f"{result.magnitudes['S2']:,}", result.shifts["s3"], result.pass_sat[3],
                     int(result.lane_sat), cell(stats)])
    print(simple_table(rows))
    return 0


# h sweep and the plan review's cases
def sweep(words, response, settings):
    print("\nrms / max error in output LSB (1/2048) against h")
    print("flags: L lane saturation, S shift saturation, E log error, D dark, C contrast")
    print("h " + "".join(f"{n:>18s}" for n in ACCURACY_TILES))
    for halving in range(8):
        cells = []
        for name in ACCURACY_TILES:
            result, stats = measure(name, words, response, dict(settings, halving=halving))
            cells.append(f"{stats['rms']:8.1f}/{stats['max']:5.0f}{flags(result):4s}")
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


def review(args):
    physics = {"distance": args.distance}
    words = table.default_table(**physics)
    response = reference.filter_response(**physics)
    settings = settings_for(args.halving, args.width, args.rule, args.rounding)
    print(f"rule {args.rule}, halving rounding {args.rounding}; " + physics_line(args.distance, args.width))
    if not args.no_sweep:
        sweep(words, response, settings)
    detail(words, response, settings)
    failures = design_review_checks(words, response, settings)
    print(f"\n{failures} design-review checks failed")
    return 1 if failures else 0


RUNS = {"review": review, "ladder": ladder, "distance": distance_run, "hot": hot_run, "pass3": pass3_run}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.accuracy")
    parser.add_argument("run", nargs="?", choices=sorted(RUNS), default="review")
    parser.add_argument("--rule", choices=sorted(engine.SHIFT_RULES), default="spec")
    parser.add_argument("--halving", type=int, default=DEFAULT_HALVING, help="h for the detail and checks")
    parser.add_argument("--width", type=int, default=DEFAULT_WIDTH, help="FFT_WIDTH")
    parser.add_argument("--rounding", choices=sorted(engine.ROUNDINGS), default="pass1",
                        help="halving rounding of the forward passes")
    parser.add_argument("--distance", type=float, default=table.DISTANCE_M, help="propagation distance in m")
    parser.add_argument("--distances", type=float, nargs="+", default=DISTANCES_MM, help="distances in mm")
    parser.add_argument("--no-sweep", action="store_true")
    args = parser.parse_args(argv)
    return RUNS[args.run](args)


if __name__ == "__main__":
    raise SystemExit(main())
