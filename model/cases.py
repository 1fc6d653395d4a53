"""Test case generator for the engine, lane and filter testbenches."""

import argparse
import sys
from pathlib import Path

import numpy as np

from . import engine, table, tiles
from .filter import multiply, neg_log
from .fixed import bitrev_table, to_unsigned
from .lane import DEFAULT_HALVING, DEFAULT_WIDTH, input_limit, lane_transform
from .manifest import render

TILE_BEATS = 4096
EARLY_TLAST_BEAT = 4000
LATE_EXTRA_BEATS = 10


def hex_lines(values, digits):
    return "".join(f"{int(v):0{digits}X}\n" for v in values)


def meta_text(pairs):
    return "".join(f"{key}={value}\n" for key, value in pairs)


def pack_points(re, im):
    """32-bit {im, re} words."""
    return [(int(i) & 0xFFFF) << 16 | (int(r) & 0xFFFF) for r, i in zip(np.ravel(re), np.ravel(im))]


def pack_lanes(values):
    """(lines, 4) signed 16-bit values to 64-bit words, lane i in bits 16i+15:16i."""
    values = to_unsigned(values, 16)
    return [sum(int(row[i]) << (16 * i) for i in range(4)) for row in values]


TABLE_FILE = "coef_table.hex"
ALLPASS_FILE = "coef_allpass.hex"


class CaseSet:
    def __init__(self, halving, width, rule, rounding="pass1"):
        self.halving = halving
        self.width = width
        self.rule = rule
        self.rounding = rounding
        self.files = {}
        self.words = table.default_table()
        self.tables = {TABLE_FILE: self.words, ALLPASS_FILE: table.allpass_table()}
        self.notes = {}

    def add(self, name, text):
        assert name not in self.files
        self.files[name] = text

    def config_pairs(self):
        return [("h", self.halving), ("fft_width", self.width), ("rule", self.rule), ("rounding", self.rounding)]

    def settings(self):
        return dict(halving=self.halving, width=self.width, rounding=self.rounding, **engine.SHIFT_RULES[self.rule])

    # whole tiles
    def tile_case(self, name, beats, tlast_beat, frame_error=0, ceiling=engine.CEILING_RESET, table_file=TABLE_FILE):
        pixels = engine.pixels_from_beats(beats[:TILE_BEATS])
        result = engine.run_tile(pixels, self.tables[table_file], ceiling=ceiling, **self.settings())
        self.add(f"{name}.in.hex", hex_lines(beats, 16))
        self.add(f"{name}.out.hex", hex_lines(engine.output_beats(result.output), 16))
        self.add(f"{name}.meta", meta_text([
            ("tile_exp", f"{result.tile_exp & 0xFF:02X}"),
            ("lane_sat", int(result.lane_sat)),
            ("shift_sat", int(result.shift_sat)),
            ("log_err", int(result.log_error)),
            ("frame_err", frame_error),
            ("dark", int(result.dark)),
            ("contrast", int(result.contrast)),
            ("s2", result.shifts["s2"]),
            ("s3", result.shifts["s3"]),
            ("s4", result.shifts["s4"]),
            ("p", f"{result.magnitudes['P']:04X}"),
            ("ceiling", f"{ceiling:04X}"),
            ("clamped", result.clamped),
            ("table", table_file),
            ("beats", len(beats)),
            ("tlast_beat", tlast_beat),
        ] + self.config_pairs()))
        self.notes[name] = result
        return result

    def tiles(self):
        for name, make in tiles.TILES.items():
            self.tile_case(name, engine.beats_from_pixels(make()), TILE_BEATS - 1)

        # hot pixel in the margin, with the ceiling for the tile's own brightest pixel
        ceiling = engine.suggested_ceiling(tiles.TILES["textured_div16"]().max())
        self.tile_case("margin_fffa_ceiling", engine.beats_from_pixels(tiles.TILES["margin_fffa"]()), TILE_BEATS - 1,
                       ceiling=ceiling)

        # Two neighbouring beats with 2 and 3 pixels above the same ceiling
        self.tile_case("clamp_pair", engine.beats_from_pixels(tiles.clamp_pair()), TILE_BEATS - 1, ceiling=ceiling)

        # Pass 3's column-sum limit cannot hold with an all-pass table and a bright row.
        self.tile_case("pass3_allpass", engine.beats_from_pixels(tiles.bright_row()), TILE_BEATS - 1,
                       table_file=ALLPASS_FILE)

        textured = engine.beats_from_pixels(tiles.textured())
        self.tile_case("early_tlast", textured[: EARLY_TLAST_BEAT + 1], EARLY_TLAST_BEAT, frame_error=1)

        # Extra beats carry a 0xFFFF pixel, so counting them in P would change s4.
        rng = np.random.default_rng(21)
        extra = rng.integers(0, 1 << 16, size=(LATE_EXTRA_BEATS, 4))
        extra[:, 3] = 0xFFFF
        late = textured + [sum(int(row[i]) << (16 * i) for i in range(4)) for row in extra]
        self.tile_case("late_tlast", late, len(late) - 1, frame_error=1)

    # lane partition
    def lane_frames(self, inverse):
        rng = np.random.default_rng(31 + inverse)
        n = np.arange(128)
        rev = bitrev_table(7)
        frames = []

        def add(re, im):
            frames.append((np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64)))

        # An inverse frame gains up to 2^(7-h), so its plain frames are scaled down by that.
        scale = 7 - self.halving if inverse else 0
        impulse = np.zeros(128, dtype=np.int64)
        impulse[0] = 16384
        add(impulse, np.zeros(128))
        add(np.full(128, 32767 >> scale), np.zeros(128))
        add(np.full(128, -32768 >> scale), np.full(128, -32768 >> scale))
        add(np.floor(16000 * np.cos(2 * np.pi * n / 128) + 0.5).astype(np.int64) >> scale,
            np.floor(16000 * np.sin(2 * np.pi * 5 * n / 128) + 0.5).astype(np.int64) >> scale)
        add(np.where(n % 2 == 0, 32767, -32768) >> scale, np.zeros(128))
        for amplitude in (255, 2047, 8191, 32767 << scale):
            amplitude >>= scale
            add(rng.integers(-amplitude - 1, amplitude + 1, 128), rng.integers(-amplitude - 1, amplitude + 1, 128))

        # frames taken from the engine on the textured tile, in the order the lane sees them
        result = engine.run_tile(tiles.textured(), self.words, keep_stores=True, **self.settings())
        if inverse:
            store_re, store_im = result.stores[2]
            s3 = result.shifts["s3"]
            re, im, _ = engine.read_shift(store_re.T, store_im.T, s3)
            add(re[0], im[0])
            add(re[37], im[37])
            store_re, store_im = result.stores[3]
            re, im, _ = engine.read_shift(store_re, store_im, result.shifts["s4"])
            add(re[64], im[64])
        else:
            add(engine.input_mantissa(tiles.textured()[5]), np.zeros(128))
            store_re, store_im = result.stores[1]
            re, im, _ = engine.read_shift(store_re.T, store_im.T, result.shifts["s2"])
            add(re[0], im[0])
            add(re[101], im[101])

        # frames that must saturate
        if inverse:
            add(np.full(128, 1000)[rev], np.zeros(128))
            burst = np.zeros(128, dtype=np.int64)
            burst[rev[:8]] = 32767
            add(burst, -burst)
        else:
            edge = np.zeros(128, dtype=np.int64)
            edge[0], edge[64] = 32767, -32768
            add(edge, np.zeros(128))
            add(np.full(128, 32767), np.full(128, 32767) * np.where(n % 4 < 2, 1, -1))
        return frames

    def even_frames(self):
        """Forward frames whose halvings often meet a tie: small odd internal values."""
        rng = np.random.default_rng(33)
        step = 1 << max(16 - self.width, 0)
        n = np.arange(128)
        frames = []

        def add(re, im):
            frames.append((np.asarray(re, dtype=np.int64) * step, np.asarray(im, dtype=np.int64) * step))

        impulse = np.zeros(128, dtype=np.int64)
        impulse[0] = 1
        add(impulse, np.zeros(128))
        add(n % 8, -(n % 5))
        add(n % 3 + 1, np.where(n % 2 == 0, 3, -3))
        add(np.where(n < 64, 5, 0), np.where(n < 64, 0, -5))
        for limit in (3, 15, 63):
            add(2 * rng.integers(-limit, limit + 1, 128) + 1, 2 * rng.integers(-limit, limit + 1, 128) + 1)
        for limit in (255, 4095):
            add(rng.integers(-limit, limit + 1, 128), rng.integers(-limit, limit + 1, 128))
        add(rng.integers(0, 8192, 128), np.zeros(128))
        edge = np.zeros(128, dtype=np.int64)
        edge[0], edge[64] = 8191, -8192
        add(edge, np.zeros(128))
        return [(np.clip(re, -32768, 32767), np.clip(im, -32768, 32767)) for re, im in frames]

    def clamp_frames(self):
        """Forward frames at the top and bottom of the port range."""
        rng = np.random.default_rng(34)
        top = np.array([32764, 32765, 32766, 32767])
        n = np.arange(128)
        frames = []
        for value in top:
            frames.append((np.full(128, value), np.zeros(128, dtype=np.int64)))
        frames.append((np.full(128, -32768), np.full(128, -32768)))
        frames.append((top[rng.integers(0, 4, 128)], np.full(128, -32768)))
        frames.append((np.where(rng.integers(0, 2, 128) == 1, top[rng.integers(0, 4, 128)], 0),
                       np.zeros(128, dtype=np.int64)))
        frames.append((np.where(n % 2 == 0, 32767, 0), np.where(n % 4 < 2, 32766, 0)))
        impulse = np.zeros(128, dtype=np.int64)
        impulse[0] = 32767
        frames.append((impulse, -impulse - 1))
        frames.append((np.where(n % 2 == 0, 32767, -32768), np.zeros(128, dtype=np.int64)))
        edge = np.zeros(128, dtype=np.int64)
        edge[0], edge[64] = 32765, -32768
        frames.append((edge, np.zeros(128, dtype=np.int64)))
        return frames

    def lane_case(self, name, inverse, frames=None, round_even=False):
        if frames is None:
            frames = self.lane_frames(inverse)
        in_re = np.stack([f[0] for f in frames])
        in_im = np.stack([f[1] for f in frames])
        out_re, out_im, saturated = lane_transform(in_re, in_im, inverse=bool(inverse), width=self.width,
                                                   halving=self.halving, round_even=round_even)
        self.add(f"{name}.in.hex", hex_lines(pack_points(in_re, in_im), 8))
        self.add(f"{name}.out.hex", hex_lines(pack_points(out_re, out_im), 8))
        pairs = [("frames", len(frames)), ("inverse", int(inverse)), ("round_even", int(round_even))]
        pairs += self.config_pairs()
        pairs += [(f"sat_frame_{index:02d}", int(flag)) for index, flag in enumerate(saturated)]
        self.add(f"{name}.meta", meta_text(pairs))

        # frames whose output depends on round_even, and frames that meet the input clamp
        other_re, other_im, _ = lane_transform(in_re, in_im, inverse=bool(inverse), width=self.width,
                                               halving=self.halving, round_even=not round_even)
        differs = ((other_re != out_re) | (other_im != out_im)).any(axis=-1)
        clamped = ((in_re > input_limit(self.width)) | (in_im > input_limit(self.width))).any(axis=-1)
        if self.width >= 16:
            clamped[:] = False
        self.notes[name] = {"saturated": saturated, "differs": differs, "clamped": clamped}
        return saturated

    # filter partition
    def filter_pass(self):
        rng = np.random.default_rng(41)
        lines = 8 * 128
        re = rng.integers(-32768, 32768, size=(lines, 4))
        im = rng.integers(-32768, 32768, size=(lines, 4))
        re[:4] = [[-32768, 32767, 0, -1]] * 4
        im[:4] = [[32767, -32768, -1, 0]] * 4
        words = [(hi << 64) | lo for lo, hi in zip(pack_lanes(re), pack_lanes(im))]
        self.add("filter_pass.in.hex", hex_lines(words, 32))
        self.add("filter_pass.out.hex", hex_lines(words, 32))

    def filter_mul(self):
        rng = np.random.default_rng(42)
        frame = np.repeat(np.arange(32), 128)
        position = np.tile(np.arange(128), 32)
        re = rng.integers(-32768, 32768, size=(4096, 4))
        im = rng.integers(-32768, 32768, size=(4096, 4))
        re[::97] = -32768
        im[::89] = 32767
        coefficient = table.lookup(self.words, position[:, None], frame[:, None], np.arange(4)[None, :])
        out_re = multiply(re, coefficient)
        out_im = multiply(im, coefficient)
        self.add("filter_mul.in.hex", hex_lines([(hi << 64) | lo for lo, hi in zip(pack_lanes(re), pack_lanes(im))], 32))
        self.add("filter_mul.out.hex",
                 hex_lines([(hi << 64) | lo for lo, hi in zip(pack_lanes(out_re), pack_lanes(out_im))], 32))

    def filter_log_frames(self):
        rng = np.random.default_rng(43)
        frames = []
        sweep = 16384 + 4 * np.arange(4096)
        for index in range(8):
            frames.append((0, sweep[index * 512:(index + 1) * 512]))
        powers = np.array([1 << k for k in range(15)])
        special = np.concatenate([powers, powers + 1, np.maximum(powers - 1, 1), [32767, 32766, 3, 5, 7]])
        frames.append((1, np.concatenate([special, rng.integers(1, 32768, 512 - special.size)])))
        frames.append((-9, rng.integers(1, 65, 512)))
        frames.append((-12, rng.integers(0, 21, 512)))
        signs = np.concatenate([[0, -1, -32768, 1, 32767], rng.integers(-32768, 1, 250), rng.integers(1, 32768, 257)])
        frames.append((0, signs))
        frames.append((24, np.concatenate([rng.integers(1, 32768, 384), rng.integers(1, 64, 128)])))
        frames.append((127, rng.integers(-32768, 32768, 512)))
        frames.append((-128, rng.integers(-32768, 32768, 512)))
        frames.append((-3, rng.integers(1, 32768, 512)))
        for _ in range(8):
            frames.append((int(rng.integers(-20, 21)), rng.integers(-32768, 32768, 512)))
        return frames

    def filter_log(self):
        rng = np.random.default_rng(44)
        in_lines = []
        out_lines = []
        exponents = []
        for tile_exp, samples in self.filter_log_frames():
            samples = np.asarray(samples, dtype=np.int64).reshape(128, 4)
            garbage = rng.integers(-32768, 32768, size=(128, 4))
            result, error = neg_log(samples, tile_exp)
            exponents.append(tile_exp)
            for line in range(128):
                re_word = pack_lanes(samples[line:line + 1])[0]
                im_word = pack_lanes(garbage[line:line + 1])[0]
                in_lines.append(((tile_exp & 0xFF) << 128) | (im_word << 64) | re_word)
                mask = sum(int(error[line, i]) << i for i in range(4))
                out_lines.append((mask << 128) | pack_lanes(result[line:line + 1])[0])
        self.add("filter_log.in.hex", hex_lines(in_lines, 34))
        self.add("filter_log.out.hex", hex_lines(out_lines, 33))
        self.add("filter_log.meta", meta_text([("frames", len(exponents))] +
                                              [(f"tile_exp_{i:02d}", f"{e & 0xFF:02X}") for i, e in enumerate(exponents)]))

    def table_files(self):
        for name, words in self.tables.items():
            self.add(name, hex_lines(words, 16))

    def build(self, command):
        self.table_files()
        self.tiles()
        self.lane_case("lane_fwd", 0)
        self.lane_case("lane_inv", 1)
        self.lane_case("lane_fwd_even", 0, self.even_frames(), round_even=True)
        self.lane_case("lane_clamp", 0, self.clamp_frames(), round_even=True)
        self.filter_pass()
        self.filter_mul()
        self.filter_log()
        self.add("MANIFEST.rst", render(self, command))
        return self.files


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--halving", type=int, default=DEFAULT_HALVING, help="inverse halving stages h")
    parser.add_argument("--fft-width", type=int, default=DEFAULT_WIDTH)
    parser.add_argument("--rule", choices=sorted(engine.SHIFT_RULES), default="spec")
    parser.add_argument("--rounding", choices=sorted(engine.ROUNDINGS), default="pass1",
                        help="halving rounding of the forward passes")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    args = parser.parse_args(argv)

    command = "python3 -m model.cases --out tests/cases"
    if args.halving != DEFAULT_HALVING:
        command += f" --halving {args.halving}"
    if args.fft_width != DEFAULT_WIDTH:
        command += f" --fft-width {args.fft_width}"
    if args.rule != "spec":
        command += f" --rule {args.rule}"
    if args.rounding != "pass1":
        command += f" --rounding {args.rounding}"
    files = CaseSet(args.halving, args.fft_width, args.rule, args.rounding).build(command)

    out = Path(args.out)
    if args.check:
        problems = []
        for name, text in sorted(files.items()):
            path = out / name
            if not path.exists():
                problems.append(f"missing {path}")
            elif path.read_text() != text:
                problems.append(f"differs {path}")
        known = set(files)
        for path in sorted(out.glob("*")):
            if path.name not in known:
                problems.append(f"not generated {path}")
        for line in problems:
            print(line)
        print(f"{len(files)} files checked, {len(problems)} problems")
        return 1 if problems else 0

    out.mkdir(parents=True, exist_ok=True)
    for name, text in sorted(files.items()):
        (out / name).write_text(text)
    print(f"{len(files)} files written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
