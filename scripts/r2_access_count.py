#!/usr/bin/env python3
"""Reads and writes of each SRAM macro over the workload run of the bench."""

import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_table  # noqa: E402
import r2_bench  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
COUNTER = ROOT / "tests/r2/sram_access_count.sv"
MACROS = {
    "u_frame_buffer.u_fb0": "FB0", "u_frame_buffer.u_fb1": "FB1", "u_frame_buffer.u_fb2": "FB2",
    "u_context.u_ctx0": "CTX0", "u_context.u_ctx1": "CTX1",
    "u_survivor.u_sv0": "SV0", "u_survivor.u_sv1": "SV1", "u_survivor.u_sv2": "SV2",
}
LINE = re.compile(r"SRAM ACCESS \S*?\.dut\.(\S+)\.u_access_count cycles (\d+) reads (\d+) writes (\d+) "
                  r"gate open (\d+)")
TABLE_HEADER = ["wrapper", "macro", "cycles", "reads", "writes", "gate_open"]


def fail(message):
    print(f"access count: FAIL, {message}")
    sys.exit(1)


# The table keeps the hash of every RTL file, so that a check on a sign-off
# run can tell whether the counts are of that run's RTL.
def write_table(path, rtl_dir, label, counts):
    lines = [f"# access count of the workload run on {label}"]
    for source in sorted(Path(rtl_dir).glob("*.sv")):
        lines.append(f"# rtl {source.name} {hashlib.sha256(source.read_bytes()).hexdigest()}")
    lines.append("\t".join(TABLE_HEADER))
    for wrapper, label_of in MACROS.items():
        lines.append("\t".join([wrapper, label_of, *map(str, counts[wrapper])]))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="r2/rtl", help="folder of the RTL sources (default %(default)s)")
    parser.add_argument("--label", default="the work tree", help="what the RTL is, for the table's first line")
    parser.add_argument("--design", default="r2/design.json", help="design file with the bench (default %(default)s)")
    parser.add_argument("--out", default="build/r2/checks/access_count", help="work folder")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    out_dir = (ROOT / arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    rtl_dir = (ROOT / arguments.rtl).resolve()
    start = time.monotonic()
    try:
        bench, period_ns = r2_bench.read_design(ROOT / arguments.design)
        workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
        if len(workload) != 1:
            fail(f"no single workload run in {arguments.design}")
        binary = r2_bench.build(out_dir, bench, rtl_dir, [COUNTER], arguments.threads)
    except r2_bench.BenchError as error:
        fail(str(error))
    log_path = out_dir / "workload.log"
    status, lines = r2_bench.run(binary, workload[0], log_path)
    if status is None:
        fail(f"the workload run did not end in {r2_bench.RUN_TIMEOUT} s")
    if status or r2_bench.PASS_LINE not in lines:
        fail(f"the workload run failed (exit {status}), see {log_path}")

    counts = {}
    for line in lines:
        match = LINE.search(line)
        if match:
            counts[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4, 5))
    missing = sorted(set(MACROS) - set(counts))
    if missing:
        fail(f"no count from {', '.join(missing)}")
    write_table(out_dir / "accesses.tsv", rtl_dir, arguments.label, counts)

    # Energy of one clocked cycle: both edges of the macro's clock pin
    liberty = Path(arguments.platform) / "lib/NLDM/fakeram_256x128.lib"
    cycle_pj = 2 * power_table.pin_energies(liberty)["clk"][0][0]
    frequency_ghz = 1.0 / period_ns

    print(f"workload run {workload[0]} on {arguments.label}, {time.monotonic() - start:.0f} s")
    print(f"{'macro':<6} {'cycles':>8} {'reads':>8} {'writes':>8} {'gate open':>9} {'reads/cycle':>11} "
          f"{'writes/cycle':>12} {'clock mW':>8}")
    total_rate = 0.0
    total_mw = 0.0
    for wrapper, label in MACROS.items():
        cycles, reads, writes, opened = counts[wrapper]
        rate = opened / cycles
        clock_mw = rate * cycle_pj * frequency_ghz
        total_rate += (reads + writes) / cycles
        total_mw += clock_mw
        print(f"{label:<6} {cycles:>8} {reads:>8} {writes:>8} {opened:>9} {reads / cycles:>11.4f} "
              f"{writes / cycles:>12.4f} {clock_mw:>8.3f}")
    free_mw = len(MACROS) * cycle_pj * frequency_ghz
    print(f"all    {total_rate:.4f} accesses a cycle, clock pins {total_mw:.3f} mW on their gates' enables "
          f"({free_mw:.3f} mW on the free clock, {cycle_pj:.3f} pJ a cycle at {frequency_ghz:.3f} GHz)")
    print(f"table {out_dir / 'accesses.tsv'}")


if __name__ == "__main__":
    main()
