#!/usr/bin/env python3
"""Write broken copies of layout outputs for the own checks to catch."""

import argparse
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
DUALS = [("AND", "OR"), ("NAND", "NOR"), ("XOR", "XNOR"), ("BUF", "INV"), ("AO", "OA")]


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
    for fault in (gate, opened, chains, faults.choices["vt"]):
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
    else:
        text = all_slvt(text)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    sys.exit(main())
