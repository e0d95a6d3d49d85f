#!/usr/bin/env python3
"""Every run of the bench with the bank enable check bound into the scheduler."""

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import r2_bench  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CHECKER = ROOT / "tests/r2/bank_enable_check.sv"
SUMMARY = re.compile(r"BANK ENABLE \S+ cycles (\d+) open (\d+) stated (\d+) extra (\d+) missing (\d+)")
STREAMS = 160


def fail(message):
    print(f"bank check: FAIL, {message}")
    sys.exit(1)


# Verdict of one run: the bench's own, and the bound check's
def judge(status, lines):
    errors = [line for line in lines if "%Error" in line and "bank" in line]
    summary = [SUMMARY.search(line) for line in lines]
    summary = [match for match in summary if match]
    bench = "pass" if r2_bench.PASS_LINE in lines else "FAIL"
    if status is None:
        return bench, None, "did not end in time", errors
    if status:
        return bench, None, f"exit {status}", errors
    if len(summary) != 1:
        return bench, None, "no bank summary", errors
    counts = tuple(int(value) for value in summary[0].groups())
    cycles, opened, stated, extra, missing = counts
    if extra or missing or errors:
        return bench, counts, f"{extra} bank cycles open outside the stated enable, {missing} shut inside it", errors
    return bench, counts, None, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="r2/rtl", help="folder of the RTL sources (default %(default)s)")
    parser.add_argument("--label", default="the work tree", help="what the RTL is")
    parser.add_argument("--design", default="r2/design.json", help="design file with the bench (default %(default)s)")
    parser.add_argument("--out", default="build/r2/checks/bank_check", help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    out_dir = (ROOT / arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        bench, _ = r2_bench.read_design(ROOT / arguments.design)
        runs = [(r2_bench.test_name(plusargs), plusargs) for plusargs in bench["plusargs"]]
        binary = r2_bench.build(out_dir, bench, (ROOT / arguments.rtl).resolve(), [CHECKER], arguments.threads)
    except r2_bench.BenchError as error:
        fail(str(error))
    built = time.monotonic() - start
    results = r2_bench.run_all(binary, runs, out_dir, arguments.threads)

    print(f"bench runs on {arguments.label} with the bank enable check, built in {built:.0f} s, "
          f"ran in {time.monotonic() - start - built:.0f} s")
    print(f"{'run':<16} {'bench':<5} {'cycles':>8} {'bank cycles open':>16} {'stated':>8} {'extra':>6} "
          f"{'missing':>7} check")
    failed = []
    bench_passed = 0
    open_total = 0
    bank_cycles = 0
    for name, _ in runs:
        status, lines = results[name]
        bench_verdict, counts, problem, errors = judge(status, lines)
        bench_passed += bench_verdict == "pass"
        if counts:
            cycles, opened, stated, extra, missing = counts
            open_total += opened
            bank_cycles += cycles * STREAMS
            figures = f"{cycles:>8} {opened:>16} {stated:>8} {extra:>6} {missing:>7}"
        else:
            figures = f"{'-':>8} {'-':>16} {'-':>8} {'-':>6} {'-':>7}"
        print(f"{name:<16} {bench_verdict:<5} {figures} {'FAIL, ' + problem if problem else 'pass'}")
        for line in errors[:3]:
            print(f"  {line.strip()}")
        if problem or bench_verdict != "pass":
            failed.append(name)

    if failed:
        print(f"bank check: FAIL, {len(failed)} of {len(runs)} runs ({', '.join(failed)}); "
              f"the bench passed {bench_passed} of {len(runs)}")
        sys.exit(1)
    print(f"bank check: pass, {len(runs)} of {len(runs)} runs, the banks open on {open_total} of {bank_cycles} "
          f"bank cycles, each on its stated enable alone")


if __name__ == "__main__":
    main()
