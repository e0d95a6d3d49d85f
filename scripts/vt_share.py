#!/usr/bin/env python3
"""Share of SLVT cells in a placed or final layout (DEF) or netlist."""

import argparse
import collections
import re
import sys
from pathlib import Path

LIMIT = 0.28
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
# Taps, fill and decap carry no logic and stay out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def masters_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("no COMPONENTS section in the DEF")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_of_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(", text, re.M)


def count(masters):
    counts = collections.Counter()
    for master in masters:
        match = CELL_NAME.match(master)
        if match and not PHYSICAL.match(match.group(1)):
            counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share (default %(default)s)")
    arguments = parser.parse_args()

    path = Path(arguments.layout)
    text = path.read_text()
    masters = masters_of_def(text) if path.suffix == ".def" else masters_of_verilog(text)
    counts = count(masters)
    total = sum(counts.values())
    if total == 0:
        print(f"vt share: no standard cells in {path}")
        sys.exit(1)

    print(f"{'Vt':<5} {'cells':>7} {'share':>7}")
    for suffix in ("L", "R", "SL"):
        print(f"{VT_NAMES[suffix]:<5} {counts[suffix]:>7} {counts[suffix] / total:>7.1%}")
    print(f"{'all':<5} {total:>7}")

    share = counts["SL"] / total
    if share > arguments.limit:
        print(f"vt share: FAIL, SLVT is {share:.1%} of {total} cells, above {arguments.limit:.0%}")
        sys.exit(1)
    print(f"vt share: pass, SLVT is {share:.1%} of {total} cells (at most {arguments.limit:.0%})")


if __name__ == "__main__":
    main()
