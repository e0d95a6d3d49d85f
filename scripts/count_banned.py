#!/usr/bin/env python3
"""Count the cells of a placed netlist that the kit update bans, by type."""

import argparse
import collections
import re
import sys
from pathlib import Path

# Every fractional drive (xp25 to xp75, x1p5, x2p67 and the like) and the
# smallest scan flops. FILLERxp5 is a one-site spacer with no drive, and is
# read as outside the ban.
FRACTIONAL = re.compile(r"x\d*p\d+")
SMALLEST_SCAN = re.compile(r"^SDF[HL]x1_")
ALLOWED = re.compile(r"^FILLERxp5_")
CELL_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$")


def banned(master):
    match = CELL_NAME.match(master)
    if not match or ALLOWED.match(master):
        return False
    return bool(FRACTIONAL.search(match.group(1)) or SMALLEST_SCAN.match(master))


def masters_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_of_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="placed layout as DEF, or a Verilog netlist")
    parser.add_argument("--max", type=int, default=None, help="fail when more cells than this are banned")
    options = parser.parse_args()

    path = Path(options.netlist)
    text = path.read_text()
    masters = masters_of_def(text) if path.suffix == ".def" else masters_of_verilog(text)
    if not masters:
        print(f"{path}: no cells found", file=sys.stderr)
        return 2

    counts = collections.Counter(master for master in masters if banned(master))
    width = max([len(name) for name in counts] + [len("cell")])
    print(f"{'cell':<{width}}  count")
    for master, count in sorted(counts.items()):
        print(f"{master:<{width}}  {count:5d}")
    total = sum(counts.values())
    print(f"{'total':<{width}}  {total:5d}  of {len(masters)} cells")

    if options.max is not None and total > options.max:
        print(f"{total} banned cells, more than {options.max}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
