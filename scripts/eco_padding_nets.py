#!/usr/bin/env python3
"""List the nets with first-metal shapes inside a swapped scan flop's new outline."""

import argparse
import collections
import re
import sys

# The in-place twins of the kit update's swap
TWINS = {"SDFHx1": "SDFHx2", "SDFLx1": "SDFLx2"}
CELL_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$")
BIN = 2000


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))
    return sizes


def via_first_metal(lef_paths):
    """First-metal rectangle of each via whose bottom layer is M1."""
    vias = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            match = re.search(r"LAYER M1 ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)
            if match:
                vias[name] = tuple(round(float(value) * 1000) for value in match.groups())
    return vias


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="frozen routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--out", required=True, help="file for the net names, one a line")
    options = parser.parse_args()

    sizes = macro_sizes(options.lef)
    vias = via_first_metal(options.lef[:1])
    text = open(options.def_file).read()

    # New outlines of the flops that are swapped, binned by row and column
    boxes = collections.defaultdict(list)
    flops = 0
    for name, master, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "COMPONENTS"), re.M):
        match = CELL_NAME.match(master)
        if not match or match.group(1) not in TWINS:
            continue
        twin = f"{TWINS[match.group(1)]}_ASAP7_75t_{match.group(2)}"
        width, height = sizes[twin]
        x, y = int(x), int(y)
        box = (x, y, x + width, y + height, name)
        for column in range(x // BIN, (x + width) // BIN + 1):
            boxes[(y, column)].append(box)
        flops += 1
    if flops == 0:
        print("no flops to swap in the DEF", file=sys.stderr)
        return 2
    rows = sorted({key[0] for key in boxes})

    def hits(rect):
        x1, y1, x2, y2 = rect
        found = []
        for row in rows:
            if row >= y2 or row + 270 <= y1:
                continue
            for column in range(x1 // BIN, x2 // BIN + 1):
                for bx1, by1, bx2, by2, name in boxes.get((row, column), ()):
                    if x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2:
                        found.append(name)
        return found

    # Shapes on M1: wire segments, patches and the first metal of vias
    listed = set()
    shapes = 0
    for block in re.split(r"\n\s*-\s+", section(text, "NETS"))[1:]:
        header, _, routing = block.partition("+ ROUTED")
        net = header.split(None, 1)[0]
        own = set(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", header))
        for statement in re.split(r"\bNEW\b|\+ ROUTED", routing):
            tokens = statement.replace(";", " ").split()
            if len(tokens) < 5 or tokens[0] != "M1":
                continue
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
            x, y = int(points[0][0]), int(points[0][1])
            rects = []
            if "RECT" in tokens:
                dx1, dy1, dx2, dy2 = map(int, re.search(r"RECT\s*\(\s*(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement).groups())
                rects.append((x + dx1, y + dy1, x + dx2, y + dy2))
            elif len(points) > 1:
                x2 = x if points[1][0] == "*" else int(points[1][0])
                y2 = y if points[1][1] == "*" else int(points[1][1])
                rects.append((min(x, x2) - 9, min(y, y2) - 9, max(x, x2) + 9, max(y, y2) + 9))
            via = tokens[-1]
            if via in vias:
                vx1, vy1, vx2, vy2 = vias[via]
                rects.append((x + vx1, y + vy1, x + vx2, y + vy2))
            elif len(points) == 1 and "RECT" not in tokens:
                raise ValueError(f"net {net}: via {via} has no first-metal shape in the technology LEF")
            for rect in rects:
                shapes += 1
                if any(name not in own for name in hits(rect)):
                    listed.add(net)

    with open(options.out, "w") as file:
        for net in sorted(listed):
            print(net, file=file)
    print(f"{flops} flops to swap, {shapes} first-metal shapes read, "
          f"{len(listed)} nets of other cells inside a new outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
