#!/usr/bin/env python3
"""LE 1M packets decoded on a slow phase loop, run by the testbench on a copy of the 2.0 RTL.

With the loop's gains turned down, the bits decided after each LE 1M load
follow the loaded f and theta, so that an estimate other than the
specified one shows in out_data.
"""

import argparse
import concurrent.futures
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
from make_cases import (CONTROL, PREAMBLE_A, PREAMBLE_B, Case, case_table, channel, le1m_packet,  # noqa: E402
                        noise_lead, random_bits, stream_bits)

RELEASE = "1.2"
SEED = 141

# The bench takes its run settings from the run name; le1m_offset gives
# random out_ready stalls of 1 to 64 cycles and no other condition
BENCH_RUN = "le1m_offset"

# The default control word with the proportional gain at 1/8 and the
# integral gain at 1/256 of the frame's phase error
SLOW = model.Control(bm_shift=CONTROL.bm_shift, soft2_shift=CONTROL.soft2_shift,
                     soft8_shift=CONTROL.soft8_shift, kp_shift=3, ki_shift=8, kf_shift=CONTROL.kf_shift)

# stream: carrier offset in Hz; each stream sends two marked packets,
# polarity A first on even streams and B first on odd ones
OFFSETS = {40: 150e3, 41: -150e3, 42: 120e3, 43: -120e3, 44: 90e3, 45: -90e3,
           46: 60e3, 47: -60e3, 48: 30e3, 49: -30e3, 50: 10e3, 51: -10e3}
PACKETS = 2
PAYLOAD = 96
NOISE = 6.0
LEAD_FRAMES = (2, 12)
TAIL_FRAMES = 24

# Moves of the loaded estimate that the case must show at the ports
F_MOVE = 24
THETA_MOVE = 128

# Plant: the enable of the estimator's accumulate flag inverted
MAC_ON_ENABLE = re.compile(r"(if \(!rst_q\) begin\n *mac_on <= 1'b0;\n *end else if \()c5_now(\) begin)")


class PlantError(Exception):
    pass


# Stimulus

def stream_frames(rng):
    """Frames of every stream, and where each packet's symbols start in its stream."""
    frames, packets = {}, {}
    for stream, offset in OFFSETS.items():
        frames[stream], packets[stream] = [], []
        for p in range(PACKETS):
            preamble = PREAMBLE_A if (stream + p) % 2 == 0 else PREAMBLE_B
            plan = le1m_packet(preamble + random_bits(rng, PAYLOAD))
            frames[stream] += noise_lead(rng, int(rng.integers(*LEAD_FRAMES)), model.LE1M, NOISE)
            packets[stream].append((4 * len(frames[stream]), plan.blocks[0][2]))
            frames[stream] += plan.frames(**channel(rng, offset, noise=NOISE))
        frames[stream] += noise_lead(rng, TAIL_FRAMES, model.LE1M, NOISE)
    return frames, packets


def build_case():
    case = Case(BENCH_RUN, SEED, RELEASE)
    case.setup(0, set(OFFSETS), control=SLOW)
    frames, packets = stream_frames(case.rng)
    case.interleave(0, frames, order="random", idle=4)
    return case, frames, packets


# Model variants: the loaded estimate moved, and the fault of the plant

class MovedEstimate(model.StreamDecoder):
    """Each LE 1M load's f and theta moved by fixed amounts."""
    f_move = 0
    theta_move = 0

    def estimate(self, raw, mark, trace=None):
        before = self.loads
        super().estimate(raw, mark, trace)
        if self.loads > before:
            self.freq = model.sat(self.freq + self.f_move, -2048, 2047)
            self.theta = (self.theta + self.theta_move) % 4096


class EarlySum(model.StreamDecoder):
    """The estimator with its accumulate flag loaded off the symbol cycle.

    The marked frame's sum S is then left at its symbol-2 term, shifted
    right by 3 and turned into the right half plane, and the next frame's
    imaginary part misses its z(2) z*(0) term.
    """

    def estimate(self, raw, mark, trace=None):
        z = [model.reduce(c[model.ESTIMATE_PATTERN]) for c in raw]
        if mark == model.MARK_START:
            super().estimate(raw, mark, trace)
            re_part, im_part = model.times_conj(z[2], z[0])
            x, y = re_part >> 3, im_part >> 3
            if x < 0:
                x, y = -x, -y
            z2, z3, _, fit_a, fit_b = self.partial
            self.partial = (z2, z3, (x, y), fit_a, fit_b)
            return
        if self.pending:
            z2, z3, partial, fit_a, fit_b = self.partial
            self.partial = (z2, z3, (partial[0], partial[1] - model.times_conj(z[2], z[0])[1]), fit_a, fit_b)
        super().estimate(raw, mark, trace)


def decode_alone(stream, frames, decoder=model.StreamDecoder, **settings):
    decoder = decoder(stream, release=RELEASE)
    decoder.load_log = []
    for name, value in settings.items():
        setattr(decoder, name, value)
    table, beats = case_table(), []
    for mode, mark, samples in frames:
        beats += decoder.frame(samples, mode, mark, table, SLOW)
    return decoder, beats


def packet_bits(beats, packets):
    bits = stream_bits(beats)
    return [bits[start:start + len(sent)] for start, sent in packets]


def by_stream(words):
    beats = {}
    for word in words:
        beat = model.OutputBeat.from_word(word)
        beats.setdefault(beat.stream, []).append(beat)
    return beats


VARIANTS = {
    f"f +{F_MOVE}": (MovedEstimate, {"f_move": F_MOVE}),
    f"f -{F_MOVE}": (MovedEstimate, {"f_move": -F_MOVE}),
    f"theta +{THETA_MOVE}": (MovedEstimate, {"theta_move": THETA_MOVE}),
    f"theta -{THETA_MOVE}": (MovedEstimate, {"theta_move": -THETA_MOVE}),
    "early sum": (EarlySum, {}),
}
REQUIRED = (f"f +{F_MOVE}", f"f -{F_MOVE}")


def check_model(case, frames, packets, report):
    """The case's beats, the decoding of each packet and the packets each variant changes."""
    problems = []
    whole = by_stream(case.expected)
    report(f"Packets on the slow loop (kp_shift {SLOW.kp_shift}, ki_shift {SLOW.ki_shift}), "
           f"noise {NOISE}, {PAYLOAD} payload symbols:")
    report(f"  {'stream':<6} {'offset':>8}  {'loads (theta, f)':<26} {'errors':<7} "
           + " ".join(f"{name:<12}" for name in VARIANTS))
    changed = {name: 0 for name in VARIANTS}
    for stream, offset in OFFSETS.items():
        decoder, beats = decode_alone(stream, frames[stream])
        if beats != whole.get(stream, []):
            problems.append(f"stream {stream} alone gives other beats than in the whole case")
        if decoder.loads != PACKETS:
            problems.append(f"stream {stream} loads {decoder.loads} times, not {PACKETS}")
        mine = packet_bits(beats, packets[stream])
        errors = []
        for (_, sent), got in zip(packets[stream], mine):
            if len(got) != len(sent):
                problems.append(f"stream {stream}: a packet of {len(sent)} symbols has {len(got)} bits out")
            errors.append(sum(a != b for a, b in zip(got[8:], sent[8:])))
        if any(errors):
            problems.append(f"stream {stream} decodes its packets with {errors} errors")
        cells = []
        for name, (variant, settings) in VARIANTS.items():
            _, other = decode_alone(stream, frames[stream], variant, **settings)
            moved = [sum(a != b for a, b in zip(x, y)) + abs(len(x) - len(y))
                     for x, y in zip(packet_bits(other, packets[stream]), mine)]
            changed[name] += sum(1 for m in moved if m)
            cells.append(",".join(map(str, moved)))
        loads = " ".join(f"({load.theta},{load.freq})" for load in decoder.load_log)
        report(f"  {stream:<6} {offset / 1e3:>+7.0f}k  {loads:<26} {','.join(map(str, errors)):<7} "
               + " ".join(f"{cell:<12}" for cell in cells))
    total = len(OFFSETS) * PACKETS
    report("  (errors: payload bits decoded wrong; each variant: bits of each packet that change)")
    report("Packets whose decided bits change: "
           + ", ".join(f"{name} {count} of {total}" for name, count in changed.items()))
    for name in REQUIRED:
        if not changed[name]:
            problems.append(f"no packet changes with the loaded estimate's {name}")
    return problems


def write_case(out_dir, name, decoder=None):
    """The whole case, with the beats of the model or of one of its variants."""
    case, frames, packets = build_case()
    if decoder is None:
        case.run()
    else:
        original = model.StreamDecoder
        model.StreamDecoder = decoder
        try:
            case.run()
        finally:
            model.StreamDecoder = original
    case.write(out_dir / name)
    return case, frames, packets


# Plant

def plant_early_sum(rtl_dir, out_dir):
    copy = out_dir / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl_dir, copy)
    path = copy / "mlse_preamble.sv"
    text = path.read_text()
    found = MAC_ON_ENABLE.findall(text)
    if len(found) != 1:
        raise PlantError(f"the enable of mac_on found {len(found)} times in {path}, exactly 1 expected")
    path.write_text(MAC_ON_ENABLE.sub(r"\1!(c5_now)\2", text))
    print(f"planted in {path}: mac_on loads when !(c5_now) instead of when c5_now")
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


def single_stream(case, stream, out_dir, name, decoder=None):
    alone = Case(BENCH_RUN, SEED, RELEASE)
    alone.regs = list(case.regs)
    alone.beats = [(phase, beat) for phase, beat in case.beats if beat.stream == stream]
    original = model.StreamDecoder
    if decoder is not None:
        model.StreamDecoder = decoder
    try:
        alone.run()
    finally:
        model.StreamDecoder = original
    if by_stream(alone.expected).get(stream) != by_stream(case.expected).get(stream):
        raise SystemExit(f"slow-loop case: FAIL, stream {stream} alone gives other beats than in the whole case")
    alone.write(out_dir / name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="r2/rtl", help="folder of the level's RTL (default %(default)s)")
    parser.add_argument("--design", default="r2/design.json", help="design file with the bench")
    parser.add_argument("--out", default="build/r2/checks/slow_loop/case", help="case, build and log folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--plant", action="store_true",
                        help="run on a copy of the RTL whose mac_on loads off the symbol cycle")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the whole case fails on mismatched beats")
    parser.add_argument("--model-only", action="store_true", help="write the case and the model's table only")
    arguments = parser.parse_args()

    out_dir = (ROOT / arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    lines = []

    def report(text):
        print(text)
        lines.append(text)

    case, frames, packets = write_case(out_dir, "cases")
    report(case.summary())
    problems = check_model(case, frames, packets, report)
    (out_dir / "model.txt").write_text("\n".join(lines) + "\n")
    if problems:
        for problem in problems:
            print(f"slow-loop case: FAIL, {problem}")
        sys.exit(1)

    # On the planted copy each stream also runs alone, against the specified
    # beats and, for information, against those of the model's early-sum variant
    runs = [("all streams", out_dir / "cases", None, "specified")]
    if arguments.plant:
        early, _, _ = write_case(out_dir, "cases_early", EarlySum)
        runs.append(("all streams", out_dir / "cases_early", None, "early sum"))
        for stream in OFFSETS:
            single_stream(case, stream, out_dir, f"stream_{stream}")
            single_stream(early, stream, out_dir, f"stream_{stream}_early", EarlySum)
            runs.append((f"stream {stream}", out_dir / f"stream_{stream}", stream, "specified"))
            runs.append((f"stream {stream}", out_dir / f"stream_{stream}_early", stream, "early sum"))
    if arguments.model_only:
        return

    rtl_dir = (ROOT / arguments.rtl).resolve()
    label = arguments.rtl
    title = "slow-loop mutant" if arguments.expect_fail else "slow-loop case"
    try:
        bench, _ = r2_bench.read_design(ROOT / arguments.design)
        if arguments.plant:
            rtl_dir = plant_early_sum(rtl_dir, out_dir)
            label = f"{arguments.rtl} with mac_on loaded off the symbol cycle"
        started = time.monotonic()
        binary = r2_bench.build(out_dir, bench, rtl_dir, [], max(1, arguments.threads))
    except (r2_bench.BenchError, PlantError) as error:
        print(f"{title}: FAIL, {error}")
        sys.exit(1)
    print(f"bench built on {rtl_dir} in {time.monotonic() - started:.0f} s")

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        futures = {(name, kind): pool.submit(run_bench, binary, root, out_dir / f"bench_{root.name}.log")
                   for name, root, _, kind in runs}
        results = {key: future.result() for key, future in futures.items()}

    print(f"bench runs on {label} (+test={BENCH_RUN}):")
    print(f"  {'run':<12} {'expected beats':<15} {'wanted':<6} {'verdict':<7} detail")
    for name, _, stream, kind in runs:
        verdict, detail = results[name, kind]
        wanted = "info" if (kind != "specified" or stream is not None) else (
            "fail" if arguments.expect_fail else "pass")
        print(f"  {name:<12} {kind:<15} {wanted:<6} {verdict:<7} {detail}")

    verdict, detail = results["all streams", "specified"]
    if arguments.expect_fail:
        if verdict != "fail":
            print(f"{title}: FAIL, the case gives '{verdict}' on {label}, not a failure on mismatched beats: {detail}")
            sys.exit(1)
        failed = sum(1 for name, _, stream, kind in runs
                     if stream is not None and kind == "specified" and results[name, kind][0] == "fail")
        print(f"{title}: PASS, the case fails on {label} ({detail}), "
              f"and {failed} of {len(OFFSETS)} streams fail alone")
        return
    if verdict != "pass":
        print(f"{title}: FAIL on {label}: {detail}")
        sys.exit(1)
    print(f"{title}: PASS on {label}: {detail}")


if __name__ == "__main__":
    main()
