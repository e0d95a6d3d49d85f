#!/usr/bin/env python3
"""Shift patterns through every scan chain of a netlist and check them against the chain table."""

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODEL = ROOT / "tb/models/fakeram_256x128.v"
CHAINS = 16
CLOCKS = ("clk_core", "clk_reg")
# Bits compared on each chain once it is full, in the cycles with both clocks
SETTLED_BITS = 256
SINGLE_CLOCK_CYCLES = 64


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "chain":
            continue
        if len(words) != 3 or not words[0].isdigit() or not words[2].isdigit():
            raise SystemExit(f"{path}:{number}: expected 'chain clock flops', read '{line}'")
        index, clock, length = int(words[0]), words[1], int(words[2])
        if index in chains:
            raise SystemExit(f"{path}:{number}: chain {index} is listed twice")
        if clock not in CLOCKS or length < 1:
            raise SystemExit(f"{path}:{number}: chain {index} has clock '{clock}' and {length} flops")
        chains[index] = (clock, length)
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"{path}: chains {sorted(chains)} listed, 0 to {CHAINS - 1} expected")
    return chains


def netlist_ports(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise SystemExit(f"{path}: no module {top}")
    inputs = {}
    for width, name in re.findall(r"^\s*input\s+(?:wire\s+)?(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(1), re.M):
        if width:
            high, low = (int(bound) for bound in width[1:-1].split(":"))
            inputs[name] = abs(high - low) + 1
        else:
            inputs[name] = 1
    outputs = re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[\d+:\d+\])?\s*(\w+)\s*;", module.group(1), re.M)
    for port in ("scan_en", "scan_mode", "scan_in", "clk_core", "clk_reg"):
        if port not in inputs:
            raise SystemExit(f"{path}: {top} has no input {port}")
    if "scan_out" not in outputs:
        raise SystemExit(f"{path}: {top} has no output scan_out")
    return inputs, outputs


# Each cycle says which clocks pulse. Both run until every chain is full and
# SETTLED_BITS more, then each clock runs alone, so that a chain on the wrong
# clock shows, and then both again.
def schedule(chains):
    longest = max(length for _, length in chains.values())
    both = longest + SETTLED_BITS
    return ([(1, 1)] * both + [(1, 0)] * SINGLE_CLOCK_CYCLES + [(0, 1)] * SINGLE_CLOCK_CYCLES
            + [(1, 1)] * SINGLE_CLOCK_CYCLES)


def write_testbench(out_dir, top, inputs, outputs, cycles):
    tied = {
        "clk_core": "clk_core",
        "clk_reg": "clk_reg",
        "scan_in": "scan_in",
        "scan_en": "1'b1",
        "scan_mode": "1'b1",
        "core_rst_n": "1'b1",
        "reg_rst_n": "1'b1",
    }
    connections = []
    for name, width in inputs.items():
        value = tied.get(name, f"{width}'d0")
        connections.append(f"    .{name} ({value})")
    for name in outputs:
        value = "scan_out" if name == "scan_out" else ""
        connections.append(f"    .{name} ({value})")
    ports = ",\n".join(connections)
    text = f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic [17:0] stimulus [0:CYCLES-1];
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire  [15:0] scan_out;

  {top} dut (
{ports}
  );

  // Both clocks at 100 MHz. Inputs change and outputs are read with the
  // clocks low, 2.5 ns ahead of the rising edge.
  initial begin
    $readmemb("stimulus.txt", stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle][15:0];
      #2.5 $display("OUT %0d %b", cycle, scan_out);
      #2.5;
      clk_core = stimulus[cycle][17];
      clk_reg = stimulus[cycle][16];
      #5;
      clk_core = 1'b0;
      clk_reg = 1'b0;
    end
    $display("END");
    $finish;
  end

endmodule
"""
    (out_dir / "scan_shift_tb.sv").write_text(text)


def write_stimulus(out_dir, pulses, patterns):
    lines = []
    for cycle, (core, reg) in enumerate(pulses):
        bits = "".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS)))
        lines.append(f"{core}{reg}{bits}")
    (out_dir / "stimulus.txt").write_text("\n".join(lines) + "\n")


# The simulator is Icarus unless a command is given, which runs in the work
# folder with {sources} replaced by the testbench, netlist and models.
def simulate(out_dir, netlist, simulator):
    models = cell_models.write_models(out_dir / "cells")
    sources = [out_dir / "scan_shift_tb.sv", Path(netlist), MACRO_MODEL, *models]
    sources = [str(path.resolve()) for path in sources]
    if simulator == "icarus":
        binary = out_dir / "scan_shift.vvp"
        compile_log = out_dir / "compile.log"
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", *sources]
        with open(compile_log, "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
                raise SystemExit(f"scan shift: the netlist did not compile, see {compile_log}")
        result = subprocess.run(["vvp", "-n", binary.name], cwd=out_dir, capture_output=True, text=True)
    else:
        command = simulator.replace("{sources}", " ".join(shlex.quote(source) for source in sources))
        result = subprocess.run(command, shell=True, cwd=out_dir, capture_output=True, text=True)
    (out_dir / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode or "END" not in result.stdout.split():
        raise SystemExit(f"scan shift: the simulation did not finish, see {out_dir / 'sim.log'}")
    samples = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "OUT":
            samples[int(words[1])] = words[2][::-1].lower()
    return samples


# Each SDFH flop holds the complement of what it took in on SI, so a chain of
# n flops gives back its input n cycles later, inverted when n is odd.
def expected_outputs(length, clock, pulses, pattern):
    state = [None] * length
    expected = []
    for cycle, pulse in enumerate(pulses):
        expected.append(state[-1])
        if pulse[CLOCKS.index(clock)]:
            state = [1 - pattern[cycle]] + [None if bit is None else 1 - bit for bit in state[:-1]]
    return expected


def apparent_length(observed, pattern, cycles, longest):
    for length in range(1, 2 * longest + 1):
        flip = length % 2
        checked = range(length, cycles)
        if len(checked) and all(observed[cycle] == str(pattern[cycle - length] ^ flip) for cycle in checked):
            return length
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed or routed netlist")
    parser.add_argument("--chains", required=True, help="chain table of the layout flow")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--top", default="oahu_mlse")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default="icarus", help="'icarus' or a command with {sources}")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    inputs, outputs = netlist_ports(arguments.netlist, arguments.top)
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    pulses = schedule(chains)
    generator = random.Random(arguments.seed)
    patterns = [[generator.randint(0, 1) for _ in pulses] for _ in range(CHAINS)]
    write_stimulus(out_dir, pulses, patterns)
    write_testbench(out_dir, arguments.top, inputs, outputs, len(pulses))
    samples = simulate(out_dir, arguments.netlist, arguments.simulator)
    if len(samples) != len(pulses):
        raise SystemExit(f"scan shift: {len(samples)} of {len(pulses)} cycles sampled")

    longest = max(length for _, length in chains.values())
    both_cycles = longest + SETTLED_BITS
    failures = 0
    print(f"{'chain':>5}  {'clock':<8} {'flops':>5}  {'compared':>8}  {'wrong':>5}  result")
    for index in range(CHAINS):
        clock, length = chains[index]
        expected = expected_outputs(length, clock, pulses, patterns[index])
        observed = [samples[cycle][index] for cycle in range(len(pulses))]
        compared = [cycle for cycle, bit in enumerate(expected) if bit is not None]
        wrong = [cycle for cycle in compared if observed[cycle] != str(expected[cycle])]
        result = "pass"
        if wrong or len(compared) < SETTLED_BITS:
            failures += 1
            found = apparent_length(observed, patterns[index], both_cycles, longest)
            first = wrong[0] if wrong else None
            result = "FAIL"
            if first is not None:
                result += f", first at cycle {first} (read {observed[first]}, expected {expected[first]})"
            result += f", scan_out follows {found} flops" if found else ", scan_out follows no chain length"
        print(f"{index:>5}  {clock:<8} {length:>5}  {len(compared):>8}  {len(wrong):>5}  {result}")

    total = sum(length for _, length in chains.values())
    if failures:
        print(f"scan shift: {failures} of {CHAINS} chains FAIL ({total} flops recorded)")
        sys.exit(1)
    print(f"scan shift: all {CHAINS} chains pass ({total} flops, {len(pulses)} cycles)")


if __name__ == "__main__":
    main()
