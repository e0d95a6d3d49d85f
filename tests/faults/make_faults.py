#!/usr/bin/env python3
"""Write broken copies of layout outputs for the own checks to catch."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from count_banned import banned  # noqa: E402

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
DUALS = [("AND", "OR"), ("NAND", "NOR"), ("XOR", "XNOR"), ("BUF", "INV"), ("AO", "OA")]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(?:L|R|SL)$")
PHYSICAL = re.compile(r"^(?:TAPCELL|FILLER|DECAP)")
ENTRY = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s[^;]*?\(\s*)(-?\d+)(\s+-?\d+\s*\)\s*\w+)")


def kit_cells(suffix):
    text = (PLATFORM / f"lef/asap7sc7p5t_28_{suffix}_1x_220121a.lef").read_text()
    return set(re.findall(r"^MACRO\s+(\S+)", text, re.M))


# The dual of a cell has the same pins and the other function, such as OR2x2
# for AND2x2. Another drive strength is taken if the kit lacks the same one.
def dual_cell(master):
    match = re.match(r"^([A-Z]+)(\d*)(x\w+?)_ASAP7_75t_(L|R|SL)$", master)
    if not match:
        raise SystemExit(f"no dual for {master}")
    function, inputs, _, suffix = match.groups()
    cells = kit_cells(suffix)
    for first, second in DUALS:
        for old, new in ((first, second), (second, first)):
            if function == old:
                candidates = sorted(cell for cell in cells
                                    if re.match(rf"^{new}{inputs}x\w+_ASAP7_75t_{suffix}$", cell))
                same = master.replace(f"{old}{inputs}", f"{new}{inputs}", 1)
                if same in cells:
                    return same
                if candidates:
                    return candidates[0]
    raise SystemExit(f"no dual for {master}")


def change_gate(text, port):
    statement = re.compile(rf"^(\s*)(\w+_ASAP7_75t_(?:L|R|SL))(\s+[^;]*?\.Y\(\s*{re.escape(port)}\s*\)[^;]*;)", re.M)
    match = statement.search(text)
    if not match:
        raise SystemExit(f"no cell drives {port} on its Y pin")
    new = dual_cell(match.group(2))
    instance = match.group(3).split()[0]
    print(f"gate: {instance} drives {port}, {match.group(2)} becomes {new}")
    return text[:match.start(2)] + new + text[match.end(2):]


def open_pin(text, instance, pin):
    statement = re.compile(rf"^\s*\w+\s+\\{re.escape(instance)}\S*\s*\([^;]*;", re.M)
    match = statement.search(text)
    if not match:
        raise SystemExit(f"no instance {instance}")
    body, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}(fault_open)", match.group(0), count=1)
    if count != 1:
        raise SystemExit(f"{instance} has no pin {pin}")
    print(f"open: {instance}/{pin} now reads an undriven net")
    text = text[:match.start()] + body + text[match.end():]
    header = re.search(r"^\s*module\s+\w+\s*\([^;]*;\n", text, re.M)
    return text[:header.end()] + "  wire fault_open;\n" + text[header.end():]


def swap_chains(text, first, second):
    lines = text.splitlines()
    rows = {line.split()[0]: number for number, line in enumerate(lines) if line.split()[:1] != ["chain"]}
    one, other = rows[str(first)], rows[str(second)]
    head_one, *tail_one = lines[one].split("\t")
    head_other, *tail_other = lines[other].split("\t")
    lines[one] = "\t".join([head_one, *tail_other])
    lines[other] = "\t".join([head_other, *tail_one])
    print(f"chains: chain {first} and chain {second} swap clock and length")
    return "\n".join(lines) + "\n"


def all_slvt(text):
    section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.M | re.S)
    body, count = re.subn(r"(\s-\s+\S+\s+\w+)_ASAP7_75t_(?:L|R)\b", r"\1_ASAP7_75t_SL", section.group(0))
    print(f"vt: {count} cells become SLVT")
    return text[:section.start()] + body + text[section.end():]


# ECO layouts
# Each fault edits the COMPONENTS section of a DEF line by line. The DEF
# writer puts every component on a line of its own.
def split_components(text):
    header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = text.find("END COMPONENTS", header.end())
    return text[:header.start()], text[header.end():end].splitlines(keepends=True), text[end:]


def join_components(head, lines, tail):
    count = sum(1 for line in lines if line.lstrip().startswith("-"))
    return f"{head}COMPONENTS {count} ;\n{''.join(lines)}{tail}"


def logic_lines(lines):
    numbers = []
    for number, line in enumerate(lines):
        entry = ENTRY.match(line)
        if entry and STANDARD_CELL.search(entry.group(3)) and not PHYSICAL.match(entry.group(3)):
            numbers.append(number)
    return numbers


def shift(line, distance):
    entry = ENTRY.match(line)
    return f"{entry.group(1)}{int(entry.group(4)) + distance}{entry.group(5)}{line[entry.end():]}"


def site_width(text):
    return int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+)", text, re.M).group(1))


def eco_moved(text, share, sites):
    head, lines, tail = split_components(text)
    numbers = logic_lines(lines)
    count = math.ceil(share * len(numbers))
    distance = sites * site_width(head)
    for index in range(count):
        number = numbers[index * len(numbers) // count]
        lines[number] = shift(lines[number], distance)
    print(f"eco_moved: {count} of {len(numbers)} logic instances move by {sites} sites")
    return join_components(head, lines, tail)


# The buffers sit on the origins of fill cells. They overlap the fill, which
# the placement measure leaves out anyway.
def eco_added(text, share, master):
    head, lines, tail = split_components(text)
    logic = len(logic_lines(lines))
    count = math.ceil(share * logic)
    fill = [entry for entry in map(ENTRY.match, lines) if entry and entry.group(3).startswith("FILLER")]
    if len(fill) < count:
        raise SystemExit(f"only {len(fill)} fill cells for {count} buffers")
    added = []
    for index in range(count):
        entry = fill[index * len(fill) // count]
        origin = f"{entry.group(4)}{entry.group(5)}"
        added.append(f"    - eco_buffer_{index} {master} + SOURCE TIMING + PLACED ( {origin} ;\n")
    print(f"eco_added: {count} {master} added to {logic} logic instances")
    return join_components(head, lines + added, tail)


def eco_macro(text, instance, distance):
    head, lines, tail = split_components(text)
    for number, line in enumerate(lines):
        entry = ENTRY.match(line)
        if entry and not STANDARD_CELL.search(entry.group(3)) and instance in (None, entry.group(2)):
            lines[number] = shift(line, distance)
            print(f"eco_macro: {entry.group(2)} ({entry.group(3)}) moves by {distance} in x")
            return join_components(head, lines, tail)
    raise SystemExit(f"no macro {instance or ''}")


# By default the first instance of the same function and Vt takes the banned
# master, such as NAND2x1_ASAP7_75t_R for NAND2xp5_ASAP7_75t_R.
def eco_banned(text, master, instance):
    if not banned(master):
        raise SystemExit(f"{master} is not a banned cell")
    function, suffix = re.match(r"^([A-Z]+\d*)x\w+_ASAP7_75t_(L|R|SL)$", master).groups()
    same = re.compile(rf"^{function}x\w+_ASAP7_75t_{suffix}$")
    head, lines, tail = split_components(text)
    for number in logic_lines(lines):
        entry = ENTRY.match(lines[number])
        if entry.group(2) == instance or (instance is None and same.match(entry.group(3))):
            start, end = entry.span(3)
            lines[number] = lines[number][:start] + master + lines[number][end:]
            print(f"eco_banned: {entry.group(2)} changes from {entry.group(3)} to {master}")
            return join_components(head, lines, tail)
    raise SystemExit(f"no logic instance {instance or 'of ' + function + ' ' + suffix}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    faults = parser.add_subparsers(dest="fault", required=True)
    gate = faults.add_parser("gate", help="the cell that drives a port takes its dual function")
    gate.add_argument("--port", default="reg_ack")
    opened = faults.add_parser("open", help="a pin of an instance reads an undriven net")
    opened.add_argument("--instance", default="u_reg_reset.stage[0]")
    opened.add_argument("--pin", default="D")
    chains = faults.add_parser("chains", help="two rows of the chain table swap clock and length")
    chains.add_argument("--first", type=int, default=0)
    chains.add_argument("--second", type=int, default=1)
    faults.add_parser("vt", help="every cell of a DEF becomes SLVT")
    moved = faults.add_parser("eco_moved", help="a share of the logic instances of a DEF moves by a few sites")
    moved.add_argument("--share", type=float, default=0.051)
    moved.add_argument("--sites", type=int, default=3)
    added = faults.add_parser("eco_added", help="buffers are added to a DEF, as a share of its logic instances")
    added.add_argument("--share", type=float, default=0.055)
    added.add_argument("--master", default="BUFx2_ASAP7_75t_R")
    macro = faults.add_parser("eco_macro", help="the origin of one macro of a DEF shifts")
    macro.add_argument("--instance", default=None, help="default: the first macro")
    macro.add_argument("--distance", type=int, default=540, help="shift in x, in DEF units")
    banned_cell = faults.add_parser("eco_banned", help="one logic instance of a DEF takes a banned master")
    banned_cell.add_argument("--master", default="NAND2xp5_ASAP7_75t_R")
    banned_cell.add_argument("--instance", default=None)
    for fault in faults.choices.values():
        fault.add_argument("source")
        fault.add_argument("out")
    arguments = parser.parse_args()

    text = Path(arguments.source).read_text()
    if arguments.fault == "gate":
        text = change_gate(text, arguments.port)
    elif arguments.fault == "open":
        text = open_pin(text, arguments.instance, arguments.pin)
    elif arguments.fault == "chains":
        text = swap_chains(text, arguments.first, arguments.second)
    elif arguments.fault == "vt":
        text = all_slvt(text)
    elif arguments.fault == "eco_moved":
        text = eco_moved(text, arguments.share, arguments.sites)
    elif arguments.fault == "eco_added":
        text = eco_added(text, arguments.share, arguments.master)
    elif arguments.fault == "eco_macro":
        text = eco_macro(text, arguments.instance, arguments.distance)
    else:
        text = eco_banned(text, arguments.master, arguments.instance)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    sys.exit(main())
