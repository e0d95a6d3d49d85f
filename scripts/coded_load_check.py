#!/usr/bin/env python3
"""Every release 1.2 bench run on the patched RTL with the coded load check bound into the context store."""

import argparse
import hashlib
import json
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from le1m_load_check import PASS_LINE, RUN_TIMEOUT, build, default_cases, faulted_copy, read_design, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "eco/coded/design.json"
CHECKER = ROOT / "eco/coded/load_check.sv"
CASES = ROOT / "eco/coded/cases"
MESSAGE = "load check:"
SUMMARY = re.compile(r"load check: (\d+) of (\d+) coded loads seen, (\d+) differ; "
                     r"(\d+) of (\d+) LE 1M loads seen, (\d+) differ")
LABEL = "coded load check"
# The simulator stops at its first $error by default, and the check should list every load
ERROR_LIMIT = "+verilator+error+limit+10000"


# A run passes only with exit 0, the bench's pass line, no message of the
# check and its closing line with every load of both records seen and none
# differing. The check fired when it printed a message of its own.
def judge(status, log_path):
    lines = log_path.read_text(errors="replace").splitlines()
    fired = [line.strip() for line in lines if MESSAGE in line and not SUMMARY.search(line)]
    counts = [SUMMARY.search(line) for line in lines if SUMMARY.search(line)]
    tally = ""
    if len(counts) == 1:
        coded_seen, coded_total, coded_differ, le_seen, le_total, le_differ = map(int, counts[0].groups())
        tally = (f"coded {coded_seen}/{coded_total} seen, {coded_differ} differ; "
                 f"LE 1M {le_seen}/{le_total} seen, {le_differ} differ")
    verdicts = [line for line in lines if line.startswith("BENCH")]
    bench = verdicts[0] if verdicts else "no BENCH line"
    if fired:
        return False, fired, f"{bench}; {tally or 'no closing line'}; {len(fired)} messages, first: {fired[0]}"
    if status == "timeout":
        return False, fired, f"no end after {RUN_TIMEOUT} s"
    if status != 0:
        return False, fired, f"exit {status}: " + (lines[-1] if lines else "no output")
    if PASS_LINE not in lines:
        return False, fired, bench
    if len(counts) != 1:
        return False, fired, f"{len(counts)} closing lines of the load check"
    if coded_seen != coded_total or le_seen != le_total or coded_differ or le_differ:
        return False, fired, tally
    return True, fired, f"{PASS_LINE}, {tally}"


# The messages drop the folder, so that a clean and a faulted run compare line for line
def messages(fired):
    return {re.sub(r"^.*?load check:", "load check:", line) for line in fired}


def stamp(rtl_dir):
    digest = hashlib.sha256()
    for path in sorted(rtl_dir.glob("*.sv")) + [CHECKER, Path(__file__)] + sorted(CASES.glob("*/*.hex")):
        digest.update(path.name.encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def check_all(rtl_dir, out_dir, threads, design=DESIGN, source="coded-src", cases=None):
    (out_dir / "runs").mkdir(parents=True, exist_ok=True)
    bench, sources, runs = read_design(rtl_dir, LABEL, design, source)
    if cases:
        runs = default_cases(runs, cases, LABEL)
    names = [run_args[0].split("=", 1)[1] for run_args in runs]

    start = time.monotonic()
    binary = build(out_dir, bench, sources, threads, checker=CHECKER, label=LABEL)
    print(f"built from {rtl_dir} in {time.monotonic() - start:.0f} s")

    logs = [out_dir / "runs" / f"{name}.log" for name in names]
    with ThreadPoolExecutor(max_workers=threads) as pool:
        results = list(pool.map(run, [binary] * len(runs), [args + [ERROR_LIMIT] for args in runs], logs))

    outcome = {}
    for name, log_path, (status, seconds) in zip(names, logs, results):
        ok, fired, line = judge(status, log_path)
        outcome[name] = {"pass": ok, "messages": sorted(messages(fired)), "seconds": round(seconds, 1)}
        print(f"{name:16} {'pass' if ok else 'FAIL'} {seconds:6.1f} s  {line}")
    print(f"{LABEL}: {sum(o['pass'] for o in outcome.values())} of {len(runs)} runs passed in "
          f"{time.monotonic() - start:.0f} s")
    return outcome


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="build/coded/src/rtl", help="patched RTL (default %(default)s)")
    parser.add_argument("--fault", help="patch applied to a copy of the RTL; the check must then give a "
                                        "message that the RTL without it does not give")
    parser.add_argument("--clean", default="build/coded/load_check/clean",
                        help="work folder of the run without the fault (default %(default)s)")
    parser.add_argument("--out", help="work folder (default: the clean one)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--design", default=str(DESIGN.relative_to(ROOT)), help="design file (default %(default)s)")
    parser.add_argument("--source", default="coded-src", help="make target that writes the bench")
    parser.add_argument("--cases", help="case folder for runs that name none, where its files are the same")
    arguments = parser.parse_args()
    level = {"design": ROOT / arguments.design, "source": arguments.source, "cases": arguments.cases}

    rtl_dir = (ROOT / arguments.rtl).resolve()
    clean_dir = (ROOT / arguments.clean).resolve()
    record = clean_dir / "outcome.json"
    if not arguments.fault:
        outcome = check_all(rtl_dir, clean_dir, arguments.threads, **level)
        record.write_text(json.dumps({"stamp": stamp(rtl_dir), "runs": outcome}, indent=1))
        return 0 if all(o["pass"] for o in outcome.values()) else 1

    # The clean outcome is reused while the RTL, the check and the cases are as they were
    clean = json.loads(record.read_text()) if record.is_file() else {}
    if clean.get("stamp") != stamp(rtl_dir):
        print(f"{LABEL}: no current run without the fault in {clean_dir}, running it first")
        clean = {"runs": check_all(rtl_dir, clean_dir, arguments.threads, **level)}
        record.write_text(json.dumps({"stamp": stamp(rtl_dir), "runs": clean["runs"]}, indent=1))

    out_dir = (ROOT / (arguments.out or f"build/coded/load_check/{Path(arguments.fault).stem}")).resolve()
    (out_dir / "runs").mkdir(parents=True, exist_ok=True)
    faulted = faulted_copy(rtl_dir, (ROOT / arguments.fault).resolve(), out_dir, LABEL)
    outcome = check_all(faulted, out_dir, arguments.threads, **level)
    caught = []
    for name, result in outcome.items():
        new = sorted(set(result["messages"]) - set(clean["runs"][name]["messages"]))
        if new:
            caught.append(name)
            print(f"{name}: {len(new)} messages beyond the RTL without the fault, first: {new[0]}")
    print(f"{LABEL}: fault {arguments.fault} {'caught' if caught else 'not caught'} in {len(caught)} of "
          f"{len(outcome)} runs")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
