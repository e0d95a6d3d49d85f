#!/usr/bin/env python3
"""Each SRAM macro clocked through its own wrapper's gate and buffer, in a DEF."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from r2_def import DefError, Layout  # noqa: E402

WRAPPERS = ["u_frame_buffer.u_fb0", "u_frame_buffer.u_fb1", "u_frame_buffer.u_fb2",
            "u_context.u_ctx0", "u_context.u_ctx1",
            "u_survivor.u_sv0", "u_survivor.u_sv1", "u_survivor.u_sv2"]
MACRO = "fakeram_256x128"
BUFFER = re.compile(r"^BUFx16f_ASAP7_75t_(L|R|SL)$")
GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")


def describe(connections):
    names = [f"{instance}/{pin}" for instance, pin in connections]
    if len(names) > 4:
        return ", ".join(names[:3]) + f" and {len(names) - 3} more"
    return ", ".join(names)


def check_wrapper(layout, wrapper):
    macro = f"{wrapper}.u_macro"
    buffer = f"{wrapper}.u_buffer.u_cell"
    gate = f"{wrapper}.u_gate.u_icg"
    problems = []
    if layout.cell(macro) != MACRO:
        return None, None, [f"no {MACRO} {macro}"]

    clock_net = layout.pin_net.get((macro, "clk"))
    if clock_net is None:
        return None, None, [f"{macro}/clk is on no net"]
    expected = {(buffer, "Y"), (macro, "clk")}
    if set(layout.nets[clock_net]) != expected:
        problems.append(f"clk net {clock_net} holds {describe(layout.nets[clock_net])}, "
                        f"expected {buffer}/Y and the macro alone")
    if not BUFFER.match(layout.cell(buffer) or ""):
        problems.append(f"{buffer} is {layout.cell(buffer) or 'missing'}, not a BUFx16f")

    gate_net = layout.pin_net.get((buffer, "A"))
    if gate_net is None:
        problems.append(f"{buffer}/A is on no net")
    elif set(layout.nets[gate_net]) != {(gate, "GCLK"), (buffer, "A")}:
        problems.append(f"buffer input net {gate_net} holds {describe(layout.nets[gate_net])}, "
                        f"expected {gate}/GCLK and the buffer alone")
    if not GATE.match(layout.cell(gate) or ""):
        problems.append(f"{gate} is {layout.cell(gate) or 'missing'}, not a clock gate")
    return clock_net, gate_net, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.layout)
    except DefError as error:
        print(f"macro gates: FAIL, {error}")
        sys.exit(1)

    failures = 0
    nets = {}
    print(f"{'wrapper':<22} {'buffer':<22} {'gate':<22} {'gate clock':<28} result")
    for wrapper in WRAPPERS:
        clock_net, gate_net, problems = check_wrapper(layout, wrapper)
        for net in (clock_net, gate_net):
            if net is not None and net in nets:
                problems.append(f"net {net} also clocks {nets[net]}")
            elif net is not None:
                nets[net] = wrapper
        buffer = layout.cell(f"{wrapper}.u_buffer.u_cell") or "-"
        gate = layout.cell(f"{wrapper}.u_gate.u_icg") or "-"
        source = layout.pin_net.get((f"{wrapper}.u_gate.u_icg", "CLK"), "-")
        failures += bool(problems)
        print(f"{wrapper:<22} {buffer.split('_ASAP7')[0]:<22} {gate.split('_ASAP7')[0]:<22} {source:<28} "
              f"{'FAIL' if problems else 'pass'}")
        for problem in problems:
            print(f"  {problem}")

    if failures:
        print(f"macro gates: FAIL, {failures} of {len(WRAPPERS)} macros not behind their own buffer and gate")
        sys.exit(1)
    print(f"macro gates: pass, {len(WRAPPERS)} macros each behind their own BUFx16f and clock gate")


if __name__ == "__main__":
    main()
