#!/usr/bin/env python3
"""Error budget, false loads and lock range of the coded preamble estimator (release 1.2)."""

import argparse
import cmath
import math
import sys
import time
from multiprocessing import Pool

import numpy as np

from channel import CodedPacket, StreamPlan, modulate, noise_only
from lock_range import packet_plan, rst_table
from make_cases import CONTROL, block_bits, random_bits
from mlse_model import CODED_S8, StreamDecoder, correlate
from reference_table import reference_table

NOISE = {64: 5.0, 24: 3.0, 16: 3.0}
AMPLITUDES = (64, 24, 16)
MODES = {"s8": "S = 8", "s2": "S = 2"}
LEADS = {"fresh": "fresh stream", "noise": "10 ms of noise", "gap": "80 ms gap",
         "other": "earlier packet, other end", "same": "same device again"}
OFFSETS_KHZ = list(range(-150, 151, 25))
BUDGET_KHZ = list(range(-200, 201, 25))
QUICK_KHZ = [-150, -100, 0, 100, 150]
DRIFT_KHZ = [-150, -100, 0, 100, 150]
NOISE_FRAMES = 2500
GAP_FRAMES = 20000
SPACE_FRAMES = 38
EARLIER_KHZ = 150
PREAMBLE_FRAMES = 20
DRIFT_RATE = 400.0
DRIFT_LIMIT = 50e3
RUNS = 40
PROCESSES = 4
UNITS_PER_KHZ = 4096 / 1000.0
TABLE = reference_table()


class Decay(StreamDecoder):
    """Release 1.1 with f' = f - (f >>> k) on every burst below the integral gate."""

    decay_shift = 3

    def frequency_term(self, mode, mark, growth, net, control):
        if growth < self.integral_growth:
            return -(self.freq >> self.decay_shift)
        return super().frequency_term(mode, mark, growth, net, control)


class Forced(StreamDecoder):
    """Loads f and theta at a set error from the truth in place of the estimate."""

    truth = (0.0, 0.0)
    error = (0.0, 0.0)

    def coded_load(self, trace=None):
        super().coded_load(trace)
        self.freq = int(round(self.truth[0] + self.error[0] * UNITS_PER_KHZ))
        self.theta = int(round(self.truth[1] + self.error[1] * 4096 / 360)) % 4096


def make_decoder(variant):
    """variant: a release, or (kind, value) for the study's alternatives."""
    if variant in ("1.1", "1.2"):
        return StreamDecoder(0, release=variant)
    kind, value = variant
    if kind == "decay":
        decoder = Decay(0, release="1.1")
        decoder.decay_shift = value
        return decoder
    if kind == "forced":
        decoder = Forced(0, release="1.2")
        decoder.error = value
        return decoder
    decoder = StreamDecoder(0, release="1.2")
    if kind == "keep":
        decoder.erase_marked = False
    elif kind == "leak":
        decoder.leak_shift = value
    elif kind == "fit":
        decoder.fit_shift = value
    elif kind == "coarse":
        decoder.fine_stage = False
    elif kind == "wide":
        decoder.phasor_symbols = (0, 1, 2, 3)
    return decoder


def variant_name(variant):
    if variant in ("1.1", "1.2"):
        return f"release {variant}"
    kind, value = variant
    return {"decay": f"1.1 with decay k = {value}", "keep": "1.2, marked code bit kept",
            "leak": f"1.2, leak 1/{1 << value}", "fit": f"1.2, fit margin 1/{1 << value}",
            "coarse": "1.2, f from the lag-2 sum alone",
            "wide": "1.2, phasor of all four symbols",
            "forced": f"forced {value}"}[kind]


# Signals

def level(amplitude):
    """(amplitude, noise): a bare amplitude takes the noise of NOISE."""
    return amplitude if isinstance(amplitude, tuple) else (amplitude, NOISE[amplitude])


def noise_frames(count, amplitude, rng):
    samples = noise_only(4 * count, level(amplitude)[1], rng).tolist()
    return [(CODED_S8, 0, samples[4 * i:4 * i + 4]) for i in range(count)]


def packet_frames(plan, offset_khz, amplitude, rng, drift=0):
    """drift: +1 or -1 for 50 kHz at 400 Hz/us from the packet's first symbol."""
    extra = {}
    if drift:
        extra = dict(drift_hz_per_us=drift * DRIFT_RATE, drift_limit_hz=DRIFT_LIMIT)
    signal, noise = level(amplitude)
    return plan.frames(amplitude=signal, phase_deg=float(rng.uniform(0, 360)),
                       offset_hz=1e3 * offset_khz, noise_rms=noise, rng=rng, **extra)


def run_frames(decoder, frames):
    beats = []
    for mode, mark, samples in frames:
        beats += decoder.frame(samples, mode, mark, TABLE, CONTROL)
    return beats


def earlier_offset(lead, offset_khz):
    if lead == "same":
        return offset_khz
    return -EARLIER_KHZ if offset_khz >= 0 else EARLIER_KHZ


def lead_in(job):
    """The decoder after the lead-in; job = (variant, mode, lead, amplitude, seed, offset, space)."""
    variant, mode, lead, amplitude, seed, offset_khz, space = job
    decoder = make_decoder(variant)
    rng = np.random.default_rng([seed, 1 + list(LEADS).index(lead), int(offset_khz) + 1000])
    frames = []
    if lead == "noise":
        frames = noise_frames(NOISE_FRAMES, amplitude, rng)
    elif lead == "gap":
        frames = noise_frames(GAP_FRAMES, amplitude, rng)
    elif lead in ("other", "same"):
        plan, _ = packet_plan(mode, rng)
        frames = packet_frames(plan, earlier_offset(lead, offset_khz), amplitude, rng)
        frames += noise_frames(space, amplitude, rng)
    run_frames(decoder, frames)
    return decoder


def lead_key(variant, mode, lead, amplitude, seed, offset_khz, space):
    """The lead-in a run starts from, the same for every offset but after an earlier packet."""
    if lead == "other":
        offset_khz = 1 if offset_khz >= 0 else -1
    elif lead != "same":
        offset_khz = 0
    return variant, mode, lead, amplitude, seed, offset_khz, space


def packet_run(job):
    """(failed, loads) of one seeded packet after its lead-in."""
    decoder, mode, amplitude, offset_khz, seed, drift = job
    before = decoder.coded_loads
    rng = np.random.default_rng(seed)
    plan, reference = packet_plan(mode, rng)
    beats = run_frames(decoder, packet_frames(plan, offset_khz, amplitude, rng, drift))
    return block_bits(beats) != reference, decoder.coded_loads - before


def measure(pool, points, runs):
    """Failing runs and loads per point (variant, mode, lead, amplitude, offset, drift, space)."""
    keys = sorted({lead_key(v, m, lead, a, seed, off, space)
                   for v, m, lead, a, off, drift, space in points for seed in range(runs)},
                  key=repr)
    starts = dict(zip(keys, pool.map(lead_in, keys, chunksize=1)))
    jobs = []
    for v, m, lead, a, off, drift, space in points:
        for seed in range(runs):
            jobs.append((starts[lead_key(v, m, lead, a, seed, off, space)], m, a, off, seed, drift))
    results = pool.map(packet_run, jobs, chunksize=4)
    table = {}
    for index, point in enumerate(points):
        chunk = results[index * runs:(index + 1) * runs]
        table[point] = (sum(r[0] for r in chunk), sum(r[1] for r in chunk))
    return table


def khz(value):
    return f"{value:+}" if value else "0"


# Estimate against the truth

def truth(plan, phase_deg, offset_khz, drift):
    """f in NCO units, and the theta that the seeded trellis wants, at the frame after the mark."""
    extra = dict(drift_hz_per_us=drift * DRIFT_RATE, drift_limit_hz=DRIFT_LIMIT) if drift else {}
    samples = modulate(plan.bits, 64.0, phase_deg, 1e3 * offset_khz, **extra).tolist()
    bits = plan.bits
    first = 4 * (PREAMBLE_FRAMES + 1)
    pattern = 4 * bits[first - 1] + 2 * bits[first] + bits[first + 1]
    c = correlate(samples[first], TABLE)[pattern]
    offset = 1e3 * offset_khz + drift * min(DRIFT_RATE * (first + 0.5), DRIFT_LIMIT)
    return offset / 1e3 * UNITS_PER_KHZ, cmath.phase(complex(*c)) / (2 * math.pi) * 4096


def estimate_run(job):
    """(loaded, f error in kHz, theta error in degrees, failed) of a packet from a fresh stream."""
    variant, mode, amplitude, offset_khz, seed, drift = job
    rng = np.random.default_rng(seed)
    plan, reference = packet_plan(mode, rng)
    phase = float(rng.uniform(0, 360))
    extra = dict(drift_hz_per_us=drift * DRIFT_RATE, drift_limit_hz=DRIFT_LIMIT) if drift else {}
    signal, noise = level(amplitude)
    frames = plan.frames(amplitude=signal, phase_deg=phase, offset_hz=1e3 * offset_khz,
                         noise_rms=noise, rng=rng, **extra)
    decoder = make_decoder(variant)
    true_freq, true_theta = truth(plan, phase, offset_khz, drift)
    if isinstance(decoder, Forced):
        decoder.truth = (true_freq, true_theta)
    beats = []
    loaded = None
    for index, (mode_number, mark, samples) in enumerate(frames):
        beats += decoder.frame(samples, mode_number, mark, TABLE, CONTROL)
        if index == PREAMBLE_FRAMES:
            loaded = (decoder.freq, decoder.theta, decoder.coded_loads)
    freq_error = (loaded[0] - true_freq) / UNITS_PER_KHZ
    theta_error = ((loaded[1] - true_theta + 2048) % 4096 - 2048) * 360 / 4096
    return loaded[2], freq_error, theta_error, block_bits(beats) != reference


def budget(pool, runs, drift=0, variant="1.2"):
    title = "Estimate against the truth at the load, fresh stream, S = 8 packets"
    if drift:
        title += ", drifting %+d kHz at 400 Hz/us" % (drift * 50)
    if variant != "1.2":
        title += f" ({variant_name(variant)})"
    lines = [title + f", {runs} runs a point", ""]
    header = ["amplitude", "offset, kHz", "loads", "f mean", "f worst", "f rms", "theta mean",
              "theta worst", "theta rms"]
    rows = []
    summary = []
    for amplitude in AMPLITUDES:
        every_f, every_t = [], []
        for offset in (BUDGET_KHZ if not drift else DRIFT_KHZ):
            results = pool.map(estimate_run, [(variant, "s8", amplitude, offset, seed, drift)
                                              for seed in range(runs)], chunksize=4)
            f = [r[1] for r in results if r[0]]
            t = [r[2] for r in results if r[0]]
            every_f += f
            every_t += t
            loads = sum(r[0] for r in results)
            if not f:
                rows.append([str(amplitude), khz(offset), str(loads)] + ["-"] * 6)
                continue
            rows.append([str(amplitude), khz(offset), str(loads), f"{np.mean(f):+.2f}",
                         f"{max(f, key=abs):+.2f}", f"{np.sqrt(np.mean(np.square(f))):.2f}",
                         f"{np.mean(t):+.1f}", f"{max(t, key=abs):+.1f}",
                         f"{np.sqrt(np.mean(np.square(t))):.1f}"])
        summary.append([str(amplitude), str(NOISE[amplitude]), str(len(every_f)),
                        f"{np.sqrt(np.mean(np.square(every_f))):.2f}",
                        f"{max(every_f, key=abs):+.2f}",
                        f"{np.sqrt(np.mean(np.square(every_t))):.1f}",
                        f"{max(every_t, key=abs):+.1f}"])
    lines += [rst_table(header, rows), "", "f in kHz, theta in degrees. Over all offsets:", ""]
    lines += [rst_table(["amplitude", "noise", "loads", "f rms", "f worst", "theta rms",
                         "theta worst"], summary), ""]
    return lines


def tolerance(pool, runs):
    lines = [f"Tolerance: failing runs of {3 * runs} (offsets -150, 0 and +150 kHz) with f or "
             "theta loaded at an error from the truth", ""]
    errors = ([(df, 0) for df in (-30, -20, -15, -10, 10, 15, 20, 30)]
              + [(0, dt) for dt in (-60, -45, -30, 30, 45, 60)])
    header = ["f error, kHz", "theta error, deg"] + [f"{MODES[m]}, {a}" for m in MODES
                                                    for a in (64, 16)]
    rows = []
    for df, dt in errors:
        row = [khz(df), khz(dt)]
        for mode in MODES:
            for amplitude in (64, 16):
                jobs = [(("forced", (df, dt)), mode, amplitude, offset, seed, 0)
                        for offset in (-150, 0, 150) for seed in range(runs)]
                row.append(str(sum(r[3] for r in pool.map(estimate_run, jobs, chunksize=4))))
        rows.append(row)
    return lines + [rst_table(header, rows), ""]


# False loads

def noise_check(job):
    """Frames of a noise-only stream at which the preamble check passes, as if each were marked."""
    seed, frames, level = job
    rng = np.random.default_rng([seed, 77])
    decoder = StreamDecoder(0, release="1.2")
    samples = noise_only(4 * frames, level, rng).tolist()
    passed = 0
    for i in range(frames):
        decoder.frame(samples[4 * i:4 * i + 4], CODED_S8, 0, TABLE, CONTROL)
        passed += decoder.preamble_seen()
    return passed


def marked_without_preamble(job):
    """(loads, failed) of FEC block 1 and 2 marked after noise or random chips, no preamble."""
    release, ahead, amplitude, offset_khz, seed = job
    rng = np.random.default_rng([seed, 99])
    decoder = StreamDecoder(0, release=release)
    packet = CodedPacket(rng, ci=0, pdu_bytes=6)
    plan = StreamPlan()
    if ahead == "chips":
        plan.coded_chips(random_bits(rng, 24), 8)
    plan.coded_block(packet.block1_info, 8)
    plan.coded_block(packet.block2_info, 8, start=False)
    frames = noise_frames(40, amplitude, rng) if ahead == "noise" else []
    frames += packet_frames(plan, offset_khz, amplitude, rng)
    beats = run_frames(decoder, frames)
    return decoder.coded_loads, block_bits(beats)[-2:] != [packet.block1_info, packet.block2_info]


def false_loads(pool, runs):
    lines = ["False loads", ""]
    frames = 50000
    for level in (3.0, 5.0):
        passed = sum(pool.map(noise_check, [(seed, frames, level) for seed in range(8)]))
        lines.append(f"Noise-only stream at noise {level:.0f}, the check evaluated at each of "
                     f"{8 * frames} frames: passed at {passed}")
    lines += ["", f"FEC blocks 1 and 2 (S = 8) marked without a preamble, {5 * runs} runs a "
              "point: loads and failing runs", ""]
    rows = []
    for ahead in ("noise", "chips"):
        for amplitude in (64, 16):
            for offset in (-150, 0, 150):
                cells = []
                for release in ("1.1", "1.2"):
                    results = pool.map(marked_without_preamble,
                                       [(release, ahead, amplitude, offset, seed)
                                        for seed in range(5 * runs)], chunksize=4)
                    cells.append((sum(r[0] for r in results), sum(r[1] for r in results)))
                rows.append([{"noise": "40 noise frames", "chips": "24 random code frames"}[ahead],
                             str(amplitude), khz(offset), str(cells[1][0]), str(cells[0][1]),
                             str(cells[1][1])])
    lines += [rst_table(["ahead of the mark", "amplitude", "offset, kHz", "1.2 loads",
                         "1.1 failed", "1.2 failed"], rows), ""]
    return lines


# Lock-range tables

def failure_table(table, variants, mode, leads, amplitude, offsets, drift=0, space=SPACE_FRAMES):
    header = ["offset, kHz"] + [f"{LEADS[lead]}, {variant}" if len(variants) > 1 else LEADS[lead]
                                for lead in leads for variant in variants]
    rows = []
    for offset in offsets:
        rows.append([khz(offset)] + [str(table[(v, mode, lead, amplitude, offset, drift, space)][0])
                                     for lead in leads for v in variants])
    return rst_table(header, rows)


def target_check(table, variant, modes, leads, offsets, drifts=(0,), space=SPACE_FRAMES):
    """Points that miss the target: every run at 64, else the fresh 0 kHz seeds plus 2."""
    misses = []
    for mode in modes:
        for amplitude in AMPLITUDES:
            base = table.get((variant, mode, "fresh", amplitude, 0, 0, SPACE_FRAMES))
            for lead in leads:
                for offset in offsets:
                    for drift in drifts:
                        key = (variant, mode, lead, amplitude, offset, drift, space)
                        if key not in table:
                            continue
                        bound = 0 if amplitude == 64 else base[0] + 2
                        if table[key][0] > bound:
                            misses.append(f"{MODES[mode]}, amplitude {amplitude}, {LEADS[lead]}, "
                                          f"{khz(offset)} kHz, drift {drift:+}: {table[key][0]} "
                                          f"failed, bound {bound}")
    return misses


def lock_section(pool, runs, variants, leads, offsets, title, drifts=(0,)):
    points = [(v, m, lead, a, off, drift, SPACE_FRAMES) for v in variants for m in MODES
              for lead in leads for a in AMPLITUDES for off in offsets for drift in drifts]
    # The target compares with the same seeds at 0 kHz from a fresh stream
    points += [(v, m, "fresh", a, 0, 0, SPACE_FRAMES) for v in variants for m in MODES
               for a in AMPLITUDES]
    points = list(dict.fromkeys(points))
    table = measure(pool, points, runs)
    lines = [title, ""]
    for drift in drifts:
        for mode in MODES:
            for amplitude in AMPLITUDES:
                label = f", drift {drift * 50:+d} kHz" if drift else ""
                lines += [f"{MODES[mode]}, amplitude {amplitude}, noise {NOISE[amplitude]:.0f}"
                          f"{label}: failing runs of {runs}", "",
                          failure_table(table, variants, mode, leads, amplitude, offsets, drift), ""]
    for variant in variants:
        misses = target_check(table, variant, MODES, leads, offsets, drifts)
        lines.append(f"{variant_name(variant)}: {len(misses)} points miss the target")
        lines += ["  " + miss for miss in misses]
    lines.append("")
    if any(v == "1.2" for v in variants):
        loads = sum(value[1] for key, value in table.items() if key[0] == "1.2")
        count = sum(runs for key in table if key[0] == "1.2")
        lines += [f"release 1.2 loads: {loads} in {count} packets", ""]
    return lines


def gaps_section(pool, runs):
    spaces = [0, 1, 2, 4, 8, 16, 38]
    points = [("1.2", m, "other", a, off, 0, space) for m in MODES for a in AMPLITUDES
              for off in QUICK_KHZ for space in spaces]
    points += [("1.2", m, "fresh", a, 0, 0, SPACE_FRAMES) for m in MODES for a in AMPLITUDES]
    table = measure(pool, points, runs)
    lines = [f"Earlier packet at the other end, then a gap of N noise frames: failing runs of "
             f"{runs}, worst over {', '.join(map(khz, QUICK_KHZ))} kHz (release 1.2)", ""]
    header = ["mode", "amplitude", "target"] + [f"N = {s}" for s in spaces]
    rows = []
    for mode in MODES:
        for amplitude in AMPLITUDES:
            base = table[("1.2", mode, "fresh", amplitude, 0, 0, SPACE_FRAMES)][0]
            bound = 0 if amplitude == 64 else base + 2
            rows.append([MODES[mode], str(amplitude), str(bound)]
                        + [str(max(table[("1.2", mode, "other", amplitude, off, 0, s)][0]
                                   for off in QUICK_KHZ)) for s in spaces])
    return lines + [rst_table(header, rows), ""]


def decay_section(pool, runs):
    """The rejected decay of f on noise against release 1.1."""
    lines = ["Decay of f on noise, f' = f - (f >>> k) below the integral gate (release 1.1 "
             "otherwise)", ""]
    variants = ["1.1", ("decay", 3), ("decay", 4), ("decay", 5)]
    offsets = list(range(-150, 151, 50))
    points = [(v, m, "same", 24, off, 0, SPACE_FRAMES) for v in variants for m in MODES
              for off in offsets]
    points += [(v, "s8", "same", 16, 150, 0, SPACE_FRAMES) for v in variants]
    points += [(v, m, "same", 64, off, 0, SPACE_FRAMES) for v in ("1.1", ("decay", 3))
               for m in MODES for off in offsets]
    table = measure(pool, points, runs)
    header = ["mode", "amplitude", "offset, kHz"] + [variant_name(v) for v in variants]
    rows = []
    for mode in MODES:
        for off in offsets:
            rows.append([MODES[mode], "24", khz(off)]
                        + [str(table[(v, mode, "same", 24, off, 0, SPACE_FRAMES)][0])
                           for v in variants])
    rows.append(["S = 8", "16", "+150"] + [str(table[(v, "s8", "same", 16, 150, 0,
                                                       SPACE_FRAMES)][0]) for v in variants])
    for mode in MODES:
        worst = [max(table[(v, mode, "same", 64, off, 0, SPACE_FRAMES)][0] for off in offsets)
                 for v in ("1.1", ("decay", 3))]
        rows.append([MODES[mode], "64", "worst"] + [str(worst[0]), str(worst[1]), "-", "-"])
    lines += [f"Same device again (earlier packet at the same offset, {SPACE_FRAMES} noise "
              f"frames), failing runs of {runs}", "", rst_table(header, rows), ""]

    half = max(runs // 2, 1)
    long_space = 325
    points = [(v, m, "same", 24, off, 0, long_space) for v in ("1.1", ("decay", 3))
              for m in MODES for off in offsets]
    table = measure(pool, points, half)
    rows = [[MODES[m], khz(off)] + [str(table[(v, m, "same", 24, off, 0, long_space)][0])
                                    for v in ("1.1", ("decay", 3))]
            for m in MODES for off in offsets]
    lines += [f"Same device again after {long_space} noise frames, amplitude 24, failing runs "
              f"of {half}", "", rst_table(["mode", "offset, kHz", "release 1.1",
                                           "1.1 with decay k = 3"], rows), ""]
    return lines


def weak_section(pool, runs):
    """Release 1.1 from a fresh stream at amplitude 16 with noise 3 and noise 1."""
    points = [("1.1", "s8", "fresh", amplitude, off, 0, SPACE_FRAMES)
              for amplitude in (16, (16, 1.0)) for off in (-50, 50)]
    table = measure(pool, points, runs)
    rows = [[khz(off), str(table[("1.1", "s8", "fresh", 16, off, 0, SPACE_FRAMES)][0]),
             str(table[("1.1", "s8", "fresh", (16, 1.0), off, 0, SPACE_FRAMES)][0])]
            for off in (-50, 50)]
    return ["Release 1.1, S = 8 from a fresh stream at amplitude 16: failing runs of "
            f"{runs}", "", rst_table(["offset, kHz", "noise 3", "noise 1"], rows), ""]


def variants_section(pool, runs):
    lines = []
    variants = ["1.2", ("keep", 0), ("fit", 3), ("coarse", 0)]
    points = [(v, m, lead, a, off, 0, SPACE_FRAMES) for v in variants for m in MODES
              for lead in ("fresh", "other") for a in (64, 16) for off in QUICK_KHZ]
    table = measure(pool, points, runs)
    header = ["mode", "amplitude", "lead-in"] + [variant_name(v) for v in variants]
    rows = []
    for mode in MODES:
        for amplitude in (64, 16):
            for lead in ("fresh", "other"):
                cells = []
                for v in variants:
                    failed = sum(table[(v, mode, lead, amplitude, off, 0, SPACE_FRAMES)][0]
                                 for off in QUICK_KHZ)
                    loads = sum(table[(v, mode, lead, amplitude, off, 0, SPACE_FRAMES)][1]
                                for off in QUICK_KHZ)
                    cells.append(f"{failed} ({loads} loads)")
                rows.append([MODES[mode], str(amplitude), LEADS[lead]] + cells)
    lines += [f"Estimator variants: failing runs of {len(QUICK_KHZ) * runs} over "
              f"{', '.join(map(khz, QUICK_KHZ))} kHz, and loads", "", rst_table(header, rows), ""]
    lines += budget(pool, runs, variant=("coarse", 0))
    lines += budget(pool, runs, variant=("wide", 0))
    lines += budget(pool, runs, variant=("leak", 1))
    lines += weak_drift(pool, runs)
    for drift in (1, -1):
        for variant in ("1.2", ("leak", 3)):
            lines += budget(pool, runs, drift=drift, variant=variant)
    return lines


def weak_drift(pool, runs):
    """Drift at amplitude 16 from a fresh stream: 1.1, 1.2, and 1.2 loaded at the truth."""
    points = [("1.1", m, "fresh", 16, off, drift, SPACE_FRAMES) for m in MODES
              for off in DRIFT_KHZ for drift in (1, -1)]
    older = measure(pool, points, runs)
    rows = []
    for mode in MODES:
        for drift in (1, -1):
            for offset in DRIFT_KHZ:
                cells = [str(older[("1.1", mode, "fresh", 16, offset, drift, SPACE_FRAMES)][0])]
                for variant in ("1.2", ("leak", 1), ("forced", (0, 0))):
                    results = pool.map(estimate_run, [(variant, mode, 16, offset, seed, drift)
                                                      for seed in range(runs)], chunksize=4)
                    cells.append(str(sum(r[3] for r in results)))
                rows.append([MODES[mode], f"{drift * 50:+d}", khz(offset)] + cells)
    return [f"Drift of 50 kHz at 400 Hz/us, amplitude 16, fresh stream: failing runs of {runs}",
            "", rst_table(["mode", "drift, kHz", "offset, kHz", "release 1.1", "release 1.2",
                           "1.2, leak 1/2", "1.2 loaded at the truth"], rows), ""]


SECTIONS = ("budget", "tolerance", "false", "quick", "decay", "weak", "variants", "lock",
            "drift", "gaps")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sections", nargs="*",
                        help=f"sections to run, of {', '.join(SECTIONS)} (default: all)")
    parser.add_argument("--runs", type=int, default=RUNS)
    parser.add_argument("--processes", type=int, default=PROCESSES)
    args = parser.parse_args(argv)
    for section in args.sections:
        if section not in SECTIONS:
            parser.error(f"unknown section {section}")
    sections = args.sections or SECTIONS
    start = time.monotonic()
    with Pool(args.processes) as pool:
        for section in sections:
            begun = time.monotonic()
            if section == "budget":
                lines = budget(pool, args.runs)
            elif section == "tolerance":
                lines = tolerance(pool, args.runs)
            elif section == "false":
                lines = false_loads(pool, args.runs)
            elif section == "quick":
                lines = lock_section(pool, args.runs, ["1.1", "1.2"], ["fresh", "other"],
                                     QUICK_KHZ, "Quick decode checks")
            elif section == "decay":
                lines = decay_section(pool, args.runs)
            elif section == "weak":
                lines = weak_section(pool, args.runs)
            elif section == "variants":
                lines = variants_section(pool, args.runs)
            elif section == "lock":
                lines = lock_section(pool, args.runs, ["1.1", "1.2"], list(LEADS), OFFSETS_KHZ,
                                     "Lock range against the target")
            elif section == "drift":
                lines = lock_section(pool, args.runs, ["1.2"], list(LEADS), DRIFT_KHZ,
                                     "Drift of 50 kHz at 400 Hz/us with each lead-in",
                                     drifts=(1, -1))
            else:
                lines = gaps_section(pool, args.runs)
            print("\n".join(lines))
            print(f"[{section}: {time.monotonic() - begun:.0f} s]")
            print(flush=True)
    print(f"in {time.monotonic() - start:.0f} s on {args.processes} processes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
