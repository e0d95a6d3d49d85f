#!/usr/bin/env python3
"""Copy of a sign-off run's activity with each macro clocked on its ce_in cycles alone."""

import argparse
import re
import shutil
from pathlib import Path

FILES = ["report.json", "power/instances.tsv", "activity/activity.tcl"]
LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


# A gated clock rises once in each cycle that ce_in is high, and is high for
# half of that cycle.
def gate_clocks(lines, clock):
    values = {}
    for line in lines:
        match = LINE.match(line)
        if match:
            values[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    clock_rate = values[clock][0]
    written = []
    changed = 0
    for line in lines:
        match = LINE.match(line)
        name = match.group(1).replace("\\", "") if match else ""
        if name.endswith(".u_macro.clk"):
            duty = values[name[:-len("clk")] + "ce_in"][1]
            line = f'set "::so::activity({match.group(1)})" {{{duty * clock_rate:g} {duty / 2:g}}}'
            changed += 1
        written.append(line)
    if not changed:
        raise SystemExit("no macro clock pin in the activity")
    print(f"gated run: {changed} macro clock pins follow their ce_in")
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="folder of a whole sign-off run")
    parser.add_argument("out")
    parser.add_argument("--clock", default="clk_core")
    arguments = parser.parse_args()

    source, out = Path(arguments.source), Path(arguments.out)
    for name in FILES:
        if not (source / name).is_file():
            raise SystemExit(f"missing {source / name}")
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source / name, out / name)
    activity = out / "activity/activity.tcl"
    lines = gate_clocks(activity.read_text().splitlines(), arguments.clock)
    activity.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
