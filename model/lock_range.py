#!/usr/bin/env python3
"""Seeded pull-in runs of the model per mode over a ladder of carrier offsets."""

import argparse
import sys
import textwrap
import time
from multiprocessing import Pool

import numpy as np

from channel import CodedPacket, StreamPlan
from make_cases import CONTROL, block_bits, random_bits, stream_bits
from mlse_model import StreamDecoder
from reference_table import reference_table

MODES = {"le1m": "LE 1M", "s8": "S = 8", "s2": "S = 2"}
OFFSETS_KHZ = [0, 5, 10, 15, 20, 25, 30, 35, 40, 45, 50, 75, 100, 125, 150, 175, 200,
               210, 220, 230, 240, 250, 275, 300]
RUNS = 40
PROCESSES = 6

LE1M_PREAMBLE = [0, 1] * 4
LE1M_CHECKED = 1200
LE1M_PHASE = 30.0
LE1M_NOISE = 6.0
CODED_NOISE = 5.0
AMPLITUDE = 64.0

CRITERION = (
    "Seed k (0 to N-1) draws every bit, phase and noise sample from its own generator, so a "
    "table depends only on N and the offsets. LE 1M sends an 8-symbol 0101 preamble and "
    f"{LE1M_CHECKED + 24} random symbols at {LE1M_PHASE:.0f} degrees and noise "
    f"{LE1M_NOISE:.0f}, and fails on any error in the {LE1M_CHECKED} symbols after the "
    "preamble. S = 8 is a CI = 0 packet (PDU 6 bytes) and S = 2 a CI = 1 packet (PDU 10 "
    f"bytes), at a random phase and noise {CODED_NOISE:.0f}, and they fail on any error in "
    "either FEC block. Amplitude 64, reset control word 0x00130314.")


def decode(plan, control=CONTROL, **channel):
    table = reference_table()
    decoder, beats = StreamDecoder(0), []
    for mode, mark, samples in plan.frames(**channel):
        beats += decoder.frame(samples, mode, mark, table, control)
    return beats


def le1m_fails(seed, offset_hz):
    rng = np.random.default_rng(seed)
    plan = StreamPlan()
    plan.le1m(LE1M_PREAMBLE + random_bits(rng, LE1M_CHECKED + 24))
    beats = decode(plan, amplitude=AMPLITUDE, phase_deg=LE1M_PHASE, offset_hz=offset_hz,
                   noise_rms=LE1M_NOISE, rng=rng)
    first, last = len(LE1M_PREAMBLE), len(LE1M_PREAMBLE) + LE1M_CHECKED
    return stream_bits(beats)[first:last] != plan.blocks[0][2][first:last]


def coded_fails(seed, offset_hz, ci):
    rng = np.random.default_rng(seed)
    packet = CodedPacket(rng, ci=ci, pdu_bytes=10 if ci == 1 else 6)
    phase = float(rng.uniform(0, 360))
    plan = StreamPlan()
    plan.coded_packet(packet)
    beats = decode(plan, amplitude=AMPLITUDE, phase_deg=phase, offset_hz=offset_hz,
                   noise_rms=CODED_NOISE, rng=rng)
    return block_bits(beats) != [packet.block1_info, packet.block2_info]


def one_run(job):
    mode, offset_hz, seed = job
    if mode == "le1m":
        return le1m_fails(seed, offset_hz)
    return coded_fails(seed, offset_hz, 0 if mode == "s8" else 1)


def measure(modes, offsets_khz, runs, processes):
    """Failing runs per (mode, signed offset in kHz)."""
    signed = sorted({sign * k for k in offsets_khz for sign in (1, -1)})
    keys = [(mode, offset) for mode in modes for offset in signed]
    jobs = [(mode, 1e3 * offset, seed) for mode, offset in keys for seed in range(runs)]
    with Pool(processes) as pool:
        failed = pool.map(one_run, jobs, chunksize=4)
    return {key: sum(failed[i * runs:(i + 1) * runs]) for i, key in enumerate(keys)}


def lock_range(failures, mode, offsets_khz):
    """Offsets locked in every run on each side of 0, and the first failing offset per side."""
    ladder = sorted(set(offsets_khz))
    result = {}
    for sign in (1, -1):
        locked, first = 0, None
        for k in ladder:
            if failures[(mode, sign * k)]:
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


def report(failures, modes, offsets_khz, runs):
    ladder = sorted(set(offsets_khz))

    # Failing runs per offset
    header = ["offset, kHz"] + [MODES[m] for m in modes]
    rows = []
    for k in ladder:
        cells = [str(failures[(m, k)]) if k == 0 else f"{failures[(m, k)]}, {failures[(m, -k)]}"
                 for m in modes]
        rows.append([str(k)] + cells)
    text = [f"Failing runs of {runs}, at +offset and -offset", "", rst_table(header, rows), ""]

    # Lock range per mode
    rows = []
    for m in modes:
        sides = lock_range(failures, m, offsets_khz)
        locked = " to ".join(f"{k:+}" if k else "0" for k in (-sides[-1][0], sides[1][0]))
        firsts = [f"{first:+} ({failures[(m, first)]} of {runs})" if first is not None
                  else "none" for first in (sides[1][1], sides[-1][1])]
        rows.append([MODES[m], locked] + firsts)
    header = ["mode", "locked in every run, kHz", "first failing above, kHz",
              "first failing below, kHz"]
    text += [rst_table(header, rows), ""]
    return "\n".join(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=int, default=RUNS, help="seeds per mode and offset")
    parser.add_argument("--offsets", type=float, nargs="+", default=OFFSETS_KHZ,
                        help="offsets in kHz, each run at both signs")
    parser.add_argument("--modes", nargs="+", choices=list(MODES), default=list(MODES))
    parser.add_argument("--processes", type=int, default=PROCESSES)
    args = parser.parse_args(argv)
    offsets = [int(k) if float(k).is_integer() else k for k in map(abs, args.offsets)]
    if 0 not in offsets:
        offsets.append(0)

    start = time.monotonic()
    failures = measure(args.modes, offsets, args.runs, args.processes)
    print(textwrap.fill(CRITERION, 78))
    print()
    print(report(failures, args.modes, offsets, args.runs))
    print(f"{len(failures) * args.runs} runs in {time.monotonic() - start:.0f} s "
          f"on {args.processes} processes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
