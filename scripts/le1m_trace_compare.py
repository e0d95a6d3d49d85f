#!/usr/bin/env python3
"""Context write-backs of every release 1.1 bench run, on the patched RTL and on a copy with a patch."""

import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from le1m_load_check import PASS_LINE, RUN_TIMEOUT, build, faulted_copy, read_design, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
RECORDER = ROOT / "eco/le1m/context_trace.sv"
LABEL = "trace compare"
SUMMARY = re.compile(r"context trace: (\d+) writes in ")


def read_trace(status, log_path, trace_path):
    lines = log_path.read_text(errors="replace").splitlines()
    if status == "timeout":
        return None, f"no end after {RUN_TIMEOUT} s"
    if status != 0:
        return None, f"exit {status}: " + (lines[-1] if lines else "no output")
    if PASS_LINE not in lines:
        verdicts = [line for line in lines if line.startswith("BENCH")]
        return None, verdicts[0] if verdicts else f"no {PASS_LINE} line"
    if not trace_path.is_file():
        return None, f"no trace file {trace_path}"
    trace = trace_path.read_text().splitlines()
    if not trace:
        return None, f"empty trace file {trace_path}"

    # The recorder's own count guards against a file cut short
    counts = [SUMMARY.search(line) for line in lines if SUMMARY.search(line)]
    if len(counts) != 1:
        return None, f"{len(counts)} closing lines of the recorder"
    if int(counts[0].group(1)) != len(trace):
        return None, f"the recorder counted {counts[0].group(1)} writes, the file holds {len(trace)}"
    return trace, ""


def first_difference(clean, patched):
    for index, (left, right) in enumerate(zip(clean, patched)):
        if left != right:
            return index + 1, left, right
    index = min(len(clean), len(patched))
    return (index + 1, clean[index] if index < len(clean) else "end of trace",
            patched[index] if index < len(patched) else "end of trace")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="build/le1m/src/rtl", help="patched RTL (default %(default)s)")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--patch", help="patch applied to a copy of the RTL; every trace must stay the same")
    change.add_argument("--fault", help="patch applied to a copy of the RTL; some trace must then differ")
    parser.add_argument("--out", default="build/le1m/trace_compare", help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    patch = (ROOT / (arguments.patch or arguments.fault)).resolve()
    if not patch.is_file():
        raise SystemExit(f"{LABEL}: {patch} is missing")
    rtl_dir = (ROOT / arguments.rtl).resolve()
    out_dir = (ROOT / arguments.out).resolve()
    for name in ("clean", "patched"):
        (out_dir / name / "runs").mkdir(parents=True, exist_ok=True)
        for trace in (out_dir / name / "runs").glob("*.trace"):
            trace.unlink()
    builds = {"clean": rtl_dir, "patched": faulted_copy(rtl_dir, patch, out_dir / "patched", label=LABEL)}

    # Both builds
    start = time.monotonic()
    binaries = {}
    for name, source in builds.items():
        bench, sources, runs = read_design(source, label=LABEL)
        begin = time.monotonic()
        binaries[name] = build(out_dir / name, bench, sources, arguments.threads, checker=RECORDER, label=LABEL)
        print(f"built {name} from {source} in {time.monotonic() - begin:.0f} s")
    cases = [run_args[0].split("=", 1)[1] for run_args in runs]

    # Every case on both builds
    jobs = []
    for name in builds:
        for case, run_args in zip(cases, runs):
            folder = out_dir / name / "runs"
            jobs.append((name, case, binaries[name], [*run_args, f"+trace={folder / case}.trace"],
                         folder / f"{case}.log"))
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(lambda job: run(job[2], job[3], job[4]), jobs))
    traces = {}
    seconds = {}
    for (name, case, _, _, log_path), (status, run_seconds) in zip(jobs, results):
        traces[name, case] = read_trace(status, log_path, out_dir / name / "runs" / f"{case}.trace")
        seconds[name, case] = run_seconds

    # Line by line
    equal = different = failed = writes = 0
    for case in cases:
        clean, clean_error = traces["clean", case]
        patched, patched_error = traces["patched", case]
        timing = f"{seconds['clean', case]:6.1f} s {seconds['patched', case]:6.1f} s"
        if clean is None or patched is None:
            failed += 1
            for name, error in (("clean", clean_error), ("patched", patched_error)):
                if error:
                    print(f"{case:16} FAIL      {timing}  {name}: {error}")
            continue
        writes += len(clean)
        if clean == patched:
            equal += 1
            print(f"{case:16} equal     {timing}  {len(clean)} writes")
            continue
        different += 1
        line, left, right = first_difference(clean, patched)
        print(f"{case:16} different {timing}  {len(clean)} and {len(patched)} writes, first at line {line}")
        print(f"  clean   {left}")
        print(f"  patched {right}")

    seconds = time.monotonic() - start
    print(f"{LABEL}: {equal} equal, {different} different and {failed} failed of {len(cases)} cases, "
          f"{writes} writes on the RTL, {seconds:.0f} s")
    if arguments.fault:
        caught = failed == 0 and different > 0
        print(f"{LABEL}: fault {arguments.fault} {'caught' if caught else 'not caught'}")
        return 0 if caught else 1
    return 0 if equal == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
