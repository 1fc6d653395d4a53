"""OpenSTA sessions on the flat design of every level."""

# A session writes tab-separated records, which the check reads. A session that stops early, or a record of a kind
# that no check knows, fails the check.

import os
import subprocess
from pathlib import Path

from layout_files import PARTITIONS, PLATFORM, ROOT, CheckError

CHECKS = Path(__file__).resolve().parent
CORNER_TAGS = {"slow": "SS", "fast": "FF", "typical": "TT"}
FLAVOURS = ("RVT", "LVT", "SLVT")
# Only the kit's release of each group is read, as the layout flow does
CELL_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120"))
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")
STORE_MACRO = "fakeram_256x128"
TOP = "uakari_pre"
RECORDS = {"spef", "instance", "annotation", "unannotated", "error", "port", "sink", "partition_port",
           "port_register", "pair_channel", "setup", "hold", "leaf_net", "hold_group", "slew", "latch"}


def libraries(corner):
    """The kit's cells at the corner, and the macros' views, which are typical only."""
    if corner not in CORNER_TAGS:
        raise CheckError(f"unknown corner {corner}")
    folder = PLATFORM / "lib" / "NLDM"
    files = []
    for flavour in FLAVOURS:
        for group, date in CELL_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_{CORNER_TAGS[corner]}_nldm_{date}.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one library for {group} {flavour} {corner} in {folder}, found {len(found)}")
            files.append(found[0])
    for macro in MACROS:
        view = folder / f"{macro}.lib"
        if not view.is_file():
            raise CheckError(f"no Liberty view {view}")
        files.append(view)
    return files


def pairs(values, option):
    """LEVEL=FILE arguments as a dict."""
    found = {}
    for value in values or []:
        level, separator, path = value.partition("=")
        if not separator or not path:
            raise CheckError(f"{option} wants LEVEL=FILE, not {value}")
        found[level] = Path(path)
    return found


def add_design_arguments(parser):
    parser.add_argument("--netlist", action="append", metavar="LEVEL=FILE", required=True,
                        help="netlist of the top and of each partition")
    parser.add_argument("--spef", action="append", metavar="LEVEL=FILE",
                        help="parasitics of a level; a partition's are read under each of its instances")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--out", type=Path, required=True, help="folder for the sessions' scripts, logs and records")


def design_inputs(args):
    netlists = pairs(args.netlist, "--netlist")
    spefs = pairs(args.spef, "--spef")
    if args.top not in netlists:
        raise CheckError(f"no netlist for the top {args.top}")
    for level, path in list(netlists.items()) + list(spefs.items()):
        if not path.is_file():
            raise CheckError(f"no file {path} for {level}")
    missing = [level for level in netlists if level not in spefs]
    return netlists, spefs, missing


def tcl_word(value):
    if isinstance(value, dict):
        return "[dict create " + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "]"
    if isinstance(value, (list, tuple)):
        return "[list " + " ".join(tcl_word(item) for item in value) + "]"
    text = str(value)
    if any(character in text for character in "{}\\"):
        raise CheckError(f"cannot pass {text} to Tcl")
    return "{" + text + "}"


def run_session(script, settings, folder, name, timeout_s=3600, known_only=True):
    """Runs one OpenSTA session and returns its records; any failure to finish is an error."""
    folder.mkdir(parents=True, exist_ok=True)
    records = folder / f"{name}.records"
    log = folder / f"{name}.log"
    records.unlink(missing_ok=True)
    settings = dict(settings, records=records.resolve())
    session = folder / f"{name}.tcl"
    session.write_text(f"set check_settings {tcl_word(settings)}\nsource {tcl_word(CHECKS / script)}\n")
    command = [os.environ.get("STA", "sta"), "-no_splash", "-exit", str(session)]
    try:
        with open(log, "w") as output:
            completed = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout_s, cwd=ROOT)
    except FileNotFoundError:
        raise CheckError(f"no {command[0]} on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} did not finish in {timeout_s} s (log {log})")
    if not records.is_file():
        raise CheckError(f"{name} wrote no records (exit {completed.returncode}, log {log}): {log_tail(log)}")
    lines = [line.split("\t") for line in records.read_text().splitlines()]
    if completed.returncode != 0 or not lines or lines[-1] != ["end"]:
        raise CheckError(f"{name} stopped early (exit {completed.returncode}, log {log}): {log_tail(log)}")
    unknown = [line for line in lines[:-1] if line[0] not in RECORDS]
    if known_only and unknown:
        raise CheckError(f"{name}: unread record {' '.join(unknown[0])[:80]}")
    return lines[:-1]


def log_tail(log):
    lines = [line for line in Path(log).read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("Warning")]
    return " | ".join(lines[-3:])[-400:]


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{what} is {text!r}, not a number")
    if abs(value) > 1e20:
        raise CheckError(f"{what} is unbounded ({text}): no clock reaches it")
    return value


def parasitics_problems(records, missing_levels):
    """Reasons why the session's parasitics are incomplete, empty when every net is annotated."""
    problems = ["no parasitics for " + ", ".join(missing_levels)] if missing_levels else []
    for record in records:
        if record[0] == "unannotated":
            problems.append("nets without parasitics, such as " + record[1])
            break
    return problems


def session_errors(records):
    return [record[1] for record in records if record[0] == "error"]


def base_settings(args, corner, netlists, spefs, sdc):
    partitions = [level for level in PARTITIONS if level in netlists and level != args.top]
    return {
        "libraries": [path.resolve() for path in libraries(corner)],
        "netlists": [path.resolve() for level, path in netlists.items() if level != args.top]
        + [netlists[args.top].resolve()],
        "top": args.top,
        "partitions": partitions,
        "spefs": {level: path.resolve() for level, path in spefs.items()},
        "sdc": Path(sdc).resolve(),
        "corner": corner,
    }
