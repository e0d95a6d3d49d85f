#!/usr/bin/env python3
"""Before-and-after table of a functional ECO's stages, from their reports and DEFs."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_measure import InputError, is_logic, percent, read_components  # noqa: E402

SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")
TIMING = re.compile(r"^(\S+)\s+(\S+)\s+setup WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps\s+"
                    r"hold WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps\s*$")
# Stage and label; the stage's files in the layout folder are named
# PREFIX_STAGE.def, PREFIX_STAGE_timing.txt and PREFIX_STAGE_summary.txt.
STAGES = [
    ("2_edit", "edits placed (estimate)"),
    ("3_route", "routed"),
    ("4_repair", "repaired"),
    ("5_final", "final"),
]


def read_timing(path):
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = TIMING.match(line)
        if not match:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        rows[match.group(2)] = (float(match.group(3)), float(match.group(5)))
    missing = [scene for scene in SCENES if scene not in rows]
    if missing:
        raise InputError(f"{path}: no line for {', '.join(missing)}")
    return rows


def read_summary(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(DRC violations)\s+(\d+)\s*$", line)
        if match:
            values[match.group(1)] = int(match.group(2))
    return values


def placement(start, layout):
    start_logic = {name: value for name, value in start.items() if is_logic(value[0])}
    logic = {name: value for name, value in layout.items() if is_logic(value[0])}
    kept = resized = moved = 0
    for name, (master, place) in start_logic.items():
        if name not in logic:
            continue
        if place is not None and logic[name][1] == place:
            kept += 1
            resized += logic[name][0] != master
        else:
            moved += 1
    return {
        "cells": len(logic),
        "added": len(logic.keys() - start_logic.keys()),
        "removed": len(start_logic) - kept - moved,
        "resized": resized,
        "moved": moved,
        "kept": f"{percent(kept, len(start_logic))} / {percent(kept, len(logic))}",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="final DEF of the layout that the ECO started from")
    parser.add_argument("--start-name", default="1.0 ECO", help="name of the start layout in the table")
    parser.add_argument("--prefix", default="le1m", help="prefix of the stages' files")
    parser.add_argument("--layout", required=True, help="layout folder of the ECO")
    parser.add_argument("--netlist", required=True, help="netlist folder of the ECO")
    parser.add_argument("--reference", action="append", default=[], metavar="NAME=DEF",
                        help="another layout for the kept share beside the table")
    parser.add_argument("--frozen", help="final DEF of the first sign-off, for the kept share beside it")
    parser.add_argument("--ir-drop", action="store_true", help="add the static IR drop column")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    layout_dir = Path(arguments.layout)
    start_name = arguments.start_name
    start_path = Path(arguments.start)

    try:
        start = read_components(arguments.start)
        start_timing = read_timing(start_path.with_name(f"{start_path.stem}_timing.txt"))
        rows = [(f"{start_name} final", start_timing, placement(start, start), {})]
        for stage, label in STAGES:
            timing, design = (layout_dir / f"{arguments.prefix}_{stage}{suffix}" for suffix in ("_timing.txt", ".def"))
            for path in (timing, design):
                if not path.exists():
                    raise InputError(f"{path} is missing")
            values = read_summary(layout_dir / f"{arguments.prefix}_{stage}_summary.txt")
            rows.append((label, read_timing(timing), placement(start, read_components(design)), values))
        edit_summary = (Path(arguments.netlist) / "summary.txt").read_text()
        final = read_components(layout_dir / f"{arguments.prefix}_{STAGES[-1][0]}.def")
        shares = []
        for item in arguments.reference:
            name, _, path = item.partition("=")
            if not path:
                raise InputError(f"--reference {item}: NAME=DEF expected")
            shares.append((name, placement(read_components(path), final)))
        frozen_share = None
        if arguments.frozen:
            frozen_share = placement(read_components(arguments.frozen), final)
    except (InputError, OSError) as error:
        print(f"record: FAIL, {error}")
        return 1

    lines = ["Timing (ps): setup WNS at SS and hold WNS at FF, both modes", ""]
    header = f"{'stage':<26} {'func setup':>10} {'func hold':>10} {'shift setup':>11} {'shift hold':>10}"
    lines += [header, "-" * len(header)]
    for label, timing, _, _ in rows:
        lines.append(f"{label:<26} {timing['func_slow'][0]:>10.1f} {timing['func_fast'][1]:>10.1f} "
                     f"{timing['shift_slow'][0]:>11.1f} {timing['shift_fast'][1]:>10.1f}")
    lines += ["", f"Cells against the {start_name} (logic cells, taps and fill aside); kept is of the {start_name} "
              "count / of the stage's count", ""]
    header = (f"{'stage':<26} {'cells':>7} {'added':>6} {'removed':>7} {'resized':>7} {'moved':>6} "
              f"{'kept':>17} {'DRC':>5}")
    # The flow's own drop analysis does not run on this grid, so the start and
    # final figures are those of the sign-off runs.
    if arguments.ir_drop:
        header += f" {'IR drop':>14}"
    lines += [header, "-" * len(header)]
    for index, (label, _, counts, values) in enumerate(rows):
        drc = values.get("DRC violations", "-")
        line = (f"{label:<26} {counts['cells']:>7} {counts['added']:>6} {counts['removed']:>7} "
                f"{counts['resized']:>7} {counts['moved']:>6} {counts['kept']:>17} {drc!s:>5}")
        if arguments.ir_drop:
            line += f" {'from sign-off' if index in (0, len(rows) - 1) else 'not measured':>14}"
        lines.append(line)
    information = [f"Kept against the {name} (for information): {share['kept']}" for name, share in shares]
    if frozen_share:
        information.append(f"Kept against the first sign-off database (for information): {frozen_share['kept']}")
    if information:
        lines += [""] + information
    lines += ["", "Netlist edit", "", edit_summary.rstrip()]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
