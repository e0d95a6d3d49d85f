#!/usr/bin/env python3
"""Tied code metrics at the flush of a coded sequence, run by the testbench on a copy of the 2.0 RTL."""

import argparse
import concurrent.futures
import contextlib
import re
import shutil
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))
import mlse_model as model  # noqa: E402
import r2_bench  # noqa: E402
import numpy as np  # noqa: E402
from channel import StreamPlan, modulate  # noqa: E402
from make_cases import Case, channel, random_bits  # noqa: E402

RELEASE = "1.2"
SEED = 131

# The bench takes its run settings from the run name, and mode_change gives
# random out_ready stalls and no other condition
BENCH_RUN = "mode_change"

ZERO_FRAME = [[(0, 0)] * 4] * 4

# stream: (name, traceback whose start the tie decides, or None where the
# tie must not reach the output)
STREAMS = {
    11: ("s2_all_tied", "mode-change flush"),
    12: ("s2_even_tied", "mode-change flush"),
    13: ("s8_all_tied", "mode-change flush"),
    14: ("s2_window_tied", "mode-change flush"),
    15: ("s2_periodic_merged", None),
    16: ("s2_end_tied", None),
    17: ("s8_periodic_tied", "periodic"),
}

# Plant: the modulo comparison with its inequality term stuck at 1, used
# only for the place that loads code_quad_state
GREATER = re.compile(r"^  function automatic logic greater\(.*?^  endfunction\n", re.S | re.M)
BEST_OF_FOUR = re.compile(r"^  function automatic logic \[10:0\] best_of_four\(.*?^  endfunction\n", re.S | re.M)
INEQUALITY = re.compile(r"\(difference != 9'd0\)")
QUAD_BEST = re.compile(r"^( *)best = best_of_four\((code_store\[4\*h\], code_store\[4\*h \+ 1\], "
                       r"code_store\[4\*h \+ 2\], code_store\[4\*h \+ 3\])\);\n", re.M)
QUAD_STATE = re.compile(r"^( *)code_quad_state\[h\] <= \{1'\(h\), best\[10:9\]\};\n", re.M)


class PlantError(Exception):
    pass


# Stimulus

def zero_frames(mode, count, last_mark=0):
    return [(mode, last_mark if i == count - 1 else 0, ZERO_FRAME) for i in range(count)]


def le1m_frames(rng, symbols):
    plan = StreamPlan()
    plan.le1m(random_bits(rng, symbols))
    return plan.frames(**channel(rng, 0.0, noise=4.0))


def coded_frames(rng, info_bits, spreading):
    plan = StreamPlan()
    plan.coded_block(random_bits(rng, info_bits), spreading, start=True, end_mark=0)
    return plan.frames(**channel(rng, 0.0, noise=4.0))


# S = 8 frames in pairs, the first of each pair zero samples and the second
# a chip pattern, so that every code step has qa = 0 and only c1 counts
def s8_alternating_frames(rng, lead, pairs):
    chips, envelope = [0] * (4 * lead), [0.0] * (4 * lead)
    for bit in random_bits(rng, pairs):
        chips += [0] * 4 + ([1, 1, 0, 0] if bit else [0, 0, 1, 1])
        envelope += [0.0] * 4 + [64.0] * 4
    samples = modulate(chips, np.array(envelope), float(rng.uniform(0, 360)))
    count = len(chips) // 4
    marks = [model.MARK_START] + [0] * (count - 2) + [model.MARK_END]
    return [(model.CODED_S8, marks[i], samples[4 * i:4 * i + 4].tolist()) for i in range(count)]


def stream_frames(rng):
    frames = {}

    # S = 2, 10 frames of a block, then 3 frames of zero samples and the change to LE 1M
    frames[11] = coded_frames(rng, 20, 2) + zero_frames(model.CODED_S2, 3) + le1m_frames(rng, 16)

    # One zero frame, two code steps, leaves the four states of equal bit 0 tied
    frames[12] = coded_frames(rng, 24, 2) + zero_frames(model.CODED_S2, 1) + le1m_frames(rng, 16)

    # S = 8, a code step every second frame
    frames[13] = coded_frames(rng, 8, 8) + zero_frames(model.CODED_S8, 8) + le1m_frames(rng, 16)

    # Past the first periodic traceback, so the flush takes 32 + pos mod 32 steps
    frames[14] = coded_frames(rng, 80, 2) + zero_frames(model.CODED_S2, 3) + le1m_frames(rng, 16)

    # The tie falls on the periodic traceback at step 64, and the block ends with
    # its mark, so both tracebacks walk from states that the tie rule does not pick
    frames[15] = coded_frames(rng, 58, 2) + zero_frames(model.CODED_S2, 5, last_mark=model.MARK_END)

    frames[16] = coded_frames(rng, 20, 2) + zero_frames(model.CODED_S2, 3, last_mark=model.MARK_END)

    # Three steps of zeros tie all eight states, and qa = 0 keeps them tied along
    # paths that never merge, up to the periodic traceback at step 64
    frames[17] = s8_alternating_frames(rng, 6, 62)
    return frames


def build_case():
    case = Case(BENCH_RUN, SEED, RELEASE)
    case.setup(0, set(STREAMS))
    case.interleave(0, stream_frames(case.rng), order="random", idle=4)
    return case


# Model with the code best-state tie rule flipped

def ties_higher(metrics, states):
    nodes = list(states)
    while len(nodes) > 1:
        nodes = [a if model.greater(metrics[a], metrics[b]) else b for a, b in zip(nodes[0::2], nodes[1::2])]
    return nodes[0]


def ties_higher_in_quad(metrics, states):
    low, high = ties_higher(metrics, states[:4]), ties_higher(metrics, states[4:])
    return high if model.greater(metrics[high], metrics[low]) else low


RULES = {
    "specified": None,
    "higher": ties_higher,
    "higher in quad": ties_higher_in_quad,
}


# The code best state is the only call of the tournament over range(8); the
# GFSK calls pass lists of a half's states. The count shows that the swap
# took effect.
@contextlib.contextmanager
def tie_rule(rule):
    original = model.tournament
    calls = [0]

    def tournament(metrics, states):
        if rule and isinstance(states, range) and len(states) == 8:
            calls[0] += 1
            return rule(metrics, list(states))
        return original(metrics, states)

    model.tournament = tournament
    try:
        yield calls
    finally:
        model.tournament = original


# Every traceback of a coded sequence with its start state, the code metrics
# behind it and the number of beats it sends
@contextlib.contextmanager
def traceback_log():
    starts = []
    flush, periodic = model.StreamDecoder.flush, model.StreamDecoder.periodic

    def logged_flush(self, state, last, replaces_periodic=False):
        beats = flush(self, state, last, replaces_periodic)
        if self.mode != model.LE1M:
            kind = "end-of-block flush" if last else "mode-change flush"
            starts.append((self.stream, kind, self.steps, state, list(self.code_metrics), len(beats)))
        return beats

    def logged_periodic(self):
        beats = periodic(self)
        starts.append((self.stream, "periodic", self.steps, self.best_state, list(self.code_metrics), len(beats)))
        return beats

    model.StreamDecoder.flush, model.StreamDecoder.periodic = logged_flush, logged_periodic
    try:
        yield starts
    finally:
        model.StreamDecoder.flush, model.StreamDecoder.periodic = flush, periodic


def by_stream(words):
    beats = {}
    for word in words:
        beat = model.OutputBeat.from_word(word)
        beats.setdefault(beat.stream, []).append(beat)
    return beats


def tied_states(metrics):
    best = metrics[model.tournament(metrics, range(8))]
    return [t for t in range(8) if metrics[t] == best]


# The traceback kind that sent each beat of a stream, in order
def beat_sources(starts, stream):
    return [kind for entry_stream, kind, *_, count in starts if entry_stream == stream for _ in range(count)]


def compare_rules(case, report):
    outputs, starts = {}, {}
    for name, rule in RULES.items():
        with tie_rule(rule) as calls, traceback_log() as log:
            words, _ = model.run_case(case.regs, case.beats, release=RELEASE)
        if rule and calls[0] == 0:
            raise SystemExit(f"tie case: FAIL, the '{name}' rule never replaced the code best state")
        outputs[name], starts[name] = by_stream(words), log

    report("Tracebacks of the coded sequences (model as specified):")
    report(f"  {'stream':<6} {'traceback':<19} {'steps':>5}  {'code metrics':<31} {'tied':<15} {'start':>5} beats")
    for stream, kind, steps, state, metrics, count in starts["specified"]:
        tied = tied_states(metrics)
        report(f"  {stream:<6} {kind:<19} {steps:>5}  {' '.join(f'{m:3d}' for m in metrics):<31} "
               f"{','.join(map(str, tied)):<15} {state:>5} {count}")

    report("")
    report("Beats of each stream that change when the code best state's ties are flipped:")
    report(f"  {'stream':<6} {'case':<19} {'beats':>5}  {'higher':<24} {'higher in quad':<24} expected")
    problems = []
    for stream, (name, decided) in STREAMS.items():
        specified = outputs["specified"].get(stream, [])
        sources = beat_sources(starts["specified"], stream)
        if not specified:
            problems.append(f"stream {stream} sends no beat")
        if len(sources) != len(specified):
            problems.append(f"stream {stream}: {len(specified)} beats but {len(sources)} from coded tracebacks")
        cells = []
        for rule in ("higher", "higher in quad"):
            other = outputs[rule].get(stream, [])
            changed = [i for i in range(max(len(specified), len(other)))
                       if i >= len(specified) or i >= len(other) or specified[i] != other[i]]
            kinds = sorted({sources[i] for i in changed if i < len(sources)})
            cells.append(f"{', '.join(str(i + 1) for i in changed)} ({', '.join(kinds)})" if changed else "none")
            if decided and (not changed or kinds != [decided]):
                problems.append(f"stream {stream} ({name}) with ties to the {rule}: changed beats "
                                f"{cells[-1]}, expected beats of the {decided} alone")
            if not decided and changed:
                problems.append(f"stream {stream} ({name}) changes with ties to the {rule}: beats {cells[-1]}")
        want = f"{decided} beats" if decided else "none"
        report(f"  {stream:<6} {name:<19} {len(specified):>5}  {cells[0]:<24} {cells[1]:<24} {want}")
        mine = [entry for entry in starts["specified"] if entry[0] == stream and entry[1] == decided]
        if decided and not any(len(tied_states(entry[4])) > 1 for entry in mine):
            problems.append(f"stream {stream} ({name}) has no tie at a {decided}")

    report("")
    report("First changed beat of each stream, as specified and with ties to the higher index in a quad:")
    for stream, (name, decided) in STREAMS.items():
        pairs = zip(outputs["specified"].get(stream, []), outputs["higher in quad"].get(stream, []))
        for index, (beat, other) in enumerate(pairs):
            if beat != other:
                report(f"  stream {stream} beat {index + 1}: {beat.count} bits {beat.data:04x} against "
                       f"{other.count} bits {other.data:04x}")
                break
    return outputs, problems


# Plant

def plant_tie(rtl_dir, out_dir):
    copy = out_dir / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl_dir, copy)
    path = copy / "mlse_acs_array.sv"
    text = path.read_text()

    def only(pattern, where, what):
        found = list(pattern.finditer(where))
        if len(found) != 1:
            raise PlantError(f"{what} found {len(found)} times in {path}, exactly 1 expected")
        return found[0]

    greater = only(GREATER, text, "function greater")
    best = only(BEST_OF_FOUR, text, "function best_of_four")
    quad_best = only(QUAD_BEST, text, "the best_of_four call on code_store")
    quad_state = only(QUAD_STATE, text, "the load of code_quad_state")
    only(INEQUALITY, greater.group(0), "the inequality term of greater")

    stuck = INEQUALITY.sub("1'b1", greater.group(0)).replace("logic greater(", "logic greater_tied(")
    quad = best.group(0).replace("best_of_four(", "best_of_four_tied(").replace("greater(", "greater_tied(")
    place = ("  function automatic logic [1:0] place_tied(input logic [8:0] m0, input logic [8:0] m1,\n"
             "                                            input logic [8:0] m2, input logic [8:0] m3);\n"
             "    logic [10:0] best;\n"
             "    best = best_of_four_tied(m0, m1, m2, m3);\n"
             "    return best[10:9];\n"
             "  endfunction\n")
    state = (f"{quad_state.group(1)}code_quad_state[h] <= {{1'(h), place_tied({quad_best.group(2)})}};\n")

    edits = sorted([(best.end(), best.end(), "\n" + stuck + "\n" + quad + "\n" + place),
                    (quad_state.start(), quad_state.end(), state)], reverse=True)
    for start, end, new in edits:
        text = text[:start] + new + text[end:]
    path.write_text(text)
    print(f"planted in {path}: {quad_state.group(0).strip()} -> {state.strip()}, "
          f"with greater_tied returning ~difference[8]")
    return copy


# Bench

def run_bench(binary, case_root, log_path):
    """'pass', 'fail' (BENCH FAIL on mismatched beats) or 'broken', and the detail."""
    plusargs = f"+test={BENCH_RUN} +cases={case_root}"
    status, lines = r2_bench.run(binary, plusargs, log_path)
    if status is None:
        return "broken", f"did not end within {r2_bench.RUN_TIMEOUT} s, see {log_path}"
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if len(verdicts) != 1:
        return "broken", f"{len(verdicts)} BENCH lines (exit {status}), see {log_path}"
    if verdicts[0] == r2_bench.PASS_LINE:
        if status:
            return "broken", f"BENCH PASS printed but the simulation exited {status}"
        summary = [line for line in lines if line.startswith(f"{BENCH_RUN}: ")]
        return "pass", summary[-1] if summary else "BENCH PASS"
    errors = [line.strip() for line in lines if line.startswith("ERROR")]
    if not errors:
        return "broken", f"{verdicts[0]} without an ERROR line, see {log_path}"
    mismatches = [line for line in errors if "mismatch" in line]
    kind = "fail" if mismatches else "broken"
    return kind, (f"{verdicts[0]}, {len(mismatches)} of {len(errors)} errors shown are mismatches; "
                    f"first: {errors[0]}")


# The frames of one stream alone, with its own expected beats
def single_stream(case, stream, rule=None):
    alone = Case(BENCH_RUN, SEED, RELEASE)
    alone.regs = list(case.regs)
    alone.beats = [(phase, beat) for phase, beat in case.beats if beat.stream == stream]
    with tie_rule(rule):
        alone.run()
    return alone


def write_cases(out_dir, rule=None):
    """Case folders of all streams together and of each stream alone, as (run, root, stream, rule)."""
    suffix = "_quad" if rule else ""
    kind = "higher in quad" if rule else "specified"
    with tie_rule(rule):
        case = build_case()
        case.run()
    case.write(out_dir / f"cases{suffix}")
    runs = [("all streams", out_dir / f"cases{suffix}", None, kind)]
    whole = by_stream(case.expected)
    for stream in STREAMS:
        alone = single_stream(case, stream, rule)
        if by_stream(alone.expected).get(stream) != whole.get(stream):
            raise SystemExit(f"tie case: FAIL, stream {stream} alone gives other beats than in the whole case")
        alone.write(out_dir / f"stream_{stream}{suffix}")
        runs.append((f"stream {stream}", out_dir / f"stream_{stream}{suffix}", stream, kind))
    return case, runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="r2/rtl", help="folder of the level's RTL (default %(default)s)")
    parser.add_argument("--design", default="r2/design.json", help="design file with the bench")
    parser.add_argument("--out", default="build/r2/checks/ties/case", help="case, build and log folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--plant", action="store_true",
                        help="run on a copy of the RTL whose code_quad_state takes ties to the higher index")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the case, and each stream whose tie reaches the ports, fails")
    parser.add_argument("--model-only", action="store_true", help="write the cases and the model comparison only")
    arguments = parser.parse_args()

    out_dir = (ROOT / arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    lines = []

    def report(text):
        print(text)
        lines.append(text)

    # Case files and the model's comparison
    case, runs = write_cases(out_dir)
    report(case.summary())
    _, problems = compare_rules(case, report)
    (out_dir / "model.txt").write_text("\n".join(lines) + "\n")
    if problems:
        for problem in problems:
            print(f"tie case: FAIL, {problem}")
        sys.exit(1)

    # On the planted copy the same stimulus also runs against the beats of ties to
    # the higher index in a quad, which tells a tie-rule difference from any other
    if arguments.plant:
        runs += write_cases(out_dir, ties_higher_in_quad)[1]
    if arguments.model_only:
        return

    rtl_dir = (ROOT / arguments.rtl).resolve()
    label = arguments.rtl
    try:
        bench, _ = r2_bench.read_design(ROOT / arguments.design)
        if arguments.plant:
            rtl_dir = plant_tie(rtl_dir, out_dir)
            label = f"{arguments.rtl} with code_quad_state's ties to the higher index"
        started = time.monotonic()
        binary = r2_bench.build(out_dir, bench, rtl_dir, [], max(1, arguments.threads))
    except (r2_bench.BenchError, PlantError) as error:
        print(f"{'tie mutant' if arguments.expect_fail else 'tie case'}: FAIL, {error}")
        sys.exit(1)
    print(f"bench built on {rtl_dir} in {time.monotonic() - started:.0f} s")

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        futures = {(name, kind): pool.submit(run_bench, binary, root, out_dir / f"bench_{root.name}.log")
                   for name, root, _, kind in runs}
        results = {key: future.result() for key, future in futures.items()}

    # Verdicts against the specified beats, and what each run should give
    print(f"bench runs on {label} (+test={BENCH_RUN}):")
    print(f"  {'run':<12} {'case':<19} {'expected beats':<15} {'wanted':<6} {'verdict':<7} detail")
    wrong = []
    for name, _, stream, kind in runs:
        verdict, detail = results[name, kind]
        decided = STREAMS[stream][1] if stream is not None else "any"
        if kind != "specified":
            wanted = "info"
        elif arguments.expect_fail:
            wanted = "fail" if decided else "pass"
        else:
            wanted = "pass"
        title = STREAMS[stream][0] if stream is not None else ""
        print(f"  {name:<12} {title:<19} {kind:<15} {wanted:<6} {verdict:<7} {detail}")
        if wanted != "info" and verdict != wanted:
            wrong.append(name)

    verdict, detail = results["all streams", "specified"]
    if arguments.expect_fail:
        if wrong:
            print(f"tie mutant: FAIL, on {label} {', '.join(wrong)} did not give the wanted verdict")
            sys.exit(1)
        failed = sum(1 for name, _, stream, kind in runs
                     if stream is not None and kind == "specified" and results[name, kind][0] == "fail")
        print(f"tie mutant: PASS, the case fails on {label} ({detail}), "
              f"and {failed} of {len(STREAMS)} streams fail alone")
        return
    if wrong:
        print(f"tie case: FAIL on {label}: {', '.join(wrong)} did not pass; {detail}")
        sys.exit(1)
    print(f"tie case: PASS on {label}, all streams together and each alone: {detail}")


if __name__ == "__main__":
    main()
