"""LEF and DEF reading and the one-line results of the project's checks."""

# The checks read DEF and LEF in plain Python, or time netlists in OpenSTA, and never run the layout tool.

import os
import re
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
MACRO_LEFS = {
    "fft_lane": [PLATFORM / "lef" / "fakeregfile_64x64.lef"],
    "paganin_filter": [PLATFORM / "lef" / "fakeram_256x64.lef"],
    "uakari_pre": [PLATFORM / "lef" / "fakeram_256x128.lef"],
}
PARTITIONS = ("fft_lane", "paganin_filter")


class CheckError(Exception):
    """An input that cannot be read or a figure that cannot be made: the check fails."""


# Results
def result(name, passed, figure, details=()):
    for line in details:
        print(f"  {line}")
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


def run(name, main):
    """Runs a check's main; a crash or unreadable input is a failure with its reason."""
    try:
        status = main()
    except CheckError as error:
        status = result(name, False, f"cannot run: {error}")
    except Exception as error:
        traceback.print_exc()
        status = result(name, False, f"cannot run: {type(error).__name__}: {error}")
    sys.exit(status)


def default_lefs(level, build):
    lefs = list(KIT_LEFS) + MACRO_LEFS.get(level, [])
    if level == "uakari_pre":
        for block in PARTITIONS:
            lefs += MACRO_LEFS[block]
            lefs.append(Path(build) / block / f"{block}.lef")
    return lefs


def latest(paths):
    """First of the paths that exists, in order of preference."""
    for path in paths:
        if Path(path).is_file():
            return Path(path)
    raise CheckError("none of " + ", ".join(str(path) for path in paths) + " exists")


# LEF
def read_lefs(paths):
    """Size and class of every macro, and size of every site, in the files given."""
    masters = {}
    sites = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"no LEF {path}")
        block, name, fields = None, None, {}
        for line in path.read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                block, name = "PROPERTYDEFINITIONS", None
            elif block == "PROPERTYDEFINITIONS":
                if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    block = None
            elif block is None and words[0] in ("MACRO", "SITE") and len(words) > 1:
                block, name, fields = words[0], words[1], {}
            elif block is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                if "SIZE" not in fields or (block == "MACRO" and "CLASS" not in fields):
                    raise CheckError(f"{path}: {name} has no SIZE or CLASS")
                width, height = fields["SIZE"]
                if block == "SITE":
                    sites[name] = (width, height)
                else:
                    masters[name] = {"width": width, "height": height, "class": fields["CLASS"], "lef": str(path)}
                block = None
            elif block is not None and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                fields.setdefault("SIZE", (float(words[1]), float(words[3])))
            elif block is not None and words[0] == "CLASS":
                fields.setdefault("CLASS", " ".join(word for word in words[1:] if word != ";"))
        if block is not None:
            raise CheckError(f"{path}: {block} {name} has no END")
    return masters, sites


def cell_kind(master_name, masters):
    """One of block, fill, tap or standard, from the master's LEF class."""
    if master_name not in masters:
        raise CheckError(f"no LEF view of master {master_name}")
    kind = masters[master_name]["class"]
    if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
        return "block"
    if kind == "CORE SPACER" or kind.startswith("ENDCAP"):
        return "fill"
    if kind == "CORE WELLTAP":
        return "tap"
    if kind.startswith("CORE"):
        return "standard"
    raise CheckError(f"master {master_name} has LEF class {kind}, which no rule covers")


def cell_area(master_name, masters):
    master = masters[master_name]
    return master["width"] * master["height"]


# DEF
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no DEF {path}")
    text = path.read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    design_name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not design_name:
        raise CheckError(f"{path}: no UNITS or DESIGN line")
    scale = float(units.group(1))

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        rows.append({
            "site": site,
            "x": int(x) / scale,
            "y": int(y) / scale,
            "count_x": int(count_x),
            "count_y": int(count_y),
            "step_x": int(step_x or 0) / scale,
            "step_y": int(step_y or 0) / scale,
        })
    declared_rows = len(re.findall(r"^ROW\s", text, re.M))
    if declared_rows != len(rows):
        raise CheckError(f"{path}: parsed {len(rows)} of {declared_rows} ROW lines")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component entry {' '.join(words)[:80]}")
        placed = PLACEMENT.search(entry)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: read {len(components)} components of {section.group(1)}")
    return {"path": str(path), "design": design_name.group(1), "scale": scale, "rows": rows,
            "components": components}


def read_net_pins(path, components):
    """Nets of the DEF's NETS section that reach the components given, each with its (component, pin) list."""
    text = Path(path).read_text()
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no NETS section")
    wanted = set(components)
    nets = {}
    count = 0
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(2), re.S | re.M):
        count += 1
        head = entry.group(2).split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if any(component in wanted for component, _ in pins):
            nets[entry.group(1)] = pins
    if count != int(section.group(1)):
        raise CheckError(f"{path}: read {count} nets of {section.group(1)}")
    return nets


def core_box(design, sites):
    """Bounding box of the rows, which is how the layout database defines its core."""
    if not design["rows"]:
        raise CheckError(f"{design['path']}: no rows, so no core area")
    x_low, y_low, x_high, y_high = [], [], [], []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise CheckError(f"no LEF SITE {row['site']}")
        width, height = sites[row["site"]]
        x_low.append(row["x"])
        y_low.append(row["y"])
        x_high.append(row["x"] + (row["count_x"] - 1) * row["step_x"] + width)
        y_high.append(row["y"] + (row["count_y"] - 1) * row["step_y"] + height)
    return min(x_low), min(y_low), max(x_high), max(y_high)


def placed_box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height
