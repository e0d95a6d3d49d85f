#!/usr/bin/env python3
"""Every bench run on the RTL with the merge-queue and survivor-read checks bound in."""

import argparse
import json
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CHECKERS = [ROOT / "tb/merge_queue_check.sv", ROOT / "tb/survivor_read_check.sv"]
MACRO_MODEL = ROOT / "tb/models/fakeram_256x128.v"
# Every message of the survivor-read check starts with its prefix
MESSAGES = ["merge queue: a merge waits while the survivor store is busy", "survivor read: "]
PASS_LINE = "BENCH PASS"
# Far above the longest run (flush_priority, about 10 s), so only a hung run meets it
RUN_TIMEOUT = 600


def read_design(rtl_dir, design_name="design.json"):
    design = json.loads((ROOT / design_name).read_text())
    bench = design["bench"]
    sources = []
    for name in design["files"]:
        path = rtl_dir / Path(name).name
        if not path.is_file():
            raise SystemExit(f"merge check: {path} is missing")
        sources.append(path)
    runs = [argument for argument in bench["plusargs"] if argument.startswith("+test=")]
    if not runs or len(runs) != len(bench["plusargs"]):
        raise SystemExit(f"merge check: expected +test= plusargs in {design_name}, read {bench['plusargs']}")
    return bench, sources, runs


def build(out_dir, bench, sources, threads, checkers=CHECKERS):
    # The RTL instantiates one kit cell, the LVT clock gate, so the LVT models are read as a library
    cell_models.write_models(out_dir / "cells")
    lvt_cells = out_dir / "cells/asap7_cells_L.v"
    command = ["verilator", "--binary", "--timing", "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", bench["top"], "--Mdir", str(out_dir / "obj"), "-j", str(threads), "-o", "bench",
               "-v", str(lvt_cells), str(MACRO_MODEL), *map(str, sources), *map(str, checkers),
               *(str(ROOT / name) for name in bench["files"])]
    log_path = out_dir / "build.log"
    with log_path.open("w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
        except FileNotFoundError:
            raise SystemExit("merge check: verilator not found")
    if status:
        errors = [line for line in log_path.read_text().splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:10]))
        raise SystemExit(f"merge check: the bench did not build, see {log_path}")
    return out_dir / "obj/bench"


def run(binary, plusarg, log_path):
    start = time.monotonic()
    with log_path.open("w") as log:
        try:
            status = subprocess.run([str(binary), *plusarg.split()], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - start


# A run passes only with exit 0, the bench's pass line and no message of either check
def judge(status, log_path):
    lines = log_path.read_text(errors="replace").splitlines()
    fired = [line for line in lines if any(message in line for message in MESSAGES)]
    if fired:
        return False, fired[0]
    if status == "timeout":
        return False, f"no end after {RUN_TIMEOUT} s"
    if status != 0:
        return False, f"exit {status}: " + (lines[-1] if lines else "no output")
    if PASS_LINE not in lines:
        verdicts = [line for line in lines if line.startswith("BENCH")]
        return False, verdicts[0] if verdicts else "no BENCH PASS line"
    return True, PASS_LINE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL sources (default %(default)s)")
    parser.add_argument("--out", default="build/checks/merge_check", help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--design", default="design.json", help="design file (default %(default)s)")
    parser.add_argument("--checker", action="append", help="bound check, once for each (default both of tb/)")
    arguments = parser.parse_args()
    checkers = [ROOT / name for name in arguments.checker] if arguments.checker else CHECKERS

    rtl_dir = (ROOT / arguments.rtl).resolve()
    out_dir = (ROOT / arguments.out).resolve()
    bench, sources, runs = read_design(rtl_dir, arguments.design)
    (out_dir / "runs").mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    binary = build(out_dir, bench, sources, arguments.threads, checkers)
    print(f"built from {rtl_dir} in {time.monotonic() - start:.0f} s")

    names = [plusarg.split()[0].split("=", 1)[1] for plusarg in runs]
    logs = [out_dir / "runs" / f"{name}.log" for name in names]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(run, [binary] * len(runs), runs, logs))

    passed = 0
    for name, log_path, (status, seconds) in zip(names, logs, results):
        ok, line = judge(status, log_path)
        passed += ok
        print(f"{name:16} {'pass' if ok else 'FAIL'} {seconds:6.1f} s  {line}")
    print(f"merge check: {passed} of {len(runs)} runs passed in {time.monotonic() - start:.0f} s")
    return 0 if passed == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
