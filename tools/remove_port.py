#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of its top module turned into plain wires.

The equivalence proof leaves the scan outputs out of both designs: the reference loses them through gatesyn ref
--remove-port, and the netlist through this copy.
"""

import argparse
import re
import sys


def remove_ports(text, top, names):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"remove_port: no module {top}")
    ports = [port.strip() for port in match.group(2).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise SystemExit(f"remove_port: {top} has no port {' '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[: match.start(2)] + ", ".join(kept) + text[match.end(2) :]

    body_start = match.start() + len(match.group(1)) + len(", ".join(kept))
    end = text.find("endmodule", body_start)
    body = text[body_start:end]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{name};", body)
        if count != 1:
            raise SystemExit(f"remove_port: no single output declaration of {name}")
    return text[:body_start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(remove_ports(text, args.top, args.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
