#!/usr/bin/env python3
"""Seeded pull-in runs of the model per mode, lead-in and carrier offset."""

import argparse
import copy
import sys
import textwrap
import time
from multiprocessing import Pool

import numpy as np

from channel import CodedPacket, StreamPlan, noise_only
from make_cases import CONTROL, block_bits, random_bits, stream_bits
from mlse_model import CODED_S8, LE1M, MARK_START, RELEASES, StreamDecoder
from reference_table import reference_table

MODES = {"le1m": "LE 1M", "s8": "S = 8", "s2": "S = 2"}
LEADS = {"fresh": "fresh stream", "noise": "10 ms of noise", "gap": "saturating gap",
         "packet": "earlier packet", "again": "same device again"}
DEFAULT_LEADS = ["fresh", "noise", "gap", "packet"]
OFFSETS_KHZ = [0, 5, 10, 15, 20, 25, 30, 35, 40, 45, 50, 75, 100, 125, 150, 175, 200,
               210, 220, 230, 240, 250, 275, 300]
RUNS = 40
PROCESSES = 12

LE1M_PREAMBLE = [0, 1] * 4
LE1M_CHECKED = 1200
LE1M_NOISE = 6.0
CODED_NOISE = 5.0
AMPLITUDE = 64.0
AMPLITUDES = [64, 24, 16]
WEAK_NOISE = 3.0
NOISE_FRAMES = 2500
GAP_FRAMES = 20000
SPACE_FRAMES = 38
EARLIER_KHZ = 150
DRIFT_HZ = 50e3
DRIFT_STARTS_KHZ = [-150, -100, -50, 0, 50, 100, 150]
DRIFTS = [(1, "steep"), (-1, "steep"), (1, "linear"), (-1, "linear")]
ADVERTISING_ADDRESS = 0x8E89BED6

def criterion(amplitude=AMPLITUDE, leads=DEFAULT_LEADS):
    le1m_noise, coded_noise = noise_level("le1m", amplitude), noise_level("s8", amplitude)
    again = ""
    if "again" in leads:
        again = (f"; an earlier packet of the same mode at the offset under test (same device "
                 f"again), then {SPACE_FRAMES} frames of noise")
    weak = ""
    if amplitude != AMPLITUDE:
        weak = (f" Below amplitude {AMPLITUDE:.0f} every mode runs at noise {WEAK_NOISE:.0f}, "
                "and the lead-in packets and lead-in noise take the amplitude and noise of the "
                "packet under test.")
    return (
        "Seed k (0 to N-1) draws every bit, phase and noise sample from its own generator, so a "
        "table depends only on N, the lead-in and the offsets. LE 1M sends an 8-symbol "
        "preamble, 0101 for even seeds and 1010 for odd ones, marked on its first frame, and "
        f"{LE1M_CHECKED + 24} random symbols at noise "
        f"{le1m_noise:.0f}, and fails on any error in the {LE1M_CHECKED} symbols after the "
        "preamble. S = 8 is a CI = 0 packet (PDU 6 bytes) and S = 2 a CI = 1 packet (PDU 10 "
        f"bytes) at noise {coded_noise:.0f}, and they fail on any error in either FEC block. "
        f"Every packet has a random initial phase. Amplitude {amplitude:.0f}, reset control "
        f"word 0x00130314. Lead-ins: none (fresh stream); {NOISE_FRAMES} frames (10 ms) of "
        f"noise; {GAP_FRAMES} frames ({GAP_FRAMES * 4 // 1000} ms) of noise, which saturates f "
        f"in release 1.0; an earlier packet of the same mode at {EARLIER_KHZ} kHz of the sign "
        f"opposite to the offset (minus for 0), then {SPACE_FRAMES} frames of noise{again}. "
        "Lead-in noise is in LE 1M for LE 1M and in S = 8 for the coded modes." + weak)


def mode_number(mode):
    return {"le1m": LE1M, "s8": CODED_S8, "s2": 2}[mode]


def noise_level(mode, amplitude=AMPLITUDE):
    if amplitude != AMPLITUDE:
        return WEAK_NOISE
    return LE1M_NOISE if mode == "le1m" else CODED_NOISE


def run_frames(decoder, frames, table):
    beats = []
    for mode, mark, samples in frames:
        beats += decoder.frame(samples, mode, mark, table, CONTROL)
    return beats


def noise_frames(mode, frames, rng, amplitude=AMPLITUDE):
    samples = noise_only(4 * frames, noise_level(mode, amplitude), rng).tolist()
    code = CODED_S8 if mode == "s2" else mode_number(mode)
    return [(code, 0, samples[4 * i:4 * i + 4]) for i in range(frames)]


def packet_plan(mode, rng, polarity=0, access_address=ADVERTISING_ADDRESS):
    """The plan of one packet and what its check compares; polarity 1 sends the LE 1M preamble as
    1010."""
    plan = StreamPlan()
    if mode == "le1m":
        preamble = [1 - b for b in LE1M_PREAMBLE] if polarity else LE1M_PREAMBLE
        bits = preamble + random_bits(rng, LE1M_CHECKED + 24)
        plan.le1m(bits)
        plan.tags[0] = (LE1M, MARK_START)
        return plan, bits
    packet = CodedPacket(rng, access_address, ci=0 if mode == "s8" else 1,
                         pdu_bytes=6 if mode == "s8" else 10)
    plan.coded_packet(packet)
    return plan, [packet.block1_info, packet.block2_info]


def packet_frames(plan, mode, offset_hz, rng, drift=None, amplitude=AMPLITUDE):
    """drift: (sign, profile), where 'steep' is 400 Hz/us up to 50 kHz and 'linear' 50 kHz over
    the packet."""
    extra = {}
    if drift:
        sign, profile = drift
        rate = 400.0 if profile == "steep" else DRIFT_HZ / len(plan.bits)
        extra = dict(drift_hz_per_us=sign * rate, drift_limit_hz=DRIFT_HZ)
    return plan.frames(amplitude=amplitude, phase_deg=float(rng.uniform(0, 360)),
                       offset_hz=offset_hz, noise_rms=noise_level(mode, amplitude), rng=rng,
                       **extra)


def packet_fails(mode, beats, reference, behind):
    """behind: symbols of the lead-in that the stream had not yet put out."""
    if mode == "le1m":
        first, last = len(LE1M_PREAMBLE), len(LE1M_PREAMBLE) + LE1M_CHECKED
        return stream_bits(beats)[behind + first:behind + last] != reference[first:last]
    return block_bits(beats) != reference


def lead_in(release, mode, lead, seed, sign, amplitude=AMPLITUDE, offset_hz=0.0):
    """The decoder after the lead-in, and the lead-in symbols it has not yet put out. offset_hz
    is used by the 'again' lead-in only."""
    table = reference_table()
    decoder = StreamDecoder(0, release=release)
    rng = np.random.default_rng([seed, 1 + list(LEADS).index(lead), sign + 1])
    frames = []
    if lead == "noise":
        frames = noise_frames(mode, NOISE_FRAMES, rng, amplitude)
    elif lead == "gap":
        frames = noise_frames(mode, GAP_FRAMES, rng, amplitude)
    elif lead in ("packet", "again"):
        plan, _ = packet_plan(mode, rng)
        earlier_hz = offset_hz if lead == "again" else -sign * EARLIER_KHZ * 1e3
        frames = packet_frames(plan, mode, earlier_hz, rng, amplitude=amplitude)
        frames += noise_frames(mode, SPACE_FRAMES, rng, amplitude)
    beats = run_frames(decoder, frames, table)
    return decoder, 4 * len(frames) - len(stream_bits(beats))


def one_run(job):
    """Whether the packet failed, and f after the lead-in. A start of None runs the lead-in here,
    for lead-ins that depend on the offset."""
    release, mode, lead, offset_hz, seed, start, amplitude = job
    if start is None:
        start = lead_in(release, mode, lead, seed, 1, amplitude, offset_hz)
    decoder, behind = start
    walked = decoder.freq
    decoder = copy.deepcopy(decoder)
    rng = np.random.default_rng(seed)
    plan, reference = packet_plan(mode, rng, seed % 2)
    frames = packet_frames(plan, mode, offset_hz, rng, amplitude=amplitude)
    beats = run_frames(decoder, frames, reference_table())
    return packet_fails(mode, beats, reference, behind), walked


def drift_run(job):
    release, mode, offset_hz, seed, drift = job
    rng = np.random.default_rng(seed)
    plan, reference = packet_plan(mode, rng, seed % 2)
    frames = packet_frames(plan, mode, offset_hz, rng, drift)
    beats = run_frames(StreamDecoder(0, release=release), frames, reference_table())
    return packet_fails(mode, beats, reference, 0)


def drift_report(release, modes, runs, processes):
    keys = [(mode, start, drift) for mode in modes for start in DRIFT_STARTS_KHZ for drift in DRIFTS]
    jobs = [(release, mode, 1e3 * start, seed, drift) for mode, start, drift in keys
            for seed in range(runs)]
    with Pool(processes) as pool:
        failed = pool.map(drift_run, jobs, chunksize=4)
    failures = {key: sum(failed[i * runs:(i + 1) * runs]) for i, key in enumerate(keys)}
    header = ["mode", "start, kHz"] + [f"{'+' if sign > 0 else '-'}50 kHz {profile}"
                                        for sign, profile in DRIFTS]
    rows = [[MODES[mode], f"{start:+}" if start else "0"]
            + [str(failures[(mode, start, drift)]) for drift in DRIFTS]
            for mode in modes for start in DRIFT_STARTS_KHZ]
    return "\n".join([f"Drift from a fresh stream: failing runs of {runs}. 'steep' drifts at "
                      "400 Hz/us until 50 kHz, 'linear' by 50 kHz evenly over the packet.", "",
                      rst_table(header, rows), ""])


def lead_job(job):
    return lead_in(*job)


def measure(release, modes, leads, offsets_khz, runs, processes, amplitude=AMPLITUDE):
    """Failing runs per (mode, lead, signed offset in kHz), and the lead-ins' f."""
    signed = sorted({sign * k for k in offsets_khz for sign in (1, -1)})
    start_keys = [(mode, lead, seed, sign) for mode in modes for lead in leads if lead != "again"
                  for seed in range(runs) for sign in ((1, -1) if lead == "packet" else (1,))]
    with Pool(processes) as pool:
        starts = dict(zip(start_keys, pool.map(
            lead_job, [(release, *key, amplitude) for key in start_keys], chunksize=1)))
        keys = [(mode, lead, offset) for mode in modes for lead in leads for offset in signed]
        jobs = []
        for mode, lead, offset in keys:
            sign = 1 if lead != "packet" or offset >= 0 else -1
            for seed in range(runs):
                start = starts.get((mode, lead, seed, sign))
                jobs.append((release, mode, lead, 1e3 * offset, seed, start, amplitude))
        results = pool.map(one_run, jobs, chunksize=4)
    failed = [r[0] for r in results]
    failures = {key: sum(failed[i * runs:(i + 1) * runs]) for i, key in enumerate(keys)}
    walked = {}
    for (mode, lead, seed, sign), (decoder, _) in starts.items():
        walked.setdefault((mode, lead), []).append(decoder.freq)
    for (_, mode, lead, _, _, start, _), (_, freq) in zip(jobs, results):
        if start is None:
            walked.setdefault((mode, lead), []).append(freq)
    return failures, walked


def lock_range(failures, mode, lead, offsets_khz):
    """Offsets locked in every run on each side of 0, and the first failing offset per side."""
    ladder = sorted(set(offsets_khz))
    result = {}
    for sign in (1, -1):
        locked, first = None, None
        for k in ladder:
            if failures[(mode, lead, sign * k)]:
                first = sign * k
                break
            locked = k
        result[sign] = (locked, first)
    return result


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(f"{c:<{w}}" for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(c):<{w}}" for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def khz(units):
    return f"{units * 1e3 / 4096:+.0f}"


def report(failures, walked, modes, leads, offsets_khz, runs):
    ladder = sorted(set(offsets_khz))
    text = []
    for mode in modes:
        header = ["offset, kHz"] + [LEADS[lead] for lead in leads]
        rows = []
        for k in ladder:
            cells = [str(failures[(mode, lead, k)]) if k == 0
                     else f"{failures[(mode, lead, k)]}, {failures[(mode, lead, -k)]}"
                     for lead in leads]
            rows.append([str(k)] + cells)
        text += [f"{MODES[mode]}: failing runs of {runs}, at +offset and -offset", "",
                 rst_table(header, rows), ""]

    rows = []
    for mode in modes:
        for lead in leads:
            sides = lock_range(failures, mode, lead, offsets_khz)
            if sides[1][0] is None or sides[-1][0] is None:
                locked = "none"
            else:
                locked = " to ".join(f"{k:+}" if k else "0" for k in (-sides[-1][0], sides[1][0]))
            firsts = [f"{first:+} ({failures[(mode, lead, first)]} of {runs})" if first is not None
                      else "none" for first in (sides[1][1], sides[-1][1])]
            values = walked[(mode, lead)]
            rows.append([MODES[mode], LEADS[lead], locked] + firsts
                        + [f"{khz(min(values))} to {khz(max(values))}"])
    header = ["mode", "lead-in", "locked in every run, kHz", "first failing above, kHz",
              "first failing below, kHz", "f after the lead-in, kHz"]
    text += [rst_table(header, rows), ""]
    return "\n".join(text)


def baseline_report(failures, fresh, modes, leads, offsets_khz, runs):
    """Each lead-in's worst count, and the offsets where it exceeds the fresh stream at 0 kHz by
    more than 2."""
    signed = sorted({sign * k for k in offsets_khz for sign in (1, -1)})
    rows = []
    for mode in modes:
        baseline = fresh[(mode, "fresh", 0)]
        for lead in leads:
            counts = [failures[(mode, lead, k)] for k in signed]
            above = [k for k, count in zip(signed, counts) if count > baseline + 2]
            rows.append([MODES[mode], LEADS[lead], str(baseline), str(max(counts)),
                         " ".join(f"{k:+}" if k else "0" for k in above) or "none"])
    header = ["mode", "lead-in", "fresh stream at 0 kHz", f"worst of {runs}",
              "above baseline + 2, kHz"]
    return "\n".join(["Against the same seeds at 0 kHz from a fresh stream (the baseline)", "",
                      rst_table(header, rows), ""])


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", choices=RELEASES, default=RELEASES[-1])
    parser.add_argument("--runs", type=int, default=RUNS, help="seeds per mode, lead-in and offset")
    parser.add_argument("--offsets", type=float, nargs="+", default=OFFSETS_KHZ,
                        help="offsets in kHz, each run at both signs")
    parser.add_argument("--modes", nargs="+", choices=list(MODES), default=list(MODES))
    parser.add_argument("--leads", nargs="+", choices=list(LEADS), default=DEFAULT_LEADS)
    parser.add_argument("--amplitude", type=int, choices=AMPLITUDES, default=int(AMPLITUDE),
                        help=f"peak I/Q, below {AMPLITUDE:.0f} at noise {WEAK_NOISE:.0f}")
    parser.add_argument("--baseline", action="store_true",
                        help="also compare each lead-in with the same seeds at 0 kHz from a "
                             "fresh stream")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    parser.add_argument("--drift", action="store_true",
                        help="run the drift table from a fresh stream instead")
    args = parser.parse_args(argv)
    if args.drift and (args.amplitude != AMPLITUDE or args.baseline):
        parser.error("--drift takes neither --amplitude nor --baseline")
    if args.drift:
        start = time.monotonic()
        print(f"Release {args.release}")
        print()
        print(drift_report(args.release, args.modes, args.runs, args.processes))
        print(f"in {time.monotonic() - start:.0f} s on {args.processes} processes")
        return 0
    offsets = [int(k) if float(k).is_integer() else k for k in map(abs, args.offsets)]
    if 0 not in offsets:
        offsets.append(0)

    start = time.monotonic()
    failures, walked = measure(args.release, args.modes, args.leads, offsets, args.runs,
                               args.processes, args.amplitude)
    print(f"Release {args.release}")
    print()
    print(textwrap.fill(criterion(args.amplitude, args.leads), 78))
    print()
    print(report(failures, walked, args.modes, args.leads, offsets, args.runs))
    if args.baseline:
        fresh = failures
        if "fresh" not in args.leads:
            fresh, _ = measure(args.release, args.modes, ["fresh"], [0], args.runs,
                               args.processes, args.amplitude)
        print(baseline_report(failures, fresh, args.modes, args.leads, offsets, args.runs))
    print(f"{len(failures) * args.runs} runs in {time.monotonic() - start:.0f} s "
          f"on {args.processes} processes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
