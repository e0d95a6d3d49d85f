#!/usr/bin/env python3
"""Clock pin of every spare flop and spare gate traced back to the clock port in a DEF."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from r2_def import DefError, Layout  # noqa: E402

SPARE = re.compile(r"^u_spare[^.]*\.")
CLOCKED = re.compile(r"^(DFF|SDF|ASYNC_DFF|ICG)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}


def short(cell):
    return (cell or "").split("_ASAP7_75t_")[0]


# Walk from a clock pin to the net's driver, and on through buffers.
# Returns the buffers passed, or the reason the path fails.
def trace(layout, instance, port):
    net = layout.pin_net.get((instance, "CLK"))
    if net is None:
        return None, "CLK is on no net"
    buffers = []
    seen = set()
    while net not in seen:
        seen.add(net)
        connections = layout.nets[net]
        if ("PIN", port) in connections:
            return buffers, None
        drivers = [(name, pin) for name, pin in connections
                   if name == "PIN" or (pin in OUTPUTS and layout.cell(name))]
        if not drivers:
            return None, f"net {net} has no driver"
        if len(drivers) > 1:
            return None, f"net {net} has {len(drivers)} drivers"
        name, pin = drivers[0]
        if name == "PIN":
            return None, f"net {net} comes from port {pin}, not {port}"
        cell = short(layout.cell(name))
        if GATE.match(cell):
            return None, f"behind clock gate {name} ({cell}) on net {net}"
        if not BUFFER.match(cell):
            return None, f"net {net} is driven by {name} ({cell}), not a buffer"
        buffers.append(name)
        net = layout.pin_net.get((name, "A"))
        if net is None:
            return None, f"buffer {name} has its input on no net"
    return None, f"net {net} is on a loop"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--port", default="clk_core")
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.layout)
    except DefError as error:
        print(f"spare clocks: FAIL, {error}")
        sys.exit(1)

    pins = sorted(name for name, (cell, _) in layout.components.items()
                  if SPARE.match(name) and CLOCKED.match(short(cell)))
    if not pins:
        print(f"spare clocks: FAIL, no spare flop or clock gate under u_spare in {arguments.layout}")
        sys.exit(1)

    depths = collections.Counter()
    leaves = set()
    failures = []
    for name in pins:
        buffers, problem = trace(layout, name, arguments.port)
        if problem:
            failures.append((name, problem))
            continue
        depths[len(buffers)] += 1
        leaves.add(layout.pin_net[(name, "CLK")])

    print(f"{'buffers to ' + arguments.port:<20} {'spare clock pins':>16}")
    for depth, count in sorted(depths.items()):
        print(f"{depth:<20} {count:>16}")
    for name, problem in failures:
        print(f"  {name}/CLK: {problem}")

    if failures:
        print(f"spare clocks: FAIL, {len(failures)} of {len(pins)} spare clock pins without a path of buffers alone "
              f"to {arguments.port}")
        sys.exit(1)
    print(f"spare clocks: pass, {len(pins)} spare clock pins on {len(leaves)} leaf nets reach {arguments.port} "
          f"through buffers alone, no clock gate on the way")


if __name__ == "__main__":
    main()
