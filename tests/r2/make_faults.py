#!/usr/bin/env python3
"""Write broken copies of the power re-spin's layout and sign-off outputs."""

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from r2_def import Layout  # noqa: E402

SPARE = re.compile(r"^(u_spare[^.]*)\.")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+ \S+)\}$')


def escaped(name):
    return re.escape(name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")


# The macro's clk leaves its own net and joins the net of the other
# wrapper's buffer, in the connection list of the NETS section.
def macro_clock(text, moved, onto):
    connection = re.compile(rf"\(\s*{escaped(moved)}\s+clk\s*\)\s*")
    found = connection.search(text, text.index("\nNETS "))
    if not found:
        raise SystemExit(f"no connection {moved} clk")
    text = text[:found.start()] + text[found.end():]
    buffer = re.compile(rf"\(\s*{escaped(onto)}\s+Y\s*\)")
    target = buffer.search(text, text.index("\nNETS "))
    if not target:
        raise SystemExit(f"no connection {onto} Y")
    print(f"macro_clock: {moved}/clk moves onto the net of {onto}/Y")
    return text[:target.end()] + f" ( {moved} clk )" + text[target.end():]


# Every component of the groups whose cells lie in one region goes, and the
# count of the section follows.
def spares(text, path, region, regions):
    layout = Layout(path, nets=False)
    low, high = layout.core_x
    width = (high - low) / regions
    members = {}
    for name, (_, position) in layout.components.items():
        match = SPARE.match(name)
        if match:
            members.setdefault(match.group(1), []).append(position[0])
    removed = {group for group, xs in members.items()
               if min(regions - 1, int((sum(xs) / len(xs) - low) // width)) == region}
    if not removed:
        raise SystemExit(f"region {region} holds no spare group")
    header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = text.index("END COMPONENTS", header.end())
    kept = []
    dropped = 0
    for line in text[header.end():end].splitlines(keepends=True):
        words = line.split()
        match = SPARE.match(words[1].replace("\\", "")) if len(words) > 1 and words[0] == "-" else None
        if match and match.group(1) in removed:
            dropped += 1
            continue
        kept.append(line)
    count = sum(1 for line in kept if line.lstrip().startswith("-"))
    print(f"spares: {len(removed)} groups of region {region} removed, {dropped} cells")
    return f"{text[:header.start()]}COMPONENTS {count} ;\n{''.join(kept)}{text[end:]}"


def chain(text, index, share):
    lines = text.splitlines()
    for number, line in enumerate(lines):
        words = line.split("\t")
        if words[0] == str(index):
            shorter = max(1, int(int(words[2]) * share))
            print(f"chain: chain {index} goes from {words[2]} to {shorter} flops")
            lines[number] = "\t".join([words[0], words[1], str(shorter)])
            return "\n".join(lines) + "\n"
    raise SystemExit(f"no chain {index}")


# The instance table of the copy loses the line of one macro, so its parts
# no longer add up to the run's power_mw.
POWER_FILES = ["report.json", "power/instances.tsv", "power/power.tcl", "activity/activity.tcl", "layout/final.v"]


def power(source, out, instance):
    for name in POWER_FILES:
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source / name, out / name)
    table = out / "power/instances.tsv"
    lines = table.read_text().splitlines(keepends=True)
    kept = [line for line in lines if line.split("\t", 1)[0] != instance]
    if len(kept) != len(lines) - 1:
        raise SystemExit(f"no line of {instance} in {source / 'power/instances.tsv'}")
    table.write_text("".join(kept))
    print(f"power: the line of {instance} leaves the instance table")


# The first spare flop's clock pin leaves its leaf and joins a leaf behind a
# clock gate: the first net, from a gate's output through buffers, that
# clocks a flop other than a spare.
def gated_leaf(layout):
    drivers = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if pin in ("Y", "GCLK"):
                drivers[net] = (instance, pin)
    gates = sorted(name for name, (cell, _) in layout.components.items()
                   if cell.startswith("ICG") and not SPARE.match(name))
    for gate in gates:
        pending = [layout.pin_net.get((gate, "GCLK"))]
        while pending:
            net = pending.pop(0)
            if net is None:
                continue
            loads = layout.nets[net]
            if any(pin == "CLK" and FLOP.match(layout.cell(instance) or "") and not SPARE.match(instance)
                   for instance, pin in loads):
                return net, drivers[net], gate
            pending.extend(layout.pin_net.get((instance, "Y")) for instance, pin in loads
                           if pin == "A" and (layout.cell(instance) or "").startswith("BUF"))
    raise SystemExit("no flop behind a clock gate")


def spare_clock(text, path):
    layout = Layout(path)
    flops = sorted(name for name, (cell, _) in layout.components.items() if SPARE.match(name) and FLOP.match(cell))
    if not flops:
        raise SystemExit("no spare flop")
    moved = flops[0]
    leaf, (driver, driver_pin), gate = gated_leaf(layout)
    connection = re.compile(rf"\(\s*{escaped(moved)}\s+CLK\s*\)\s*")
    found = connection.search(text, text.index("\nNETS "))
    if not found:
        raise SystemExit(f"no connection {moved} CLK")
    text = text[:found.start()] + text[found.end():]
    target = re.compile(rf"\(\s*{escaped(driver)}\s+{driver_pin}\s*\)").search(text, text.index("\nNETS "))
    print(f"spare_clock: {moved}/CLK moves from {layout.pin_net[(moved, 'CLK')]} onto {leaf}, behind {gate}")
    return f"{text[:target.end()]} {found.group(0).strip()}{text[target.end():]}"


# A copy of the run whose activity has one macro's clock pin on the free
# clock, as if its gate were held open.
EDGE_FILES = ["report.json", "power/instances.tsv", "activity/activity.tcl"]


def open_gate(source, out, macro, clock):
    for name in EDGE_FILES:
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source / name, out / name)
    activity = out / "activity/activity.tcl"
    lines = activity.read_text().splitlines()
    values = {}
    for line in lines:
        match = ACTIVITY.match(line)
        if match:
            values[match.group(1).replace("\\", "")] = match.group(2)
    pin = f"{macro}.clk"
    if pin not in values or clock not in values:
        raise SystemExit(f"no activity for {pin} or {clock} in {source}")
    for number, line in enumerate(lines):
        match = ACTIVITY.match(line)
        if match and match.group(1).replace("\\", "") == pin:
            lines[number] = f'set "::so::activity({match.group(1)})" {{{values[clock]}}}'
    activity.write_text("\n".join(lines) + "\n")
    print(f"open_gate: {pin} toggles as {clock} ({values[clock].split()[0]} a second)")


# The stream banks' gate enable opened on every retire instead of the retire
# of its own stream: a wider enable, which changes no output of the bench
def bank_enable(text):
    line = "      .enable      (~rst_q | park_here | take_here | retire_here | done_here"
    if text.count(line) != 1:
        raise SystemExit("the stream bank's gate enable is not found once in the scheduler")
    return text.replace(line, line.replace("retire_here", "retire"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    faults = parser.add_subparsers(dest="fault", required=True)
    moved = faults.add_parser("macro_clock", help="one macro's clk on another macro's buffer net")
    moved.add_argument("--moved", default="u_frame_buffer.u_fb1.u_macro")
    moved.add_argument("--onto", default="u_frame_buffer.u_fb0.u_buffer.u_cell")
    removed = faults.add_parser("spares", help="the spare groups of one region removed")
    removed.add_argument("--region", type=int, default=3)
    removed.add_argument("--regions", type=int, default=8)
    shortened = faults.add_parser("chain", help="one chain of the chain table shortened")
    shortened.add_argument("--index", type=int, default=5)
    shortened.add_argument("--share", type=float, default=0.1)
    dropped = faults.add_parser("power", help="a sign-off folder whose instance table lost one macro")
    dropped.add_argument("--instance", default="u_survivor.u_sv2.u_macro")
    spare = faults.add_parser("spare_clock", help="one spare flop clocked from a leaf behind a clock gate")
    opened = faults.add_parser("open_gate", help="a copy of a run's activity with one macro on the free clock")
    opened.add_argument("--macro", default="u_frame_buffer.u_fb2.u_macro")
    opened.add_argument("--clock", default="clk_core")
    widened = faults.add_parser("bank_enable", help="the scheduler with every stream bank opened on any retire")
    for command in (moved, removed, shortened, dropped, spare, opened, widened):
        command.add_argument("source")
        command.add_argument("out")
    arguments = parser.parse_args()

    source, out = Path(arguments.source), Path(arguments.out)
    if not source.exists():
        raise SystemExit(f"missing {source}")
    if arguments.fault == "power":
        power(source, out, arguments.instance)
        return
    if arguments.fault == "open_gate":
        open_gate(source, out, arguments.macro, arguments.clock)
        return
    text = source.read_text()
    if arguments.fault == "macro_clock":
        text = macro_clock(text, arguments.moved, arguments.onto)
    elif arguments.fault == "spares":
        text = spares(text, source, arguments.region, arguments.regions)
    elif arguments.fault == "spare_clock":
        text = spare_clock(text, source)
    elif arguments.fault == "bank_enable":
        text = bank_enable(text)
    else:
        text = chain(text, arguments.index, arguments.share)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
