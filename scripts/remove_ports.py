#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires."""

import argparse
import re
import sys
from pathlib import Path


def remove_ports(text, top, ports):
    header = re.search(rf"^(\s*module\s+{re.escape(top)}\s*\()(.*?)(\)\s*;)", text, re.M | re.S)
    if not header:
        raise SystemExit(f"no module {top}")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]

    # The nets keep their names, so the assigns and pins on them still hold.
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?{re.escape(port)}\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            raise SystemExit(f"{top}: {port} is not declared as an output")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("--top", default="oahu_mlse")
    arguments = parser.parse_args()
    sys.stdout.write(remove_ports(Path(arguments.netlist).read_text(), arguments.top, arguments.ports))


if __name__ == "__main__":
    main()
