#!/usr/bin/env python3
"""Spare groups of a DEF by cell type and by region along the core."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from r2_def import DefError, Layout  # noqa: E402

SPARE = re.compile(r"^(u_spare[^.]*)\.")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGIONS = 8


def short(cell):
    return cell.split("_ASAP7_75t_")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or final DEF")
    parser.add_argument("--regions", type=int, default=REGIONS)
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.layout, nets=False)
    except DefError as error:
        print(f"spares: FAIL, {error}")
        sys.exit(1)

    groups = collections.defaultdict(list)
    others = collections.Counter()
    for name, (cell, position) in layout.components.items():
        match = SPARE.match(name)
        if match:
            if position is None:
                print(f"spares: FAIL, {name} is not placed")
                sys.exit(1)
            groups[match.group(1)].append((name[match.end():], cell, position))
        elif cell == "fakeram_256x128":
            others["macros"] += 1
        elif PHYSICAL.match(cell):
            others["physical"] += 1
        else:
            others["logic"] += 1
    if not groups:
        print(f"spares: FAIL, no instance under u_spare in {arguments.layout}")
        sys.exit(1)

    # Types
    types = collections.Counter(short(cell) for members in groups.values() for _, cell, _ in members)
    spare_cells = sum(types.values())
    print(f"{'type':<10} {'cells':>6}")
    for cell, count in sorted(types.items()):
        print(f"{cell:<10} {count:>6}")
    print(f"{'spare':<10} {spare_cells:>6} in {len(groups)} groups")
    for kind, count in others.items():
        print(f"{kind:<10} {count:>6}")

    # Regions, by the mean x of each group's cells
    low, high = layout.core_x
    width = (high - low) / arguments.regions
    regions = collections.defaultdict(list)
    for group, members in groups.items():
        x = sum(position[0] for _, _, position in members) / len(members)
        regions[min(arguments.regions - 1, max(0, int((x - low) // width)))].append(group)
    print(f"\n{'region':>6} {'x from um':>10} {'to um':>8} {'groups':>6} {'cells':>6}")
    empty = []
    for region in range(arguments.regions):
        members = regions[region]
        cells = sum(len(groups[group]) for group in members)
        start = (low + region * width) / layout.units
        print(f"{region:>6} {start:>10.2f} {start + width / layout.units:>8.2f} {len(members):>6} {cells:>6}")
        if not members:
            empty.append(region)

    # Groups must be alike
    kinds = collections.Counter(tuple(sorted((leaf, short(cell)) for leaf, cell, _ in members))
                                for members in groups.values())
    usual = kinds.most_common(1)[0][0]
    unlike = sorted(group for group, members in groups.items()
                    if tuple(sorted((leaf, short(cell)) for leaf, cell, _ in members)) != usual)

    failed = False
    if empty:
        print(f"spares: FAIL, no spare group in region {', '.join(map(str, empty))}")
        failed = True
    if unlike:
        print(f"spares: FAIL, {len(unlike)} groups differ from the other {len(groups) - len(unlike)} "
              f"({', '.join(unlike[:4])})")
        failed = True
    if failed:
        sys.exit(1)
    print(f"spares: pass, {len(groups)} groups of {len(usual)} cells ({spare_cells} spare cells apart from "
          f"{others['logic']} logic cells), every one of {arguments.regions} regions holds at least one")


if __name__ == "__main__":
    main()
