#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind of cell."""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO = "fakeram_256x128"
KINDS = (
    ("sram_clock", "SRAM clock pins"),
    ("sram_pins", "SRAM other pins"),
    ("sram_leakage", "SRAM leakage"),
    ("sram_constant", "SRAM constant"),
    ("flops", "flops"),
    ("clock_buffers", "clock-tree buffers"),
    ("clock_gates", "clock gates"),
    ("logic", "other logic"),
)
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "SN", "CON", "H", "L", "rd_out"}
TOLERANCE_MW = 0.1
# A macro's internal power in the run must equal the Liberty figure of its
# counted pins within this margin.
PIN_MARGIN_MW = 0.001


class TableError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise TableError(f"missing {path}")
    return path


def base_cell(cell):
    return cell.split("_ASAP7_75t_")[0]


# Run report
def read_report(folder):
    report = json.loads(need(folder / "report.json").read_text())
    figures = report.get("figures") or {}
    checks = report.get("checks") or {}
    if "power_mw" not in figures:
        raise TableError(f"{folder}/report.json has no power_mw figure")
    if "power" not in checks:
        raise TableError(f"{folder}/report.json has no power check")
    return report


def read_instances(folder):
    path = need(folder / "power/instances.tsv")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = []
    with path.open() as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            raise TableError(f"{path}:1: header {first}, expected {header}")
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise TableError(f"{path}:{number}: {len(words)} fields, expected {len(header)}")
            try:
                internal, switching, leakage, total = (float(word) for word in words[2:])
            except ValueError:
                raise TableError(f"{path}:{number}: a power figure does not parse: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise TableError(f"{path}:{number}: parts do not add up to the total")
            rows.append((words[0], words[1], internal, switching, leakage, total))
    if not rows:
        raise TableError(f"{path}: no instances")
    return rows


# Configuration and its included limits, for the constant of each macro
def macro_constants(config):
    constants = {}
    seen = set()
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            data = tomllib.loads(need(path).read_text())
        except tomllib.TOMLDecodeError as error:
            raise TableError(f"{path}: {error}")
        included = data.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            pending.append(ROOT / name)
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            constants[cell] = float(value)
    return constants


# Liberty of the macro, as the power step read it
def macro_liberty(folder):
    script = need(folder / "power/power.tcl").read_text()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", script)
    if not match:
        raise TableError(f"{folder}/power/power.tcl has no list of Liberty files")
    found = None
    for name in re.findall(r'"([^"]+)"', match.group(1)):
        path = Path(name)
        if path.is_file() and re.search(rf"^\s*cell\s*\(\s*{MACRO}\s*\)", path.read_text(), re.M):
            found = path
    if found is None:
        raise TableError(f"no Liberty file of the power step defines {MACRO}")
    return found


def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:position]
    raise TableError("unbalanced braces in the macro's Liberty")


# Energy per transition (pJ) of each input pin, with its when condition
def pin_energies(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    cell = re.search(rf"cell\s*\(\s*{MACRO}\s*\)", text)
    body = group_body(text, cell.start())
    energies = collections.defaultdict(list)
    for pin in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", body):
        pin_body = group_body(body, pin.start())
        for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin_body):
            power_body = group_body(pin_body, power.start())
            when = re.search(r'when\s*:\s*"([^"]*)"', power_body)
            values = []
            for table in re.finditer(r"(rise_power|fall_power)\s*\([^)]*\)\s*\{", power_body):
                numbers = re.search(r'values\s*\(\s*"([^"]*)"', group_body(power_body, table.start()))
                if not numbers:
                    raise TableError(f"{path}: {pin.group(2)} has a power table without values")
                table_values = [float(value) for value in numbers.group(1).split(",")]
                values.append(sum(table_values) / len(table_values))
            if not values:
                raise TableError(f"{path}: {pin.group(2)} has internal power without tables")
            energies[pin.group(2)].append((sum(values) / len(values), when.group(1) if when else None, pin.group(1)))
    if "clk" not in energies:
        raise TableError(f"{path}: the macro's clk has no internal power")
    return energies


# Transition density (per s) and duty of the macros' pins
def macro_activity(folder, macros):
    path = need(folder / "activity/activity.tcl")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    prefixes = tuple(f"{name}." for name in macros)
    with path.open() as lines:
        for line in lines:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise TableError(f"{path}: cannot read '{line.strip()}'")
            name = match.group(1).replace("\\", "")
            if name.startswith(prefixes):
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def when_duty(when, instance, activity):
    match = re.fullmatch(r"\s*\(?\s*(!)?\s*\(?\s*(\w+)\s*\)?\s*\)?\s*", when)
    if not match:
        raise TableError(f"cannot read the condition '{when}' of the macro's Liberty")
    duty = activity.get(f"{instance}.{match.group(2)}")
    if duty is None:
        raise TableError(f"no activity for {instance}.{match.group(2)}")
    return 1.0 - duty[1] if match.group(1) else duty[1]


# Split of each macro's internal power: the clock pin, the scalar pins and
# the bus pins. The timer keeps no internal power of a Liberty bus group, so
# the run's figure is matched with and without the bus pins.
def macro_split(instances, energies, activity):
    splits = {}
    for name, internal_w in instances.items():
        parts = collections.defaultdict(float)
        for key, (density, _) in activity.items():
            if not key.startswith(f"{name}."):
                continue
            pin = re.sub(r"\[\d+\]$", "", key[len(name) + 1:])
            for energy, when, group in energies.get(pin, []):
                duty = 1.0 if when is None else when_duty(when, name, activity)
                part = "clock" if pin == "clk" else group
                parts[part] += energy * 1e-12 * duty * density * 1e3
        if f"{name}.clk" not in activity:
            raise TableError(f"no activity for {name}.clk")
        internal = internal_w * 1e3
        if abs(parts["clock"] + parts["pin"] - internal) <= PIN_MARGIN_MW:
            counted, left_out = parts["pin"], parts["bus"]
        elif abs(parts["clock"] + parts["pin"] + parts["bus"] - internal) <= PIN_MARGIN_MW:
            counted, left_out = parts["pin"] + parts["bus"], 0.0
        else:
            raise TableError(f"{name}: internal power {internal:.4f} mW is not the Liberty figure of its pins "
                             f"(clock {parts['clock']:.4f}, pins {parts['pin']:.4f}, buses {parts['bus']:.4f} mW)")
        splits[name] = {"clock": internal - counted, "pins": counted, "left_out": left_out}
    return splits


# Netlist connections, for the clock tree
def read_netlist(path):
    text = need(path).read_text()
    body = re.search(r"^module\s+\w+\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise TableError(f"{path}: no module")
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    cells = {}
    loads = collections.defaultdict(list)
    for text_of in body.group(1).split(";"):
        match = statement.match(text_of)
        if not match or match.group(1) in ("wire", "input", "output", "assign"):
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        outputs = []
        for pin, net in connection.findall(match.group(3)):
            nets = [word.strip().lstrip("\\").strip() for word in net.strip("{}").split(",") if word.strip()]
            for net_name in nets:
                if pin in OUTPUT_PINS:
                    outputs.append((pin, net_name))
                else:
                    loads[net_name].append((name, pin))
        cells[name] = (cell, outputs)
    return cells, loads


def clock_tree(cells, loads, clocks):
    buffers = set()
    pending = list(clocks)
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, pin in loads.get(net, []):
            cell, outputs = cells[name]
            base = base_cell(cell)
            if BUFFER.match(base):
                buffers.add(name)
                pending.extend(output for _, output in outputs)
            elif GATE.match(base) and pin == "CLK":
                pending.extend(output for output_pin, output in outputs if output_pin == "GCLK")
    return buffers


def kind_of(name, cell, tree):
    base = base_cell(cell)
    if FLOP.match(base):
        return "flops"
    if GATE.match(base):
        return "clock_gates"
    if name in tree:
        return "clock_buffers"
    return "logic"


# The spare groups are one row, whatever their count.
def unit_of(name, kind):
    if name.startswith("u_spare"):
        return "u_spare"
    if "." in name:
        return name.split(".")[0]
    return "clock tree" if kind == "clock_buffers" else "top level"


def build_table(folder, config, clocks):
    report = read_report(folder)
    rows = read_instances(folder)
    constants = macro_constants(config)
    cells, loads = read_netlist(folder / "layout/final.v")
    tree = clock_tree(cells, loads, clocks)
    if not tree:
        raise TableError(f"no clock-tree buffer found from {', '.join(clocks)}")

    macros = {name: internal for name, cell, internal, _, _, _ in rows if cell == MACRO}
    if not macros:
        raise TableError(f"no {MACRO} in the instance table")
    energies = pin_energies(macro_liberty(folder))
    splits = macro_split(macros, energies, macro_activity(folder, macros))

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, cell, internal, switching, leakage, total in rows:
        if cell == MACRO:
            unit = unit_of(name, "sram")
            table[unit]["sram_clock"] += splits[name]["clock"]
            table[unit]["sram_pins"] += splits[name]["pins"] + switching * 1e3
            table[unit]["sram_leakage"] += leakage * 1e3
            table[unit]["sram_constant"] += constants.get(MACRO, 0.0)
            continue
        if name in cells and cells[name][0] != cell:
            raise TableError(f"{name} is {cell} in the power table and {cells[name][0]} in the netlist")
        kind = kind_of(name, cell, tree)
        table[unit_of(name, kind)][kind] += total * 1e3

    power_mw = report["figures"]["power_mw"]
    total = sum(sum(columns.values()) for columns in table.values())
    left_out = sum(split["left_out"] for split in splits.values())
    return report, table, power_mw, total, left_out, len(macros)


def ir_figures(report):
    lines = []
    for name in ("ir_drop_pct", "ir_drop_mv"):
        if name in report["figures"]:
            lines.append(f"{name} {report['figures'][name]:.4f}")
    ir = report["checks"].get("ir", {})
    for item in ir.get("items", []):
        lines.append(f"{item['name']} {item['status']}: {item['text']}")
    return lines


# Output
def ordered_units(table):
    named = sorted(unit for unit in table if unit not in ("clock tree", "top level"))
    return named + [unit for unit in ("clock tree", "top level") if unit in table]


def matrix(table):
    header = ["unit"] + [label for _, label in KINDS] + ["total"]
    lines = []
    for unit in ordered_units(table):
        values = [table[unit][key] for key, _ in KINDS]
        lines.append([unit] + values + [sum(values)])
    sums = [sum(table[unit][key] for unit in table) for key, _ in KINDS]
    lines.append(["all"] + sums + [sum(sums)])
    return header, lines


def text_table(header, lines):
    cells = [header] + [[line[0]] + [f"{value:.3f}" for value in line[1:]] for line in lines]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    return [" ".join(row[0].ljust(widths[0]) if column == 0 else row[column].rjust(widths[column])
                     for column in range(len(row))) for row in cells]


def rst_table(header, lines, title):
    cells = [header] + [[line[0]] + [f"{value:.3f}" for value in line[1:]] for line in lines]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    body = [rule, " ".join(header[column].ljust(widths[column]) for column in range(len(header))).rstrip(), rule]
    for row in cells[1:]:
        body.append(" ".join(row[column].ljust(widths[column]) for column in range(len(row))).rstrip())
    body.append(rule)
    return [title, "=" * len(title), "", "Power in mW at TT over the workload run.", ""] + body


def write_csv(path, header, lines, notes):
    with open(path, "w", newline="") as output:
        for note in notes:
            output.write(f"# {note}\n")
        writer = csv.writer(output)
        writer.writerow(header)
        for line in lines:
            writer.writerow([line[0]] + [f"{value:.4f}" for value in line[1:]])


# Table of an earlier run, as write_csv left it
def read_csv(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"missing {path}")
    notes = []
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            notes.append(line[1:].strip())
        elif line.strip():
            rows.append((number, next(csv.reader([line]))))
    expected = ["unit"] + [label for _, label in KINDS] + ["total"]
    if not rows or rows[0][1] != expected:
        raise TableError(f"{path}: header is not {','.join(expected)}")
    table = {}
    for number, row in rows[1:]:
        if len(row) != len(expected):
            raise TableError(f"{path}:{number}: {len(row)} fields, expected {len(expected)}")
        try:
            table[row[0]] = [float(value) for value in row[1:]]
        except ValueError:
            raise TableError(f"{path}:{number}: a figure does not parse")
    if "all" not in table:
        raise TableError(f"{path}: no line 'all'")
    return notes, table


def side_by_side(base, lines):
    current = {line[0]: line[1:] for line in lines}
    units = [unit for unit in base if unit != "all"]
    units += [unit for unit in current if unit not in base and unit != "all"]
    output = [f"{'unit':<18} {'before':>8} {'now':>8} {'change':>8}"]
    for unit in units + ["all"]:
        before = base.get(unit, [0.0] * (len(KINDS) + 1))[-1]
        now = current.get(unit, [0.0] * (len(KINDS) + 1))[-1]
        output.append(f"{unit:<18} {before:>8.3f} {now:>8.3f} {round(now - before, 3) + 0.0:>+8.3f}")
    output.append("")
    output.append(f"{'kind':<18} {'before':>8} {'now':>8} {'change':>8}")
    for column, (_, label) in enumerate(KINDS):
        before, now = base["all"][column], current["all"][column]
        output.append(f"{label:<18} {before:>8.3f} {now:>8.3f} {round(now - before, 3) + 0.0:>+8.3f}")
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of a whole sign-off run")
    parser.add_argument("--config", default=str(ROOT / "signoff/oahu_mlse_r2.toml"),
                        help="configuration of the run, for the macros' constant (default %(default)s)")
    parser.add_argument("--clocks", default="clk_core,clk_reg", help="clock ports (default %(default)s)")
    parser.add_argument("--out", help="folder for power_table.csv and power_table.rst")
    parser.add_argument("--against", help="table of an earlier run (CSV) to print beside this one")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    try:
        report, table, power_mw, total, left_out, macro_count = build_table(
            folder, arguments.config, arguments.clocks.split(","))
        base_notes, base = read_csv(arguments.against) if arguments.against else ([], None)
        if base is not None and "ir_drop_pct" not in report["figures"]:
            raise TableError(f"{folder}/report.json has no IR drop figure")
    except TableError as error:
        print(f"power table: FAIL, {error}")
        sys.exit(1)

    header, lines = matrix(table)
    notes = [f"scripts/power_table.py on sign-off run {folder.name} ({report.get('name')}, "
             f"verdict {report.get('verdict')}), power_mw {power_mw:.3f}"] + ir_figures(report)
    print(f"power of {folder} in mW")
    print("\n".join(text_table(header, lines)))
    if left_out:
        print(f"note: the macros' bus pins would add {left_out:.3f} mW by Liberty, which the run's power leaves out")
    if base is not None:
        print(f"\nbefore: {base_notes[0] if base_notes else arguments.against}")
        print(f"now: {notes[0]}\n")
        print("\n".join(side_by_side(base, lines)))
        print("\nIR drop before:")
        print("\n".join(f"  {note}" for note in base_notes[1:]) or "  none recorded")
        print("IR drop now:")
        print("\n".join(f"  {note}" for note in notes[1:]) or "  none in the report")
    if arguments.out:
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        write_csv(out / "power_table.csv", header, lines, notes)
        title = f"Power of {report.get('name')} by unit and kind"
        (out / "power_table.rst").write_text("\n".join(rst_table(header, lines, title)) + "\n")

    difference = total - power_mw
    if abs(difference) > TOLERANCE_MW:
        print(f"power table: FAIL, the table adds up to {total:.3f} mW and power_mw is {power_mw:.3f} mW")
        sys.exit(1)
    print(f"power table: pass, {total:.3f} mW against power_mw {power_mw:.3f} mW "
          f"({difference:+.4f}, {macro_count} macros)")


if __name__ == "__main__":
    main()
