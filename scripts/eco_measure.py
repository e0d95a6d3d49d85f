#!/usr/bin/env python3
"""Placement kept, macros held and banned cells of an ECO layout against the layout it started from."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_banned import banned, masters_of_verilog  # noqa: E402

KEPT_PERCENT = 95
MACROS = 8
STANDARD_CELL = re.compile(r"_ASAP7_75t_(?:L|R|SL)$")
# Taps and endcaps (both TAPCELL masters in this kit), fill and decap are
# placed anew by every run, so they stay out of every count.
PHYSICAL = re.compile(r"^(?:TAPCELL|FILLER|DECAP)")
HEADER = re.compile(r"^COMPONENTS\s+(\d+)\s*;", re.M)
STATUS = re.compile(r"\b(?:PLACED|FIXED|COVER)\b")
ENTRY = re.compile(r"\s*-\s+([^\s;]+)\s+([^\s;]+)([^;]*);")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)\b")


class InputError(Exception):
    pass


# One entry of the COMPONENTS section becomes name: (master, (x, y, orientation)),
# with None for an unplaced instance. Every byte of the section must belong to
# an entry, so that a line the pattern does not know fails instead of vanishing.
def read_components(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    header = HEADER.search(text)
    if not header:
        raise InputError(f"{path}: no COMPONENTS section")
    end = text.find("END COMPONENTS", header.end())
    if end < 0:
        raise InputError(f"{path}: no END COMPONENTS")
    body = text[header.end():end]

    components = {}
    position = 0
    for entry in ENTRY.finditer(body):
        if entry.start() != position:
            break
        position = entry.end()
        name, master, options = entry.groups()
        if name in components:
            raise InputError(f"{path}: instance {name} appears twice")
        placement = PLACEMENT.search(options)
        if placement:
            components[name] = (master, (int(placement.group(1)), int(placement.group(2)), placement.group(3)))
        elif STATUS.search(options):
            raise InputError(f"{path}: cannot parse the placement of {name}")
        else:
            components[name] = (master, None)
    rest = body[position:].strip()
    if rest:
        raise InputError(f"{path}: cannot parse COMPONENTS at '{rest.splitlines()[0][:80]}'")

    declared = int(header.group(1))
    if not components:
        raise InputError(f"{path}: COMPONENTS section is empty")
    if declared != len(components):
        raise InputError(f"{path}: COMPONENTS {declared} ; declared, {len(components)} entries read")
    return components


def read_netlist(path):
    try:
        masters = masters_of_verilog(Path(path).read_text())
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    if not masters:
        raise InputError(f"{path}: no standard cells found")
    return masters


def is_logic(master):
    return bool(STANDARD_CELL.search(master)) and not PHYSICAL.match(master)


def percent(part, whole):
    # Rounded down, so that a share just under the limit never prints as 95.00%
    return f"{part * 10000 // whole / 100:.2f}%" if whole else "n/a"


def describe(place):
    return "unplaced" if place is None else f"({place[0]} {place[1]}) {place[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="final DEF of the layout that the ECO started from")
    parser.add_argument("eco", help="final DEF of the ECO layout")
    parser.add_argument("--start-name", default="frozen", help="name of the start layout in the output")
    parser.add_argument("--name", default="ECO", help="name of the ECO layout in the output")
    parser.add_argument("--netlist", help="Verilog netlist of the ECO layout, also searched for banned cells")
    parser.add_argument("--macros", type=int, default=MACROS, help="macros the frozen DEF holds (default %(default)s)")
    arguments = parser.parse_args()

    # Inputs
    errors = []
    layouts = {}
    for role in ("frozen", "eco"):
        try:
            layouts[role] = read_components(getattr(arguments, role))
        except InputError as error:
            errors.append(str(error))
    netlist = None
    if arguments.netlist:
        try:
            netlist = read_netlist(arguments.netlist)
        except InputError as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"input: FAIL, {error}")
        return 1
    frozen, eco = layouts["frozen"], layouts["eco"]

    # Logic instances kept in place
    frozen_logic = {name: value for name, value in frozen.items() if is_logic(value[0])}
    eco_logic = {name: value for name, value in eco.items() if is_logic(value[0])}
    if not frozen_logic:
        print(f"input: FAIL, {arguments.frozen}: no logic instances")
        return 1
    kept = resized = moved = 0
    for name, (master, place) in frozen_logic.items():
        if name not in eco_logic:
            continue
        eco_master, eco_place = eco_logic[name]
        if place is not None and eco_place == place:
            kept += 1
            resized += eco_master != master
        else:
            moved += 1
    removed = len(frozen_logic) - kept - moved
    added = len(eco_logic.keys() - frozen_logic.keys())

    # Macros
    frozen_macros = {name: value for name, value in frozen.items() if not STANDARD_CELL.search(value[0])}
    eco_macros = {name: value for name, value in eco.items() if not STANDARD_CELL.search(value[0])}
    macro_faults = []
    for name, (master, place) in sorted(frozen_macros.items()):
        if name not in eco_macros:
            macro_faults.append(f"{name} is missing")
        elif eco_macros[name][0] != master:
            macro_faults.append(f"{name} changed from {master} to {eco_macros[name][0]}")
        elif eco_macros[name][1] != place:
            macro_faults.append(f"{name} moved from {describe(place)} to {describe(eco_macros[name][1])}")
    for name in sorted(eco_macros.keys() - frozen_macros.keys()):
        macro_faults.append(f"{name} ({eco_macros[name][0]}) is new")
    held = sum(eco_macros.get(name) == value for name, value in frozen_macros.items())

    # Banned cells
    def_banned = collections.Counter(master for master, _ in eco.values() if banned(master))
    netlist_banned = collections.Counter(master for master in netlist or [] if banned(master))

    start_name, name = arguments.start_name, arguments.name
    rows = [
        (f"{start_name} logic instances", len(frozen_logic)),
        (f"{name} logic instances", len(eco_logic)),
        ("kept", kept),
        ("  of which resized", resized),
        ("moved", moved),
        ("removed", removed),
        ("added", added),
        (f"kept of {start_name}", percent(kept, len(frozen_logic))),
        (f"kept of {name}", percent(kept, len(eco_logic))),
        (f"macros at {start_name} place", f"{held} of {len(frozen_macros)}"),
    ]
    width = max(24, *(len(label) for label, _ in rows))
    print(f"{'measure':<{width}} {'value':>10}")
    for label, value in rows:
        print(f"{label:<{width}} {value:>10}")

    cells = sorted(def_banned.keys() | netlist_banned.keys())
    width = max([len(cell) for cell in cells] + [len("banned cell"), 22])
    columns = ["DEF", "netlist"] if netlist is not None else ["DEF"]
    print()
    print(f"{'banned cell':<{width}} " + " ".join(f"{column:>8}" for column in columns))
    for cell in cells + ["total"]:
        counts = [def_banned, netlist_banned][:len(columns)]
        values = [sum(count.values()) if cell == "total" else count[cell] for count in counts]
        print(f"{cell:<{width}} " + " ".join(f"{value:>8}" for value in values))
    print()

    # Verdicts
    # Kept is held against both counts, so that added buffers weigh as well
    # (moved + removed + 0.95 added within 5% of the frozen count).
    failures = []
    shortfalls = [f"{percent(kept, count)} of the {label} {count}"
                  for label, count in ((start_name, len(frozen_logic)), (name, len(eco_logic)))
                  if kept * 100 < KEPT_PERCENT * count]
    if shortfalls:
        failures.append(f"placement kept: FAIL, {kept} kept is " + " and ".join(shortfalls)
                        + f", under {KEPT_PERCENT}%")
    if len(frozen_macros) != arguments.macros:
        macro_faults.insert(0, f"the {start_name} DEF holds {len(frozen_macros)} macros, {arguments.macros} expected")
    if macro_faults:
        failures.append("macros: FAIL, " + "; ".join(macro_faults))
    for source, count in (("DEF", def_banned), ("netlist", netlist_banned)):
        if count:
            listed = ", ".join(f"{cell} {number}" for cell, number in sorted(count.items()))
            failures.append(f"banned: FAIL, {sum(count.values())} banned cells in the {name} {source} ({listed})")

    for failure in failures:
        print(failure)
    if failures:
        return 1
    print("eco measures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
