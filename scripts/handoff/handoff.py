#!/usr/bin/env python3
"""Builds the hand-off views of the engine and its partitions from the signed-off layouts, with a MANIFEST."""

# Every file is made by one command, which the MANIFEST gives beside the file's size and digest. A step that fails
# stops the hand-off, except the clock tables, whose verdicts the MANIFEST records.

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import textwrap
from pathlib import Path

import klayout.db as db

import sources
from views import ViewError, check_views_agree, lef_pins, pin_rows

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
TOP = "uakari_pre"
PARTITIONS = ("fft_lane", "paganin_filter")
LEVELS = PARTITIONS + (TOP,)
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
SUPPLY_LAYERS = ("M8", "M9")


class HandoffError(ViewError):
    pass


class Manifest:
    def __init__(self, out):
        self.out = out
        self.entries = []
        self.notes = []

    def add(self, path, command):
        self.entries.append((Path(path), command))

    def note(self, text):
        self.notes.append(text)

    def write(self, commit, layouts, folders):
        lines = [f"commit {commit}", f"layouts {layouts}"]
        lines += [f"database {folders.describe(level)}" for level in LEVELS]
        lines += [f"note {note}" for note in self.notes] + [""]
        for path, command in self.entries:
            if not path.is_file():
                raise HandoffError(f"{path} was not written")
            relative = path.relative_to(self.out)
            lines += [f"{relative}  {path.stat().st_size} bytes  sha256 {digest(path)}", f"    {command}"]
        (self.out / "MANIFEST").write_text("\n".join(lines) + "\n")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def run(command, log, environment=None, check=True):
    """Runs a command with its output in a log; the command line as the MANIFEST gives it."""
    command = list(command)
    environment = dict(environment or {})
    # Settings written ahead of the program (VAR=value, as the layout rules' command line has them)
    while command and re.match(r"[A-Za-z_][A-Za-z0-9_]*=", str(command[0])):
        key, _, value = str(command.pop(0)).partition("=")
        environment.setdefault(key, value)
    settings = " ".join(f"{key}={shlex.quote(str(value))}" for key, value in (environment or {}).items())
    text = (settings + " " if settings else "") + " ".join(shlex.quote(str(word)) for word in command)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        completed = subprocess.run([str(word) for word in command], stdout=output, stderr=subprocess.STDOUT,
                                   cwd=ROOT, env=dict(os.environ, **{key: str(value) for key, value in
                                                                     (environment or {}).items()}))
    if check and completed.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-5:]
        raise HandoffError(f"{text} failed (exit {completed.returncode}, log {log}): {' | '.join(tail)}")
    return text, completed.returncode


def copy(source, target, manifest):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    manifest.add(target, f"cp {source} {target}")


def git_describe():
    completed = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True, text=True)
    if completed.returncode != 0:
        raise HandoffError(f"git describe failed: {completed.stderr.strip()}")
    return completed.stdout.strip()


# Inputs
def check_layouts(folders):
    for level in LEVELS:
        layout = folders.layout[level]
        for name in ("final.odb", "final.def", "final.gds"):
            if not (layout / name).is_file():
                raise HandoffError(f"no {layout / name}: run make signoff first")
        signed = folders.signoff[level] / "layout" / "final.def"
        if not signed.is_file():
            raise HandoffError(f"no {signed}: sign-off has not run on {layout}")
        if digest(signed) != digest(layout / "final.def"):
            raise HandoffError(f"{signed} is not {layout / 'final.def'}: sign-off's extraction is of another layout")
        for tag in CORNERS.values():
            if not (folders.signoff[level] / "parasitics" / f"{tag}.spef").is_file():
                raise HandoffError(f"no sign-off extraction {tag}.spef in {folders.signoff[level]}")


def own_shapes(layout, cell):
    return {layout.get_info(layer).to_s(): cell.shapes(layer).size() for layer in layout.layer_indexes()
            if cell.shapes(layer).size()}


def check_engine_gds(folders, kit_gds):
    """The engine's GDS holds each partition's layout as the partition's own GDS gives it.

    Returns how many times over the engine's GDS carries the shapes of the kit's cells."""
    engine = db.Layout()
    engine.read(str(folders.layout[TOP] / "final.gds"))
    for level in PARTITIONS:
        inside = engine.cell(level)
        if inside is None:
            raise HandoffError(f"the engine's GDS has no cell {level}")
        placed = sum(1 for instance in engine.top_cell().each_inst() if instance.cell.name == level)
        own_gds = folders.layout[level] / "final.gds"
        alone = db.Layout()
        alone.read(str(own_gds))
        own = alone.cell(level)
        if own is None:
            raise HandoffError(f"{own_gds} has no cell {level}")
        if (inside.bbox() != own.bbox() or own_shapes(engine, inside) != own_shapes(alone, own)
                or inside.child_instances() != own.child_instances()):
            raise HandoffError(f"the engine's GDS holds another layout of {level} than {own_gds}")
        print(f"engine GDS: {placed} placements of {level}, with the wires and cells of its own GDS")
    ratios = set()
    for path in kit_gds:
        kit = db.Layout()
        kit.read(str(path))
        for cell in kit.each_cell():
            found = engine.cell(cell.name)
            count = sum(cell.shapes(layer).size() for layer in kit.layer_indexes())
            if found is not None and count:
                ratios.add(sum(found.shapes(layer).size() for layer in engine.layer_indexes()) / count)
    return ratios


# Checks on written views
def check_supply_pins(path):
    pins = lef_pins(path)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins or pins[net]["use"] != use:
            raise HandoffError(f"{path} has no {use} pin {net}")
        missing = [layer for layer in SUPPLY_LAYERS if layer not in pins[net]["layers"]]
        if missing:
            raise HandoffError(f"{path}: pin {net} has no shape on {', '.join(missing)}")
    return pins


def partition_instances(netlist):
    found = []
    for level, instance in re.findall(r"^\s*(" + "|".join(PARTITIONS) + r")\s+(\S+)\s*\(", netlist.read_text(), re.M):
        found.append((instance, level))
    if not found:
        raise HandoffError(f"{netlist} instantiates no partition")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--layout-run", required=True, help="command line of the layout tool")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layouts", default="unnamed layouts", help="run names of the layouts")
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints")
    parser.add_argument("--python", default=sys.executable)
    sources.add_arguments(parser)
    args = parser.parse_args()
    folders = sources.Sources.from_arguments(parser, args, LEVELS)
    constraints = args.constraints.resolve()
    build = args.build.resolve()
    out = args.out.resolve()
    work = out / "work"
    logs = out / "logs"
    layout_run = shlex.split(args.layout_run)
    manifest = Manifest(out)
    commit = git_describe()

    check_layouts(folders)
    kit_gds = sorted((PLATFORM / "gds").glob("asap7sc7p5t_28_*_220121a.gds"))
    ratios = check_engine_gds(folders, kit_gds)
    for folder in ("gds", "lef", "lib", "netlist", "spef", "constraints", "tables", "logs"):
        shutil.rmtree(out / folder, ignore_errors=True)
        (out / folder).mkdir(parents=True)

    # Layouts
    for level in LEVELS:
        copy(folders.layout[level] / "final.gds", out / "gds" / f"{level}.gds", manifest)
    manifest.note("the engine's GDS holds the partitions' layouts, and the SRAM cells (fakeram_*, fakeregfile_*) "
                  "are empty, since the kit has no layout of them")
    if ratios != {1.0}:
        manifest.note(f"the engine's GDS carries the shapes of a kit cell once for each GDS that holds it (the kit's "
                      f"and each partition's), up to {max(ratios):g} times, lying on each other")

    # Abstracts and netlists, from each level's final database
    for level in LEVELS:
        environment = {"FLOW_LEVEL": level, "FLOW_BUILD": work / level, "FLOW_THREADS": args.threads,
                       "HANDOFF_LAYOUT": folders.layout[level], "HANDOFF_OUT": work / level}
        if level == TOP:
            environment["HANDOFF_SUPPLY_LAYERS"] = " ".join(SUPPLY_LAYERS)
        command, _ = run(layout_run + ["flow/lib/stage_handoff_abstract.tcl"], logs / f"abstract_{level}.log",
                         environment)
        for name, folder in ((f"{level}.lef", "lef"), (f"{level}.v", "netlist"), (f"{level}.pg.v", "netlist")):
            shutil.copyfile(work / level / name, out / folder / name)
            manifest.add(out / folder / name, command)
    check_supply_pins(out / "lef" / f"{TOP}.lef")
    print(f"engine LEF: VDD and VSS pins on {' and '.join(SUPPLY_LAYERS)}")
    pins = out / "tables" / "pins.rst"
    lines = textwrap.wrap(f"Generated by ``make handoff`` from the LEF of {args.layouts}, at commit {commit}.", 116)
    lines += ["", ".. list-table::", "   :header-rows: 1", ""]
    for row in [["Pins", "Direction", "x on the south edge (um)", "Layer"]] + pin_rows(out / "lef" / f"{TOP}.lef"):
        lines += [("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(row)]
    pins.write_text("\n".join(lines) + "\n")
    manifest.add(pins, f"pin_rows of scripts/handoff/views.py on {out / 'lef' / f'{TOP}.lef'}")

    engine = out / "netlist" / f"{TOP}_engine.v"
    parts = [out / "netlist" / f"{level}.v" for level in (TOP,) + PARTITIONS]
    engine.write_text("".join(part.read_text() for part in parts))
    modules = re.findall(r"^module\s+(\w+)", engine.read_text(), re.M)
    if sorted(modules) != sorted(LEVELS):
        raise HandoffError(f"{engine} defines modules {modules}, not one of each level")
    manifest.add(engine, "cat " + " ".join(str(part) for part in parts) + f" > {engine}")

    # Constraints and parasitics
    for level in LEVELS:
        for mode in MODES:
            copy(constraints / f"{level}.{mode}.sdc", out / "constraints" / f"{level}.{mode}.sdc", manifest)
        for tag in CORNERS.values():
            copy(folders.signoff[level] / "parasitics" / f"{tag}.spef", out / "spef" / f"{level}_{tag}.spef",
                 manifest)

    # Timing views, one session a corner, from the functional constraints without their port drivers
    instances = partition_instances(out / "netlist" / f"{TOP}.v")
    for level in LEVELS:
        source = constraints / f"{level}.func.sdc"
        driverless = work / f"{level}.func.no_drivers.sdc"
        lines = source.read_text().splitlines(keepends=True)
        kept = [line for line in lines if "set_driving_cell" not in line]
        if len(kept) == len(lines):
            raise HandoffError(f"{source} sets no driving cell: the filter has nothing to take out")
        driverless.write_text("".join(kept))
        netlists = [out / "netlist" / f"{level}.v"]
        if level == TOP:
            netlists += [out / "netlist" / f"{block}.v" for block in PARTITIONS]
        for corner, tag in CORNERS.items():
            spefs = ["-", out / "spef" / f"{level}_{tag}.spef"]
            if level == TOP:
                for instance, block in instances:
                    spefs += [instance, out / "spef" / f"{block}_{tag}.spef"]
            target = out / "lib" / f"{level}_{corner}.lib"
            environment = {"FLOW_LEVEL": level, "FLOW_BUILD": work / level, "FLOW_THREADS": args.threads,
                           "FLOW_SDC": driverless, "HANDOFF_CORNER": corner, "HANDOFF_OUT": target,
                           "HANDOFF_NETLISTS": " ".join(str(path) for path in netlists),
                           "HANDOFF_SPEFS": " ".join(str(item) for item in spefs)}
            command, _ = run(layout_run + ["flow/lib/stage_handoff_timing.tcl"], logs / f"timing_{level}_{corner}.log",
                             environment)
            manifest.add(target, f"grep -v set_driving_cell {source} > {driverless}; {command}")
        pins = check_views_agree(out / "lef" / f"{level}.lef", out / "lib" / f"{level}_slow.lib")
        print(f"{level}: LEF and Liberty agree on {pins} signal pins")
    manifest.note("Liberty views time the functional mode, flat through the partitions, on sign-off's extraction")

    # Clock tables, whose verdicts do not stop the hand-off
    tables = {"clock_table": ["clock_table", "clock_views"], "clock_budget": ["clock_budget", "port_paths"]}
    for script, names in tables.items():
        log = logs / f"{script}.log"
        command, status = run([args.python, HERE / f"{script}.py", "--build", build, "--out", out / "tables",
                               "--work", work / "clock", "--layouts", args.layouts, "--constraints", constraints]
                              + folders.arguments(), log, check=False)
        verdict = [line for line in log.read_text().splitlines() if line.startswith("CHECK ")]
        manifest.note(verdict[-1] if verdict else f"{script} gave no verdict (exit {status})")
        for name in names:
            for suffix in (".rst", ".csv"):
                if (out / "tables" / (name + suffix)).is_file():
                    manifest.add(out / "tables" / (name + suffix), command)

    manifest.write(commit, args.layouts, folders)
    print(f"hand-off in {out}: {len(manifest.entries)} files, commit {commit}")
    for level in LEVELS:
        print(f"  from {folders.describe(level)}")
    for note in manifest.notes:
        print(f"  {note}")


if __name__ == "__main__":
    try:
        main()
    except ViewError as error:
        sys.exit(f"handoff: {error}")
