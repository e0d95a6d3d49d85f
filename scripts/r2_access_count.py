#!/usr/bin/env python3
"""Reads and writes of each SRAM macro over the workload run of the bench."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import power_table  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
COUNTER = ROOT / "tests/r2/sram_access_count.sv"
MACRO_MODEL = ROOT / "tb/models/fakeram_256x128.v"
MACROS = {
    "u_frame_buffer.u_fb0": "FB0", "u_frame_buffer.u_fb1": "FB1", "u_frame_buffer.u_fb2": "FB2",
    "u_context.u_ctx0": "CTX0", "u_context.u_ctx1": "CTX1",
    "u_survivor.u_sv0": "SV0", "u_survivor.u_sv1": "SV1", "u_survivor.u_sv2": "SV2",
}
PASS_LINE = "BENCH PASS"
RUN_TIMEOUT = 600
LINE = re.compile(r"SRAM ACCESS \S*?\.dut\.(\S+)\.u_access_count cycles (\d+) reads (\d+) writes (\d+)")


def read_bench(design_path):
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(workload) != 1:
        raise SystemExit(f"access count: no single workload run in {design_path}")
    period = design["clocks"][0]["period_ns"]
    return bench, workload[0].split(), period


def build(out_dir, bench, rtl_dir, threads):
    sources = sorted(rtl_dir.glob("*.sv"))
    if not sources:
        raise SystemExit(f"access count: no RTL in {rtl_dir}")
    models = cell_models.write_models(out_dir / "cells")
    command = ["verilator", "--binary", "--timing", "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", bench["top"], "--Mdir", str(out_dir / "obj"), "-j", str(threads), "-o", "bench",
               *(argument for model in models for argument in ("-v", str(model))), str(MACRO_MODEL),
               *map(str, sources), str(COUNTER), *(str(ROOT / name) for name in bench["files"])]
    log_path = out_dir / "build.log"
    with log_path.open("w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        raise SystemExit(f"access count: the bench did not build, see {log_path}")
    return out_dir / "obj/bench"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="r2/rtl", help="folder of the RTL sources (default %(default)s)")
    parser.add_argument("--design", default="r2/design.json", help="design file with the bench (default %(default)s)")
    parser.add_argument("--out", default="build/r2/checks/access_count", help="work folder")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    out_dir = (ROOT / arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    bench, plusargs, period_ns = read_bench(ROOT / arguments.design)
    for name in bench["files"]:
        if not (ROOT / name).is_file():
            raise SystemExit(f"access count: {name} is missing (make r2-bench)")

    start = time.monotonic()
    binary = build(out_dir, bench, (ROOT / arguments.rtl).resolve(), arguments.threads)
    log_path = out_dir / "workload.log"
    with log_path.open("w") as log:
        try:
            status = subprocess.run([str(binary), *plusargs], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise SystemExit(f"access count: the workload run did not end in {RUN_TIMEOUT} s")
    lines = log_path.read_text(errors="replace").splitlines()
    if status or PASS_LINE not in lines:
        raise SystemExit(f"access count: the workload run failed (exit {status}), see {log_path}")

    counts = {}
    for line in lines:
        match = LINE.search(line)
        if match:
            counts[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4))
    missing = sorted(set(MACROS) - set(counts))
    if missing:
        raise SystemExit(f"access count: no count from {', '.join(missing)}")

    # Energy of one clocked cycle: both edges of the macro's clock pin
    liberty = Path(arguments.platform) / "lib/NLDM/fakeram_256x128.lib"
    cycle_pj = 2 * power_table.pin_energies(liberty)["clk"][0][0]
    frequency_ghz = 1.0 / period_ns

    print(f"workload run {' '.join(plusargs)}, {time.monotonic() - start:.0f} s")
    print(f"{'macro':<6} {'cycles':>8} {'reads':>8} {'writes':>8} {'reads/cycle':>11} {'writes/cycle':>12} "
          f"{'clock mW':>8}")
    total_rate = 0.0
    total_mw = 0.0
    for wrapper, label in MACROS.items():
        cycles, reads, writes = counts[wrapper]
        rate = (reads + writes) / cycles
        clock_mw = rate * cycle_pj * frequency_ghz
        total_rate += rate
        total_mw += clock_mw
        print(f"{label:<6} {cycles:>8} {reads:>8} {writes:>8} {reads / cycles:>11.4f} {writes / cycles:>12.4f} "
              f"{clock_mw:>8.3f}")
    free_mw = len(MACROS) * cycle_pj * frequency_ghz
    print(f"all    {total_rate:.4f} accesses a cycle, clock pins {total_mw:.3f} mW when gated "
          f"({free_mw:.3f} mW on the free clock, {cycle_pj:.3f} pJ a cycle at {frequency_ghz:.3f} GHz)")


if __name__ == "__main__":
    main()
