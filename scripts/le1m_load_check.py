#!/usr/bin/env python3
"""Every release 1.1 bench run on the patched RTL with the preamble load check bound into the context store."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "eco/le1m/design.json"
CHECKER = ROOT / "eco/le1m/load_check.sv"
MACRO_MODEL = ROOT / "tb/models/fakeram_256x128.v"
MESSAGE = "load check:"
SUMMARY = re.compile(r"load check: (\d+) of (\d+) loads seen")
PASS_LINE = "BENCH PASS"
# Far above the longest run, so only a hung run meets it
RUN_TIMEOUT = 600


def read_design(rtl_dir, label="load check", design_path=DESIGN, source_target="le1m-src"):
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    sources = []
    for name in design["files"]:
        path = rtl_dir / Path(name).name
        if not path.is_file():
            raise SystemExit(f"{label}: {path} is missing")
        sources.append(path)
    runs = [argument.split() for argument in bench["plusargs"]]
    if not runs or any(not run[0].startswith("+test=") for run in runs):
        raise SystemExit(f"{label}: expected +test= plusargs in {design_path}, read {bench['plusargs']}")
    for name in bench["files"]:
        if not (ROOT / name).is_file():
            raise SystemExit(f"{label}: {name} is missing, run make {source_target}")
    return bench, sources, runs


# A run that names no case folder reads tests/cases. It may read another
# folder instead only where every file it would read there is the same.
def default_cases(runs, folder, label="load check"):
    for run_args in runs:
        if any(argument.startswith("+cases=") for argument in run_args):
            continue
        test = run_args[0].split("=", 1)[1]
        for path in sorted((ROOT / "tests/cases" / test).glob("*")):
            other = ROOT / folder / test / path.name
            if not other.is_file() or other.read_bytes() != path.read_bytes():
                raise SystemExit(f"{label}: {other} differs from {path}, so {test} cannot read {folder}")
        run_args.append(f"+cases={folder}")
    return runs


# The fault is applied to a copy of the patched RTL, as the RTL patch is to the frozen one
def faulted_copy(rtl_dir, patch, out_dir, label="load check"):
    shutil.rmtree(out_dir / "rtl", ignore_errors=True)
    shutil.copytree(rtl_dir, out_dir / "rtl")
    with patch.open() as source:
        status = subprocess.run(["patch", "-d", str(out_dir), "-p1", "--no-backup-if-mismatch", "--quiet"],
                                stdin=source).returncode
    if status:
        raise SystemExit(f"{label}: {patch} does not apply to {rtl_dir}")
    return out_dir / "rtl"


def build(out_dir, bench, sources, threads, checker=CHECKER, label="load check"):
    # The RTL instantiates one kit cell, the LVT clock gate, so the LVT models are read as a library
    cell_models.write_models(out_dir / "cells")
    lvt_cells = out_dir / "cells/asap7_cells_L.v"
    command = ["verilator", "--binary", "--timing", "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", bench["top"], "--Mdir", str(out_dir / "obj"), "-j", str(threads), "-o", "bench",
               "-v", str(lvt_cells), str(MACRO_MODEL), *map(str, sources), str(checker),
               *(str(ROOT / name) for name in bench["files"])]
    log_path = out_dir / "build.log"
    with log_path.open("w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
        except FileNotFoundError:
            raise SystemExit(f"{label}: verilator not found")
    if status:
        errors = [line for line in log_path.read_text().splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:10]))
        raise SystemExit(f"{label}: the bench did not build, see {log_path}")
    return out_dir / "obj/bench"


def run(binary, plusargs, log_path):
    start = time.monotonic()
    with log_path.open("w") as log:
        try:
            status = subprocess.run([str(binary), *plusargs], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - start


# A run passes only with exit 0, the bench's pass line, no error of the check
# and the check's closing count with every load of the model seen. The check
# fired when it printed an error of its own.
def judge(status, log_path):
    lines = log_path.read_text(errors="replace").splitlines()
    fired = [line for line in lines if MESSAGE in line and not SUMMARY.search(line)]
    if fired:
        return False, True, fired[0].strip()
    if status == "timeout":
        return False, False, f"no end after {RUN_TIMEOUT} s"
    if status != 0:
        return False, False, f"exit {status}: " + (lines[-1] if lines else "no output")
    if PASS_LINE not in lines:
        verdicts = [line for line in lines if line.startswith("BENCH")]
        return False, False, verdicts[0] if verdicts else "no BENCH PASS line"
    counts = [SUMMARY.search(line) for line in lines if SUMMARY.search(line)]
    if len(counts) != 1:
        return False, False, f"{len(counts)} closing lines of the load check"
    seen, total = map(int, counts[0].groups())
    if seen != total:
        return False, False, counts[0].group(0)
    return True, False, f"{PASS_LINE}, {seen} of {total} loads"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="build/le1m/src/rtl", help="patched RTL (default %(default)s)")
    parser.add_argument("--fault", help="patch applied to a copy of the RTL; the check must then fire in a run")
    parser.add_argument("--out", default="build/le1m/load_check", help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--design", default=str(DESIGN.relative_to(ROOT)), help="design file (default %(default)s)")
    parser.add_argument("--checker", default=str(CHECKER.relative_to(ROOT)), help="bound check (default %(default)s)")
    parser.add_argument("--source", default="le1m-src", help="make target that writes the bench")
    parser.add_argument("--cases", help="case folder for runs that name none, where its files are the same")
    arguments = parser.parse_args()

    rtl_dir = (ROOT / arguments.rtl).resolve()
    out_dir = (ROOT / arguments.out).resolve()
    (out_dir / "runs").mkdir(parents=True, exist_ok=True)
    if arguments.fault:
        rtl_dir = faulted_copy(rtl_dir, (ROOT / arguments.fault).resolve(), out_dir)
    bench, sources, runs = read_design(rtl_dir, design_path=ROOT / arguments.design, source_target=arguments.source)
    if arguments.cases:
        runs = default_cases(runs, arguments.cases)
    names = [run_args[0].split("=", 1)[1] for run_args in runs]

    start = time.monotonic()
    binary = build(out_dir, bench, sources, arguments.threads, checker=ROOT / arguments.checker)
    print(f"built from {rtl_dir} in {time.monotonic() - start:.0f} s")

    logs = [out_dir / "runs" / f"{name}.log" for name in names]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(run, [binary] * len(runs), runs, logs))

    passed = fired = 0
    for name, log_path, (status, seconds) in zip(names, logs, results):
        ok, caught, line = judge(status, log_path)
        passed += ok
        fired += caught
        print(f"{name:16} {'pass' if ok else 'FAIL'} {seconds:6.1f} s  {line}")
    seconds = time.monotonic() - start
    if arguments.fault:
        print(f"load check: fault {arguments.fault} {'caught' if fired else 'not caught'} in {fired} of "
              f"{len(runs)} runs, {seconds:.0f} s")
        return 0 if fired else 1
    print(f"load check: {passed} of {len(runs)} runs passed in {seconds:.0f} s")
    return 0 if passed == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
