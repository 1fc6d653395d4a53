"""OpenSTA sessions behind the clock tables: the flat engine, and each partition alone, as sign-off extracted them."""

# The flat design is built as the project's flat checks build it, and their session helpers are used here. A session
# is run again only when one of its inputs or scripts has changed since its records were written.

import csv
import hashlib
import json
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "checks"))

from flat_sta import MACROS, STORE_MACRO, TOP, libraries, number, run_session  # noqa: E402
from layout_files import PARTITIONS, ROOT, CheckError, result, run  # noqa: E402

CORNERS = {"slow": "SS", "fast": "FF"}
CLOCK = "clk"
VIEW_CLOCKS = ["clk", "pclk"]
NON_FUNCTIONAL_PORTS = ["clk", "scan_en", "test_mode", "scan_in", "scan_out"]
SCRIPTS = ("flat_clock.tcl", "block_clock.tcl", "view_clock.tcl", "port_paths.tcl", "../checks/flat_design.tcl")


class Layouts:
    """Sign-off's netlist and extraction of each level, which must be of the level's final layout."""

    def __init__(self, folders):
        self.netlists = {}
        self.spefs = {}
        for level in PARTITIONS + (TOP,):
            final = folders.layout[level] / "final.def"
            signoff = folders.signoff[level]
            for path in (final, signoff / "layout" / "final.def", signoff / "layout" / "final.v"):
                if not path.is_file():
                    raise CheckError(f"no file {path}")
            if not same_file(final, signoff / "layout" / "final.def"):
                raise CheckError(f"sign-off's extraction in {signoff} is of another layout than {final}")
            self.netlists[level] = signoff / "layout" / "final.v"
            for corner, tag in CORNERS.items():
                spef = signoff / "parasitics" / f"{tag}.spef"
                if not spef.is_file():
                    raise CheckError(f"no file {spef}")
                self.spefs[(level, corner)] = spef

    def inputs(self, levels, corner):
        return [self.netlists[level] for level in levels] + [self.spefs[(level, corner)] for level in levels]


def same_file(first, second):
    if first.stat().st_size != second.stat().st_size:
        return False
    return digest(first) == digest(second)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def signature(inputs):
    """Size and time of every input and the scripts' digests, by absolute path.

    Paths are resolved because make passes the constraints relative and make handoff absolute, and the two would
    otherwise miss each other's records."""
    files = {str(Path(path).resolve()): [path.stat().st_size, path.stat().st_mtime_ns] for path in inputs}
    files.update({script: digest(HERE / script) for script in SCRIPTS})
    return files


def cached_session(script, settings, folder, name, inputs):
    """Records of a session, from the last run when its inputs are unchanged."""
    folder.mkdir(parents=True, exist_ok=True)
    stamp = folder / f"{name}.inputs"
    records = folder / f"{name}.records"
    expected = signature(inputs)
    if stamp.is_file() and records.is_file() and json.loads(stamp.read_text()) == expected:
        lines = [line.split("\t") for line in records.read_text().splitlines()]
        if lines and lines[-1] == ["end"]:
            print(f"{name}: inputs unchanged, records of the last run read again")
            return lines[:-1]
    stamp.unlink(missing_ok=True)
    lines = run_session(str(HERE / script), settings, folder, name, known_only=False)
    stamp.write_text(json.dumps(expected, indent=1))
    return lines


def flat_session(layouts, corner, folder, constraints):
    levels = PARTITIONS + (TOP,)
    sdc = constraints / f"{TOP}.func.sdc"
    settings = {
        "libraries": [path.resolve() for path in libraries(corner)],
        "netlists": [layouts.netlists[level].resolve() for level in levels],
        "top": TOP,
        "partitions": list(PARTITIONS),
        "spefs": {level: layouts.spefs[(level, corner)].resolve() for level in levels},
        "sdc": sdc.resolve(),
        "corner": corner,
        "clock": CLOCK,
        "macros": list(MACROS),
        "store_master": STORE_MACRO,
        "partition_clock_pin": "clk",
        "non_functional_ports": NON_FUNCTIONAL_PORTS,
    }
    records = cached_session("flat_clock.tcl", settings, folder, f"flat_{corner}",
                             layouts.inputs(levels, corner) + [sdc])
    return FlatRecords(records, f"flat {corner}")


def without_drivers(source, target):
    """A copy of constraints without their port drivers, as the Liberty views are written from."""
    lines = source.read_text().splitlines(keepends=True)
    kept = [line for line in lines if "set_driving_cell" not in line]
    if len(kept) == len(lines):
        raise CheckError(f"{source} sets no driving cell: the copy without drivers would time the same edge")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(kept))
    return target


def view_session(layouts, corner, folder, constraints):
    """The flat engine as the Liberty writer times its clock-tree delays: no port drivers and no derates."""
    levels = PARTITIONS + (TOP,)
    sdc = without_drivers(constraints / f"{TOP}.func.sdc", folder / f"{TOP}.func.no_drivers.sdc")
    settings = {
        "libraries": [path.resolve() for path in libraries(corner)],
        "netlists": [layouts.netlists[level].resolve() for level in levels],
        "top": TOP,
        "partitions": list(PARTITIONS),
        "spefs": {level: layouts.spefs[(level, corner)].resolve() for level in levels},
        "sdc": sdc.resolve(),
        "clocks": VIEW_CLOCKS,
    }
    records = cached_session("view_clock.tcl", settings, folder, f"view_{corner}",
                             layouts.inputs(levels, corner) + [constraints / f"{TOP}.func.sdc"])
    return ViewRecords(records, f"view {corner}")


def block_session(layouts, level, corner, folder, constraints):
    sdc = constraints / f"{level}.func.sdc"
    settings = {
        "libraries": [path.resolve() for path in libraries(corner)],
        "netlist": layouts.netlists[level].resolve(),
        "level": level,
        "spef": layouts.spefs[(level, corner)].resolve(),
        "sdc": sdc.resolve(),
        "clock": CLOCK,
        "macros": list(MACROS),
        "non_functional_ports": NON_FUNCTIONAL_PORTS,
    }
    records = cached_session("block_clock.tcl", settings, folder, f"block_{level}_{corner}",
                             layouts.inputs([level], corner) + [sdc])
    return BlockRecords(records, f"{level} alone {corner}")


class PortPath:
    """Worst path through one bus (flat) or from or to one port bit (a partition alone)."""

    def __init__(self, fields, what):
        self.owner, self.bus, self.port, self.direction, self.check = fields[1:6]
        self.found = fields[6] != "none"
        if self.found:
            self.slack = number(fields[6], f"{what} slack")
            self.start, self.end, self.pin = fields[7:10]
            self.arrival = number(fields[10], f"{what} arrival at {self.pin}")
            self.cell = number(fields[11], f"{what} delay of the cell at {self.pin}")
            if self.pin == "none":
                raise CheckError(f"{what}: no leaf pin inside the partition on the path")


class Records:
    def __init__(self, records, what):
        self.what = what
        self.sinks = {}
        self.partition_ports = {}
        self.port_registers = {}
        self.port_paths = []
        self.engine = None
        for fields in records:
            kind = fields[0]
            if kind == "error":
                raise CheckError(f"{what}: {fields[1]}")
            if kind == "unannotated":
                raise CheckError(f"{what}: net without parasitics at {fields[1]}")
            if kind == "sink":
                self.sinks[fields[1]] = (fields[2], number(fields[3], f"{what} arrival at {fields[1]}"))
            elif kind == "port":
                self.engine = number(fields[2], f"{what} arrival at {fields[1]}")
            elif kind == "partition_port":
                self.partition_ports[fields[1]] = number(fields[2], f"{what} arrival at {fields[1]}/clk")
            elif kind == "port_register":
                self.port_registers.setdefault(fields[1], []).append(fields[2])
            elif kind == "port_path":
                self.port_paths.append(PortPath(fields, f"{what} {' '.join(fields[1:6])}"))
            self.read(kind, fields)
        if self.engine is None or not self.sinks:
            raise CheckError(f"{what}: no clock port arrival or no sinks")
        for owner, pins in self.port_registers.items():
            for pin in pins:
                if pin not in self.sinks:
                    raise CheckError(f"{what}: port register {pin} is no sink of the clock")

    def read(self, kind, fields):
        pass

    def arrival(self, pin):
        """Nominal arrival from the clock port of the design."""
        return self.sinks[pin][1] - self.engine

    def port_register_arrivals(self, owner):
        """Nominal arrivals at the owner's port registers, from its own clock port."""
        port = self.partition_ports[owner]
        return [self.sinks[pin][1] - port for pin in self.port_registers.get(owner, [])]


class FlatRecords(Records):
    def __init__(self, records, what):
        self.instances = {}
        self.derated = {}
        self.store_drivers = {}
        super().__init__(records, what)
        if not self.instances:
            raise CheckError(f"{what}: no partition instance")

    def read(self, kind, fields):
        if kind == "instance":
            self.instances[fields[1]] = fields[2]
        elif kind == "derated":
            self.derated[fields[1]] = (number(fields[2], f"{self.what} late arrival at {fields[1]}"),
                                       number(fields[3], f"{self.what} early arrival at {fields[1]}"))
        elif kind == "store_driver":
            self.store_drivers.setdefault(fields[1], []).append(fields[2])

    def owner(self, pin):
        first = pin.split("/", 1)[0]
        return first if "/" in pin and first in self.instances else "top"


class ViewRecords:
    """Early and late nominal arrivals at every register clock pin of each clock, at a sharp edge on its port."""

    def __init__(self, records, what):
        self.sinks = {clock: {} for clock in VIEW_CLOCKS}
        for fields in records:
            if fields[0] == "error":
                raise CheckError(f"{what}: {fields[1]}")
            if fields[0] == "unannotated":
                raise CheckError(f"{what}: net without parasitics at {fields[1]}")
            if fields[0] == "view_sink":
                clock, pin = fields[1], fields[2]
                self.sinks[clock][pin] = (number(fields[3], f"{what} early arrival at {pin}"),
                                          number(fields[4], f"{what} late arrival at {pin}"))
        for clock, sinks in self.sinks.items():
            if not sinks:
                raise CheckError(f"{what}: no sinks of {clock}")

    def least(self, clock):
        """Earliest early arrival and its pin."""
        pin = min(self.sinks[clock], key=lambda name: (self.sinks[clock][name][0], name))
        return self.sinks[clock][pin][0], pin

    def largest(self, clock):
        """Latest late arrival and its pin."""
        pin = max(self.sinks[clock], key=lambda name: (self.sinks[clock][name][1], name))
        return self.sinks[clock][pin][1], pin


class BlockRecords(Records):
    def __init__(self, records, what):
        self.reference = None
        super().__init__(records, what)
        if self.reference is None:
            raise CheckError(f"{what}: no reference register for the port delays")

    def read(self, kind, fields):
        if kind == "reference":
            self.reference = fields[1]
            self.reference_arrivals = (number(fields[2], f"{self.what} late arrival at {fields[1]}"),
                                       number(fields[3], f"{self.what} early arrival at {fields[1]}"))


def describe():
    completed = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True, text=True)
    if completed.returncode != 0:
        raise CheckError(f"git describe failed: {completed.stderr.strip()}")
    return completed.stdout.strip()


def list_table(header, rows, widths=None):
    """reStructuredText list-table lines."""
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines + [""]


def write_csv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def spread(values):
    return min(values), sum(values) / len(values), max(values)
