#!/usr/bin/env python3
"""Before-and-after table of the LE 1M ECO's stages, from their reports and DEFs."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_measure import InputError, is_logic, percent, read_components  # noqa: E402

SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")
TIMING = re.compile(r"^(\S+)\s+(\S+)\s+setup WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps\s+"
                    r"hold WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps\s*$")
# Stage, label, timing report, DEF and summary, relative to the layout folder
STAGES = [
    ("start", "1.0 ECO final", None, None, None),
    ("edit", "edits placed (estimate)", "le1m_2_edit_timing.txt", "le1m_2_edit.def", "le1m_2_edit_summary.txt"),
    ("route", "routed", "le1m_3_route_timing.txt", "le1m_3_route.def", "le1m_3_route_summary.txt"),
    ("repair", "repaired", "le1m_4_repair_timing.txt", "le1m_4_repair.def", "le1m_4_repair_summary.txt"),
    ("final", "final", "le1m_5_final_timing.txt", "le1m_5_final.def", "le1m_5_final_summary.txt"),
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
    parser.add_argument("--start", required=True, help="final DEF of the kit-update ECO")
    parser.add_argument("--layout", required=True, help="layout folder of the LE 1M ECO")
    parser.add_argument("--netlist", required=True, help="netlist folder of the LE 1M ECO")
    parser.add_argument("--frozen", help="final DEF of the first sign-off, for the kept share beside it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    layout_dir = Path(arguments.layout)

    try:
        start = read_components(arguments.start)
        start_timing = read_timing(Path(arguments.start).with_name("eco_final_timing.txt"))
        rows = []
        for key, label, timing, design, summary in STAGES:
            if key == "start":
                rows.append((label, start_timing, placement(start, start), {}))
                continue
            for path in (timing, design):
                if not (layout_dir / path).exists():
                    raise InputError(f"{layout_dir / path} is missing")
            values = read_summary(layout_dir / summary) if summary else {}
            rows.append((label, read_timing(layout_dir / timing),
                         placement(start, read_components(layout_dir / design)), values))
        edit_summary = (Path(arguments.netlist) / "summary.txt").read_text()
        frozen_share = None
        if arguments.frozen:
            frozen_share = placement(read_components(arguments.frozen), read_components(layout_dir / STAGES[-1][3]))
    except (InputError, OSError) as error:
        print(f"record: FAIL, {error}")
        return 1

    lines = ["Timing (ps): setup WNS at SS and hold WNS at FF, both modes", ""]
    header = f"{'stage':<26} {'func setup':>10} {'func hold':>10} {'shift setup':>11} {'shift hold':>10}"
    lines += [header, "-" * len(header)]
    for label, timing, _, _ in rows:
        lines.append(f"{label:<26} {timing['func_slow'][0]:>10.1f} {timing['func_fast'][1]:>10.1f} "
                     f"{timing['shift_slow'][0]:>11.1f} {timing['shift_fast'][1]:>10.1f}")
    lines += ["", "Cells against the 1.0 ECO (logic cells, taps and fill aside); kept is of the 1.0 ECO "
              "count / of the stage's count", ""]
    header = (f"{'stage':<26} {'cells':>7} {'added':>6} {'removed':>7} {'resized':>7} {'moved':>6} "
              f"{'kept':>17} {'DRC':>5}")
    lines += [header, "-" * len(header)]
    for label, _, counts, values in rows:
        drc = values.get("DRC violations", "-")
        lines.append(f"{label:<26} {counts['cells']:>7} {counts['added']:>6} {counts['removed']:>7} "
                     f"{counts['resized']:>7} {counts['moved']:>6} {counts['kept']:>17} {drc!s:>5}")
    if frozen_share:
        lines += ["", f"Kept against the first sign-off database (for information): {frozen_share['kept']}"]
    lines += ["", "Netlist edit", "", edit_summary.rstrip()]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
