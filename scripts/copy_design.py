#!/usr/bin/env python3
"""Design description of a patched copy of the sources, with every path into the copied folders moved into the copy."""

import argparse
import json
import os
import sys


def relocate(value, copy, folders, missing):
    if isinstance(value, dict):
        return {key: relocate(item, copy, folders, missing) for key, item in value.items()}
    if isinstance(value, list):
        return [relocate(item, copy, folders, missing) for item in value]
    if isinstance(value, str) and value.split("/")[0] in folders:
        moved = os.path.normpath(os.path.join(copy, value))
        if not os.path.exists(moved):
            missing.append(moved)
        return moved
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("description", help="the copy's own description, such as COPY/designs/LEVEL.json")
    parser.add_argument("--copy", required=True, help="the copy's folder, relative to the project's root")
    parser.add_argument("--folders", nargs="+", required=True, help="the folders that were copied, such as rtl tb")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.description) as handle:
        description = json.load(handle)

    # Paths stay relative to the project's root, where sign-off and the simulations run.
    missing = []
    description = relocate(description, arguments.copy, set(arguments.folders), missing)
    if missing:
        print("not in the copy: " + " ".join(missing))
        return 1

    with open(arguments.out, "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
