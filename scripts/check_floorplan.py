#!/usr/bin/env python3
"""Hold a placed Oahu-MLSE layout to its floorplan and scan targets."""

import argparse
import copy
import fnmatch
import re
import sys
import tkinter
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
LEFS = [
    PLATFORM / "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef/fakeram_256x128.lef",
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
UTILIZATION_TOLERANCE = 0.03
BAND_TOLERANCE = 1.0


def flow_settings():
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{ROOT / 'flow/config.tcl'}}}")
    settings = {}
    for name in tcl.eval("info globals").split():
        if tcl.eval(f"array exists {name}") == "0":
            settings[name] = tcl.eval(f"set {name}")
    settings["split"] = lambda text: list(tcl.splitlist(text))
    return settings


def read_lefs():
    masters = {}
    name = pin = None
    for path in LEFS:
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif words[0] == "SIZE" and name:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and name and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
    return masters


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in box.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, y / units + 0.27 * count_y))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for words in statements(section):
        if words[0] != "-":
            continue
        component = {"master": words[2], "at": None, "orient": None, "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["at"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for words in statements(section):
        if words[0] != "-":
            continue
        pin = {"net": words[words.index("NET") + 1] if "NET" in words else None, "layer": None, "at": None,
               "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
               "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                pin["at"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        design["pins"][words[1]] = pin

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for words in statements(section):
        if words[0] != "-":
            continue
        members = []
        index = 2
        while index + 3 < len(words) + 1 and index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = members
    design["units"] = units
    return design


class Layout:
    def __init__(self, design, masters, settings):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.faults = []
        self.notes = []
        self.net_of = {}
        for net, members in design["nets"].items():
            for member in members:
                self.net_of[member] = net

    def fault(self, text):
        self.faults.append(text)

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"]
        return (x, y, x + width, y + height)

    def macros(self):
        return [name for name, component in self.design["components"].items()
                if component["master"].startswith("fakeram")]

    def core(self):
        rows = self.design["rows"]
        return (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))

    def driver(self, net):
        for instance, pin in self.design["nets"].get(net, []):
            if instance == "PIN":
                if self.design["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
                continue
            master = self.masters.get(self.design["components"][instance]["master"])
            if master and master["pins"].get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def trace_back(self, instance, pin, inversions=None):
        """Follow a pin back through buffers, inverters and clock gates."""
        net = self.net_of.get((instance, pin))
        count = 0
        source = None
        for _ in range(64):
            if net is None:
                break
            source = self.driver(net)
            if source is None or source[0] == "PIN":
                break
            master = self.design["components"][source[0]]["master"]
            if re.match(r"^(BUF|INV|HB|CKINV)", master):
                count += master.startswith(("INV", "CKINV"))
                net = self.net_of.get((source[0], "A"))
            elif master.startswith("ICG"):
                net = self.net_of.get((source[0], "CLK"))
            else:
                break
        if inversions is not None:
            inversions.append(count)
        return source


def check_utilization(layout, band=True):
    settings = layout.settings
    core = layout.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, component in layout.design["components"].items():
        if NOT_COUNTED.match(component["master"]):
            continue
        width, height = layout.masters[component["master"]]["size"]
        area += width * height
    utilization = area / core_area
    target = float(settings["utilization"])
    layout.notes.append(f"utilization {100 * utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
    if band and abs(utilization - target) > UTILIZATION_TOLERANCE:
        layout.fault(f"utilization {100 * utilization:.1f}% is not within {100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")


def check_macros(layout, legal=True):
    settings = layout.settings
    split = settings["split"]
    core = layout.core()
    macros = layout.macros()
    halo = float(settings["macro_halo"])
    channel = float(settings["pin_channel"])
    height = float(settings["macro_height"])

    order = []
    for pair in split(settings["macro_pairs"]):
        words = split(pair)
        for store, index in zip(words[0::2], words[1::2]):
            members = sorted((name for name in macros if re.match(rf"^u_{store}[./]", name)), key=natural)
            if int(index) >= len(members):
                layout.fault(f"no macro {index} of u_{store}")
                continue
            order.append(members[int(index)])
    if sorted(order) != sorted(macros):
        layout.fault(f"macros outside the macro pairs: {sorted(set(macros) - set(order))}")

    boxes = {name: layout.box(name) for name in macros}
    placed = sorted(macros, key=lambda name: boxes[name][0])
    if placed != order:
        layout.fault(f"macros stand west to east as {placed}, not {order}")

    for name in macros:
        component = layout.design["components"][name]
        box = boxes[name]
        if component["orient"] not in ("N", "FN"):
            layout.fault(f"macro {name} stands {component['orient']}, not upright")
        if component["status"] not in ("FIXED", "FIRM"):
            layout.fault(f"macro {name} is not fixed")
        if abs(box[3] - core[3]) > 0.3:
            layout.fault(f"macro {name} does not stand against the north edge")
        if box[0] < core[0] or box[2] > core[2] or box[1] < core[1]:
            layout.fault(f"macro {name} leaves the core")
        # Pins are on the west edge in R0 (N) and on the east edge in MY (FN).
        if component["orient"] == "N":
            front = (box[0] - channel, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + channel, box[3])
        if front[0] < core[0] - 1e-6 or front[2] > core[2] + 1e-6:
            layout.fault(f"macro {name} has under {channel} um between its pins and the core edge")
        for other in macros:
            if other != name and overlap(front, boxes[other]):
                layout.fault(f"macro {name} has under {channel} um between its pins and {other}")
            if other != name and overlap(box, boxes[other]):
                layout.fault(f"macro {name} overlaps {other}")

    band = core[3] - core[1] - height
    if band < float(settings["south_band"]) - BAND_TOLERANCE:
        layout.fault(f"south band is {band:.1f} um, under {settings['south_band']} um")

    keep_outs = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    rows = [row for row in layout.design["rows"] if any(overlap(row, keep_out) for keep_out in keep_outs)]
    if rows:
        layout.fault(f"{len(rows)} rows in macro keep-outs")
    if not legal:
        layout.notes.append("cells are not legalized yet, so the keep-outs hold only the rows")
        return
    intruders = []
    for name, component in layout.design["components"].items():
        if name in boxes or component["at"] is None:
            continue
        box = layout.box(name)
        if any(overlap(box, keep_out) for keep_out in keep_outs):
            intruders.append(name)
    if intruders:
        layout.fault(f"{len(intruders)} cells in macro keep-outs, such as {intruders[0]}")


def check_padding(layout):
    """Every scan flop has a free site on its right for its larger twin."""
    site = 0.054
    rows = {}
    for name, component in layout.design["components"].items():
        if component["at"] is None or component["master"].startswith("fakeram"):
            continue
        box = layout.box(name)
        rows.setdefault(round(box[1], 3), []).append((box[0], box[2], name))
    crowded = []
    for cells in rows.values():
        cells.sort()
        for (left, right, name), (next_left, _, _) in zip(cells, cells[1:]):
            master = layout.design["components"][name]["master"]
            if master.startswith("SDFH") and next_left < right + site - 1e-6:
                crowded.append(name)
    if crowded:
        layout.fault(f"{len(crowded)} scan flops without a free site on their right, such as {crowded[0]}")


def check_pins(layout):
    settings = layout.settings
    split = settings["split"]
    die = layout.design["die"]
    top = LAYERS.index(settings["top_signal_layer"])
    for name, pin in layout.design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != settings["top_supply_layer"]:
                layout.fault(f"supply pin {name} on {pin['layer']}")
            continue
        if pin["at"] is None:
            layout.fault(f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        west = any(fnmatch.fnmatchcase(name, pattern) for pattern in split(settings["west_pins"]))
        east = any(fnmatch.fnmatchcase(name, pattern) for pattern in split(settings["east_pins"]))
        edge = "west" if x - die[0] < 1.0 else "east" if die[2] - x < 1.0 else "north or south"
        wanted = "west" if west else "east" if east else "none"
        if edge != wanted:
            layout.fault(f"pin {name} is on the {edge} edge, not {wanted}")
        if pin["layer"] not in LAYERS or LAYERS.index(pin["layer"]) > top:
            layout.fault(f"pin {name} on {pin['layer']}, above {settings['top_signal_layer']}")


def check_layers(layout, limits):
    settings = layout.settings
    routing = limits.get("routing", {})
    if routing.get("top_layer") != settings["top_signal_layer"]:
        layout.fault(f"top signal layer {settings['top_signal_layer']} is not the limit's {routing.get('top_layer')}")
    if routing.get("top_supply_layer") != settings["top_supply_layer"]:
        layout.fault(f"top supply layer {settings['top_supply_layer']} is not the limit's {routing.get('top_supply_layer')}")
    if not settings["signal_layers"].endswith("-" + settings["top_signal_layer"]):
        layout.fault(f"signal layers {settings['signal_layers']} do not end at {settings['top_signal_layer']}")
    top = LAYERS.index(settings["top_supply_layer"])
    above = [layer for layer in layout.design["special_layers"] if layer not in LAYERS or LAYERS.index(layer) > top]
    if above:
        layout.fault(f"supply wires on {above}")
    if settings["top_supply_layer"] not in layout.design["special_layers"]:
        layout.fault(f"the grid does not reach {settings['top_supply_layer']}")


def check_chains(layout):
    settings = layout.settings
    excluded = [re.compile(pattern) for pattern in layout.settings["split"](settings["scan_exclude"])]
    components = layout.design["components"]
    flops = [name for name, component in components.items() if component["master"].startswith("SDFH")]
    plain = [name for name, component in components.items() if component["master"].startswith("DFFHQN")]
    for name in flops:
        if any(pattern.search(name) for pattern in excluded):
            layout.fault(f"synchronizer flop {name} is a scan flop")
    for name in plain:
        if not any(pattern.search(name) for pattern in excluded):
            layout.fault(f"flop {name} has no scan twin")

    enable = []
    for name in flops:
        inversions = []
        if layout.trace_back(name, "SE", inversions) != ("PIN", "scan_en") or inversions[0] % 2:
            enable.append(name)
    if enable:
        layout.fault(f"{len(enable)} scan flops without scan_en, such as {enable[0]}")

    stitched = [name for name in flops if (name, "SI") in layout.net_of]
    if not stitched:
        layout.notes.append("scan chains are not stitched yet")
        return

    count = int(settings["scan_chains"])
    expected = []
    words = layout.settings["split"](settings["scan_clock_chains"])
    for clock, chains in zip(words[0::2], words[1::2]):
        expected += [clock] * int(chains)
    if len(expected) != count:
        layout.fault(f"scan_clock_chains gives {len(expected)} chains, not {count}")
    seen = set()
    lengths = []
    for index in range(count):
        port = f"scan_out[{index}]"
        net = layout.design["pins"].get(port, {}).get("net")
        chain = []
        clocks = set()
        source = layout.driver(net) if net else None
        while source and source[0] != "PIN":
            master = components[source[0]]["master"]
            if re.match(r"^(BUF|INV|HB)", master):
                source = layout.driver(layout.net_of.get((source[0], "A")))
                continue
            if not master.startswith("SDFH") or source[0] in seen:
                layout.fault(f"chain {index} runs into {source[0]} ({master})")
                break
            seen.add(source[0])
            chain.append(source[0])
            clock = layout.trace_back(source[0], "CLK")
            clocks.add(clock[1] if clock else None)
            source = layout.driver(layout.net_of.get((source[0], "SI")))
        if source != ("PIN", f"scan_in[{index}]"):
            layout.fault(f"chain {index} does not start at scan_in[{index}]")
        if len(clocks) != 1 or None in clocks:
            layout.fault(f"chain {index} mixes clocks {sorted(str(clock) for clock in clocks)}")
        elif index < len(expected) and clocks != {expected[index]}:
            layout.fault(f"chain {index} runs on {clocks.pop()}, not {expected[index]}")
        lengths.append(len(chain))
    missing = len(flops) - len(seen)
    if missing:
        layout.fault(f"{missing} scan flops are in no chain")
    layout.notes.append(f"{count} chains of {min(lengths)} to {max(lengths)} flops")


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# After the kit update's swaps the scan flops fill their padding sites, and
# the repair adds cells to a placement that keeps its frozen origins, so the
# padding and the band around the first placement's utilization are held on
# the frozen layout instead.
def run_checks(design, masters, settings, limits, legal, eco=False):
    layout = Layout(design, masters, settings)
    layout.legal = legal
    check_utilization(layout, band=not eco)
    check_macros(layout, legal)
    if legal and not eco:
        check_padding(layout)
    check_pins(layout)
    check_layers(layout, limits)
    check_chains(layout)
    return layout


# Each tweak spoils one target of a good layout, and the checks must see it.
def tweak_orientation(design, layout):
    design["components"][layout.macros()[0]]["orient"] = "S"


def tweak_order(design, layout):
    first, last = sorted(layout.macros(), key=lambda name: layout.box(name)[0])[::7]
    design["components"][first]["at"], design["components"][last]["at"] = \
        design["components"][last]["at"], design["components"][first]["at"]


def tweak_pin_side(design, layout):
    die = design["die"]
    pin = design["pins"]["in_valid"]
    pin["at"] = ((die[0] + die[2]) / 2, die[3])


def tweak_pin_layer(design, layout):
    design["pins"]["out_valid"]["layer"] = "M8"


def tweak_keep_out(design, layout):
    # Unlegalized cells may stand in a keep-out, so a row is put there.
    if not layout.legal:
        macro = layout.box(layout.macros()[0])
        design["rows"].append((macro[0] - 10.0, macro[1] - 1.0, macro[0] + 10.0, macro[1] - 0.73))
        return
    macro = layout.box(layout.macros()[0])
    name = next(name for name, component in design["components"].items()
                if component["master"].startswith("SDFH") and component["at"])
    design["components"][name]["at"] = (macro[0] + 1.0, macro[1] - 0.5)


def tweak_utilization(design, layout):
    rows = design["rows"]
    design["rows"] = [(row[0], row[1], row[2] + (row[2] - row[0]) * 0.2, row[3]) for row in rows]


def tweak_chain(design, layout):
    flop = next(name for name, component in design["components"].items()
                if component["master"].startswith("SDFH") and (name, "SI") in layout.net_of)
    net = layout.net_of[(flop, "SI")]
    design["nets"][net] = [member for member in design["nets"][net] if member != (flop, "SI")]


def tweak_clock(design, layout):
    flop = next(name for name, component in design["components"].items()
                if component["master"].startswith("SDFH") and layout.trace_back(name, "CLK") == ("PIN", "clk_core"))
    old = layout.net_of[(flop, "CLK")]
    design["nets"][old] = [member for member in design["nets"][old] if member != (flop, "CLK")]
    other = design["pins"]["clk_reg"]["net"]
    design["nets"][other].append((flop, "CLK"))


def tweak_padding(design, layout):
    # Before legalization nothing holds the padding, so the tweak turns a
    # macro to the side instead.
    if not layout.legal:
        design["components"][layout.macros()[1]]["orient"] = "E"
        return
    flop = next(name for name, component in design["components"].items()
                if component["master"].startswith("SDFH"))
    box = layout.box(flop)
    neighbour = next(name for name, component in design["components"].items()
                     if component["master"].startswith("INVx1") and name != flop)
    design["components"][neighbour]["at"] = (box[2], box[1])


TWEAKS = {
    "padding": tweak_padding,
    "orientation": tweak_orientation,
    "order": tweak_order,
    "pin_side": tweak_pin_side,
    "pin_layer": tweak_pin_layer,
    "keep_out": tweak_keep_out,
    "utilization": tweak_utilization,
    "chain": tweak_chain,
    "clock": tweak_clock,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed layout as DEF")
    parser.add_argument("--limits", default=str(ROOT / "signoff/oahu_mlse.limits.toml"))
    parser.add_argument("--global", dest="legal", action="store_false",
                        help="after global placement: cells may still stand in the keep-outs")
    parser.add_argument("--eco", action="store_true",
                        help="the ECO's layout: no padding sites and no utilization band")
    parser.add_argument("--self-test", action="store_true",
                        help="spoil the layout in each known way and require every one to be rejected")
    options = parser.parse_args()

    masters = read_lefs()
    settings = flow_settings()
    limits = tomllib.loads(Path(options.limits).read_text())
    design = read_def(options.def_file)

    layout = run_checks(design, masters, settings, limits, options.legal, options.eco)
    if not options.self_test:
        for note in layout.notes:
            print(f"note: {note}")
        for fault in layout.faults:
            print(f"FAULT: {fault}")
        print(f"{options.def_file}: {'fails' if layout.faults else 'passes'} the floorplan and scan targets")
        return 1 if layout.faults else 0

    if layout.faults:
        print(f"self-test needs a layout that passes; this one has {len(layout.faults)} faults")
        return 1
    rejected = missed = 0
    for name, tweak in TWEAKS.items():
        if options.eco and name == "padding":
            print("tweak padding: not judged on the ECO's layout")
            continue
        spoiled = copy.deepcopy(design)
        tweak(spoiled, layout)
        result = run_checks(spoiled, masters, settings, limits, options.legal, options.eco)
        if result.faults:
            rejected += 1
            print(f"tweak {name}: rejected ({result.faults[0]})")
        else:
            missed += 1
            print(f"tweak {name}: MISSED")
    print(f"{rejected} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
