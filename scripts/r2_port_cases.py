#!/usr/bin/env python3
"""Port-level directed cases of the 2.0 level on a copy of its RTL."""

import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import r2_bench  # noqa: E402

ROOT = r2_bench.ROOT
TIMESCALE = "1ns/1ps"
RUN_TIMEOUT = 240

BENCHES = {
    "ports": {"top": "port_cases_tb", "files": ["tests/r2/ports/port_cases_tb.sv"]},
    "race": {"top": "reg_race_tb", "files": ["tests/r2/ports/reg_race_tb.sv"]},
    "load": {"top": "flush_load_tb", "files": ["tests/r2/ports/flush_load_tb.sv"]},
    "pick": {"top": "pick_order_tb", "files": ["tests/r2/ports/pick_order_tb.sv"]},
}

CASES = [
    ("table_reset", "ports"),
    ("enable_toggle", "ports"),
    ("reg_reset_race", "race"),
    ("flush_in_step", "ports"),
    ("flush_in_step_shuffled", "ports"),
    ("stream_symmetry", "ports"),
    ("flush_all_streams", "load"),
    ("pick_order", "pick"),
]

# Internal signals that the race bench reads by hierarchical name
PROBES = ["dut.u_regs.core_ack", "dut.u_regs.core_rdata", "dut.u_regs.access"]

VERDICT = re.compile(r"^CASE (\S+) (PASS|FAIL: .+)$")

# The mode-change branch of the scheduler's stream bank, which clears the
# stream's position and window
MODE_FLUSH_BRANCH = re.compile(r"( *end else if \(accept_here && )job_flush(\) begin\n(?: *//.*\n)* *pos_q +<= 6'd0;)")

# The set-aside pick and the round-robin step that looks above the stream
# last served
PICK_CALL = re.compile(r"assign stream_pick = round_robin\(pick_request, pick_behind\);")
AFTER_STEP = re.compile(r"after = lowest\(request & ~behind & ~Streams'\(1\)\);")
ROUND_ROBIN = re.compile(r"( *)function automatic logic \[8:0\] round_robin\(.*?endfunction\n", re.S)

# The traceback unit's job start, walk step and end of walk
JOB_START = re.compile(r"^( *)assign start_job = tb_valid & tb_ready;\n", re.M)
WALK_STEP = re.compile(r"(end else if \(phase == Prepare \|\| )(phase == Walk)(\) begin)")
WALK_END = re.compile(r"(Walk: +if \()(remaining == 7'd1)(\) phase <= Emit;)")


def build_bench(name, rtl_dir, out_dir, threads):
    bench = dict(BENCHES[name], timescale=TIMESCALE)
    started = time.monotonic()
    try:
        binary = r2_bench.build(out_dir / name, bench, rtl_dir, [], threads)
        return binary, None, time.monotonic() - started
    except r2_bench.BenchError as error:
        return None, build_failure(name, out_dir / name / "build.log", error), time.monotonic() - started


# A probe that the RTL no longer has stops the build, and the message names it
def build_failure(name, log_path, error):
    text = log_path.read_text(errors="replace") if log_path.is_file() else ""
    missing = sorted(set(re.findall(r"Can't find definition of .* in dotted \S+: '([^']+)'", text)))
    if missing:
        return (f"internal signal not found in the RTL: {', '.join(missing)} "
                f"(the case probes {', '.join(PROBES)}), see {log_path}")
    return str(error)


# Copies the RTL and makes one stream's bank take every accepted traceback
# for a mode-change flush
def plant_mode_flush(rtl_dir, out_dir, stream):
    copy = out_dir / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl_dir, copy)
    path = copy / "mlse_scheduler.sv"
    text = path.read_text()
    bank = text.find("begin : stream_bank")
    found = [match for match in MODE_FLUSH_BRANCH.finditer(text) if bank >= 0 and match.start() > bank]
    if len(found) != 1:
        raise SystemExit(f"plant: the mode-change branch of stream_bank was found {len(found)} times in {path}, "
                         "exactly 1 expected")
    match = found[0]
    planted = f"{match.group(1)}(job_flush || s == {stream}){match.group(2)}"
    path.write_text(text[:match.start()] + planted + text[match.end():])
    print(f"planted in {path}: {match.group(0).splitlines()[0].strip()} -> {planted.splitlines()[0].strip()}")
    return copy


# Copies the RTL and holds one stream's bit at 0 in the set-aside pick's
# search above the stream last served, so that the pick reaches that stream
# only when it wraps round to the lowest request
def plant_pick_mask(rtl_dir, out_dir, stream):
    copy = out_dir / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl_dir, copy)
    path = copy / "mlse_scheduler.sv"
    text = path.read_text()
    for name, pattern in (("the set-aside pick", PICK_CALL), ("the round-robin function", ROUND_ROBIN)):
        found = len(pattern.findall(text))
        if found != 1:
            raise SystemExit(f"plant: {name} was found {found} times in {path}, exactly 1 expected")
    function = ROUND_ROBIN.search(text)
    if len(AFTER_STEP.findall(function.group(0))) != 1:
        raise SystemExit(f"plant: the search above the last served was not found exactly once in {path}")
    planted = AFTER_STEP.sub(f"after = lowest(request & ~behind & ~Streams'(1) & ~(Streams'(1) << {stream}));",
                             function.group(0).replace("round_robin(", "round_robin_planted("))
    text = text[:function.end()] + planted + text[function.end():]
    text = PICK_CALL.sub("assign stream_pick = round_robin_planted(pick_request, pick_behind);", text)
    path.write_text(text)
    print(f"planted in {path}: stream_pick searches above the last served without stream {stream}")
    return copy


# Copies the RTL and lets the traceback unit walk an end-of-block flush one
# step every few cycles instead of every cycle, so that each flush holds the
# unit for longer than the bound allows for each other flush in flight
def plant_slow_flush(rtl_dir, out_dir, step_cycles):
    if not 2 <= step_cycles <= 16:
        raise SystemExit(f"plant: {step_cycles} cycles a walk step, 2 to 16 expected")
    copy = out_dir / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl_dir, copy)
    path = copy / "mlse_traceback.sv"
    text = path.read_text()
    for name, pattern in (("job start", JOB_START), ("walk step", WALK_STEP), ("end of walk", WALK_END)):
        found = len(pattern.findall(text))
        if found != 1:
            raise SystemExit(f"plant: the {name} of the traceback unit was found {found} times in {path}, "
                             "exactly 1 expected")
    text = JOB_START.sub(lambda match: (
        f"{match.group(0)}{match.group(1)}logic [3:0] walk_wait;\n"
        f"{match.group(1)}always_ff @(posedge clk) walk_wait <= start_job || walk_wait == 4'd{step_cycles - 1} "
        "? 4'd0 : walk_wait + 4'd1;\n"
        f"{match.group(1)}wire walk_go = !job_last || walk_wait == 4'd0;\n"), text)
    text = WALK_STEP.sub(r"\1(\2 && walk_go)\3", text)
    text = WALK_END.sub(r"\1\2 && walk_go\3", text)
    path.write_text(text)
    print(f"planted in {path}: an end-of-block flush walks one step every {step_cycles} cycles")
    return copy


def run_case(binary, case, log_path):
    command = [str(binary), f"+case={case}"]
    started = time.monotonic()
    with log_path.open("w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - started
    lines = log_path.read_text(errors="replace").splitlines()
    return judge(case, status, lines, log_path), figures(lines), seconds


def judge(case, status, lines, log_path):
    if status is None:
        return False, f"timed out after {RUN_TIMEOUT} s, see {log_path}"
    verdicts = [line for line in lines if line.startswith("CASE ")]
    if not verdicts:
        return False, f"no verdict line (exit {status}), see {log_path}"
    if len(verdicts) > 1:
        return False, f"{len(verdicts)} verdict lines, see {log_path}"
    match = VERDICT.match(verdicts[0])
    if not match or match.group(1) != case:
        return False, f"unparsed verdict '{verdicts[0]}'"
    if match.group(2) == "PASS":
        if status != 0:
            return False, f"PASS printed but the simulation exited {status}"
        return True, "PASS"
    return False, match.group(2)[len("FAIL: "):]


def figures(lines):
    found = [line[len("FIGURES "):] for line in lines if line.startswith("FIGURES ")]
    return found[-1] if found else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="r2/rtl", help="folder of the level's RTL")
    parser.add_argument("--label", default="", help="name of the RTL in the printout")
    parser.add_argument("--out", default="build/r2/checks/port_cases", help="build and log folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--case", action="append", dest="cases", metavar="NAME",
                        help="run this case only (repeatable); all cases by default")
    parser.add_argument("--plant-mode-flush", type=int, metavar="STREAM",
                        help="run on a copy of the RTL whose bank of STREAM treats every accepted traceback "
                             "as a mode-change flush")
    parser.add_argument("--plant-pick-mask", type=int, metavar="STREAM",
                        help="run on a copy of the RTL whose set-aside pick skips STREAM in its search above the "
                             "stream last served")
    parser.add_argument("--plant-slow-flush", type=int, metavar="CYCLES",
                        help="run on a copy of the RTL whose traceback unit walks an end-of-block flush one step "
                             "every CYCLES cycles")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when every case runs and fails with its own verdict")
    arguments = parser.parse_args()

    known = [case for case, _ in CASES]
    unknown = [case for case in arguments.cases or [] if case not in known]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}, the cases are {', '.join(known)}")
    cases = [(case, bench) for case, bench in CASES if not arguments.cases or case in arguments.cases]
    benches = sorted({bench for _, bench in cases})

    rtl_dir = (ROOT / arguments.rtl).resolve()
    out_dir = (ROOT / arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    label = arguments.label or arguments.rtl
    if arguments.plant_mode_flush is not None:
        rtl_dir = plant_mode_flush(rtl_dir, out_dir, arguments.plant_mode_flush)
        label = f"{label} with stream {arguments.plant_mode_flush} flushing on every traceback"
    if arguments.plant_pick_mask is not None:
        if arguments.plant_mode_flush is not None:
            parser.error("plant one fault at a time")
        rtl_dir = plant_pick_mask(rtl_dir, out_dir, arguments.plant_pick_mask)
        label = f"{label} with stream {arguments.plant_pick_mask} skipped above the last served in the set-aside pick"
    if arguments.plant_slow_flush is not None:
        if arguments.plant_mode_flush is not None or arguments.plant_pick_mask is not None:
            parser.error("plant one fault at a time")
        rtl_dir = plant_slow_flush(rtl_dir, out_dir, arguments.plant_slow_flush)
        label = f"{label} with end-of-block flushes walked one step every {arguments.plant_slow_flush} cycles"
    threads = max(1, arguments.threads)
    print(f"port cases on {rtl_dir} ({label}), {threads} threads, output in {out_dir}")
    if "race" in benches:
        print(f"race probes: {', '.join(PROBES)}")

    # The benches build side by side and share the threads
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(benches)) as pool:
        builds = {name: pool.submit(build_bench, name, rtl_dir, out_dir, max(1, threads // len(benches)))
                  for name in benches}
        builds = {name: future.result() for name, future in builds.items()}
    for name, (binary, error, seconds) in builds.items():
        print(f"build {name}: {'done' if binary else 'FAIL'} in {seconds:.0f} s" + (f", {error}" if error else ""))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {}
        for case, bench in cases:
            binary, error, _ = builds[bench]
            if binary is None:
                results[case] = ((False, f"build failed: {error}"), "", 0.0, False)
            else:
                futures[case] = pool.submit(run_case, binary, case, out_dir / f"{case}.log")
        for case, future in futures.items():
            verdict, figure_text, seconds = future.result()
            results[case] = (verdict, figure_text, seconds, True)

    rows = []
    for case, _ in cases:
        (passed, reason), figure_text, seconds, ran = results[case]
        verdict = "PASS" if passed else f"FAIL: {reason}"
        print(f"{case:24} {verdict}")
        print(f"{'':24} {seconds:.0f} s  {figure_text}")
        rows.append("\t".join([case, "PASS" if passed else "FAIL", reason, f"{seconds:.1f}", figure_text]))
    (out_dir / "results.tsv").write_text("case\tverdict\treason\tseconds\tfigures\n" + "\n".join(rows) + "\n")

    passed = sum(1 for case, _ in cases if results[case][0][0])
    failed = len(cases) - passed
    elapsed = time.monotonic() - started
    print(f"port cases ({label}): {passed} passed, {failed} failed in {elapsed:.0f} s")

    if arguments.expect_fail:
        unseen = [case for case, _ in cases if results[case][0][0] or not results[case][3]
                  or results[case][0][1].startswith(("timed out", "no verdict", "unparsed", "PASS printed"))]
        if unseen:
            print(f"port cases expected to fail ({label}): FAIL, not failed by their own verdict: "
                  f"{', '.join(unseen)}")
            return 1
        print(f"port cases expected to fail ({label}): PASS, {len(cases)} of {len(cases)} cases fail")
        return 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
