"""Accuracy from the DARK limit up: each tile divided down until M_1 reaches 256, the smallest that leaves DARK clear."""

import argparse
import functools
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from . import accuracy, engine, reference, table, tiles

DISTANCES_MM = (2, 3, 4, 5, 10, 20, 50)
FROM_MM = (5, 2)
DARK_LIMIT_M1 = 256

# Divisors run in sixteenth steps from 1, so the integer divisors of the ladder are among them
STEPS_PER_UNIT = 16
KINDS = {
    "textured": (tiles.textured, range(1, 13)),
    "open beam": (tiles.open_beam, range(1, 5)),
    "disk": (lambda seed: tiles.disk(), (None,)),
    "disk 0.2": (lambda seed: tiles.disk(inside=0.2), (None,)),
    "half dark": (lambda seed: tiles.half_dark(), (None,)),
    "half dark 0.2": (lambda seed: tiles.half_dark(dark=0.2), (None,)),
    "flat 1.0": (lambda seed: tiles.flat(1.0), (None,)),
}


def divided(pixels, steps, per_unit=STEPS_PER_UNIT):
    """Pixels divided by steps / per_unit, rounded half up."""
    return (2 * per_unit * np.asarray(pixels, dtype=np.int64) + steps) // (2 * steps)


def divisor_name(divisor):
    return f"{divisor:g}"


def tile_name(kind, seed, divisor):
    return f"{kind}/{divisor_name(divisor)}" if seed is None else f"{kind} {seed}/{divisor_name(divisor)}"


@functools.lru_cache(maxsize=None)
def filter_for(distance_mm):
    distance = distance_mm / 1e3
    return table.default_table(distance=distance), reference.filter_response(distance=distance)


def full_m1(kind, seed):
    make, _ = KINDS[kind]
    return engine.run_tile(make(seed), filter_for(5)[0]).magnitudes["M1"]


def measure(job):
    """One divided tile at every distance: its statistics, flags and errors."""
    kind, seed, steps, per_unit = job
    make, _ = KINDS[kind]
    pixels = divided(make(seed), steps, per_unit)
    runs = {}
    for distance_mm in DISTANCES_MM:
        words, response = filter_for(distance_mm)
        result = engine.run_tile(pixels, words)
        stats = reference.compare(result.output, reference.paganin(pixels, response))
        runs[distance_mm] = dict(rms=stats["rms"], max=stats["max"], flags=accuracy.flags(result),
                                 flagged=accuracy.flagged(result), clamped=result.clamped)
    return dict(kind=kind, seed=seed, divisor=steps / per_unit, m1=result.magnitudes["M1"], s2=result.shifts["s2"],
                runs=runs)


def jobs(per_unit):
    """Every tile of the sweep, from divisor 1 to a step or two past the DARK limit."""
    work = []
    for kind, (_, seeds) in KINDS.items():
        for seed in seeds:
            last = int(np.ceil(per_unit * full_m1(kind, seed) / DARK_LIMIT_M1)) + 2
            work += [(kind, seed, steps, per_unit) for steps in range(per_unit, last + 1)]
    return work


def distances_from(shortest_mm):
    return [d for d in DISTANCES_MM if d >= shortest_mm]


def largest(tiles_run, distances, statistic="rms"):
    """Largest statistic over the flag-clear runs at these distances, and where it was measured."""
    best = None
    for tile in tiles_run:
        for distance_mm in distances:
            run = tile["runs"][distance_mm]
            if run["flagged"]:
                continue
            if best is None or run[statistic] > best[0]:
                best = (run[statistic], tile, distance_mm)
    return best


def where(best):
    if best is None:
        return "none clear", ""
    value, tile, distance_mm = best
    return f"{value:.2f}", f"{tile_name(tile['kind'], tile['seed'], tile['divisor'])}, M1 {tile['m1']}, " \
                            f"{distance_mm} mm"


def report(results, per_unit):
    print(f"FFT_WIDTH {accuracy.DEFAULT_WIDTH}, halving rounding pass1, tables for a {table.PIXEL_M * 1e6:.2f} um "
          f"pixel, delta {table.DELTA:.3g}, mu {table.MU_PER_M:.4g} /m, at "
          f"{', '.join(str(d) for d in DISTANCES_MM)} mm")
    print(f"each tile divided by 1 to {divisor_name(max(t['divisor'] for t in results))} in steps of "
          f"1/{per_unit}, rounded half up, down to M1 of {DARK_LIMIT_M1}; "
          "rms in output LSB over the runs with DARK, CONTRAST and clamped all clear")
    print("tiles are named kind seed/divisor; disk and half dark are 0.05 on 0.9, disk 0.2 and half dark 0.2 are 0.2 "
          "on 0.9")

    # by tile kind and s2
    print("\nlargest rms with the flags clear, by tile kind and s2")
    header = ["Tile", "s2", "M1", "tiles", "clear"]
    header += [f"from {s} mm" for s in FROM_MM] + [f"where, from {FROM_MM[-1]} mm"]
    rows = [header]
    for kind, (_, seeds) in KINDS.items():
        for s2 in range(0, engine.DARK_SHIFT + 1):
            group = [t for t in results if t["kind"] == kind and t["s2"] == s2]
            if not group:
                continue
            clear = [t for t in group if not t["runs"][DISTANCES_MM[0]]["flagged"]]
            bests = [largest(group, distances_from(s)) for s in FROM_MM]
            m1 = [t["m1"] for t in group]
            rows.append([kind, s2, f"{min(m1)} to {max(m1)}", len(group), len(clear)] +
                        [where(b)[0] for b in bests] + [where(bests[-1])[1]])
    print(accuracy.simple_table(rows))

    # by distance
    print("\nlargest rms and largest peak error with the flags clear, by distance")
    rows = [["Table", "clear runs", "rms", "where", "max", "where"]]
    for distance_mm in DISTANCES_MM:
        clear = sum(not t["runs"][distance_mm]["flagged"] for t in results)
        rms, max_error = largest(results, [distance_mm]), largest(results, [distance_mm], "max")
        rows.append([f"{distance_mm} mm", clear, *where(rms), *where(max_error)])
    print(accuracy.simple_table(rows))
    marked = sum(any(mark in run["flags"] for mark in "LSE") for t in results for run in t["runs"].values())
    print(f"runs with LANE_SAT, SHIFT_SAT or LOG_ERR: {marked}")
    runs = sum(len(t["runs"]) for t in results)
    print(f"{len(results)} tiles, {runs} runs")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.dark_limit")
    parser.add_argument("--jobs", type=int, default=1, help="worker processes")
    parser.add_argument("--steps", type=int, default=STEPS_PER_UNIT, help="divisor steps per unit")
    args = parser.parse_args(argv)
    work = jobs(args.steps)
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(measure, work, chunksize=8))
    report(results, args.steps)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
