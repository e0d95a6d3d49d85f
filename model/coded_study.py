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
from lock_range import ADVERTISING_ADDRESS, packet_plan, rst_table
from make_cases import CONTROL, block_bits, random_bits
from mlse_model import (CODED_S8, FINE_BITS, LEAK_SHIFT, StreamDecoder, correlate, normalize,
                        times_conj)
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

# Bit 0 of the address is the marked frame's code bit: 0 sends 0011, 1 sends 1100
ADDRESSES = {"advertising": ADVERTISING_ADDRESS, "test": 0x71764129}
access_address = ADVERTISING_ADDRESS
LOW_NOISE = (3.0, 5.0, 8.0, 11.0, 16.0)
LIMIT_NOISE = (3.0, 5.0, 6.0, 7.0, 8.0, 9.0, 10.0, 11.0, 12.0, 13.0, 14.0, 16.0)
LOW_KHZ = [-150, -100, 0, 100, 150]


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


class FirstSeeds(StreamDecoder):
    """Seeds phi = 0 (states 0 to 3) whatever the marked frame, as first committed."""

    def coded_load(self, trace=None):
        super().coded_load(trace)
        self.metrics = [0 if s < 4 else 384 for s in range(16)]


class Averaged(StreamDecoder):
    """theta from a leaky average of U, its past turned on by one frame along -S4."""

    average_shift = 1
    average = (0, 0)

    def coded_estimate(self, raw, mode, trace=None):
        super().coded_estimate(raw, mode, trace)
        if self.run < 2:
            self.average = self.phasor
            return
        past = tuple(a - (a >> self.average_shift) for a in self.average)
        turn = normalize(self.fine_sum, FINE_BITS)
        moved = times_conj(past, (-turn[0], turn[1]))
        self.average = normalize((self.phasor[0] + (moved[0] >> 7),
                                  self.phasor[1] + (moved[1] >> 7)), FINE_BITS)

    def coded_load(self, trace=None):
        # The load reads U, so U stands in for the average during it
        own, self.phasor = self.phasor, self.average
        super().coded_load(trace)
        self.phasor = own


def seeds_both_kinds(decoder):
    return not isinstance(decoder, FirstSeeds)


def make_decoder(variant):
    """variant: a release, or (kind, value) for the study's alternatives."""
    if variant in ("1.1", "1.2"):
        return StreamDecoder(0, release=variant)
    kind, value = variant
    if kind == "committed":
        return FirstSeeds(0, release="1.2", misfit_limit=0, check_size=1,
                          fine_leak_shift=LEAK_SHIFT)
    if kind == "first seeds":
        return FirstSeeds(0, release="1.2")
    if kind == "average":
        decoder = Averaged(0, release="1.2")
        decoder.average_shift = value
        return decoder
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
    elif kind == "misfit":
        decoder.misfit_limit = value
    elif kind == "fine leak":
        decoder.fine_leak_shift = value
    return decoder


def variant_name(variant):
    if variant in ("1.1", "1.2"):
        return f"release {variant}"
    kind, value = variant
    return {"decay": f"1.1 with decay k = {value}", "keep": "1.2, marked code bit kept",
            "leak": f"1.2, leak 1/{1 << value}", "fit": f"1.2, fit margin 1/{1 << value}",
            "coarse": "1.2, f from the lag-2 sum alone",
            "wide": "1.2, phasor of all four symbols",
            "forced": f"forced {value}", "committed": "1.2 as first committed",
            "first seeds": "1.2, phi = 0 seeded",
            "misfit": {0: "1.2, a miss clears the run", 1: "1.2, two misses clear it"}.get(
                value, "1.2, misses keep the run"),
            "average": f"1.2, U averaged 1/{1 << value}",
            "fine leak": f"1.2, S4 leak 1/{1 << value}"}[kind]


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
        plan, _ = packet_plan(mode, rng, access_address=access_address)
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
    plan, reference = packet_plan(mode, rng, access_address=access_address)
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

def truth(plan, phase_deg, offset_khz, drift, both_kinds=True):
    """f in NCO units, and the theta that the seeded trellis wants, at the frame after the mark.

    The seeds take phi = 2 after a marked frame of 1100 (last chip 0), so theta is then half a
    turn from the phase of the next frame's first pattern.
    """
    extra = dict(drift_hz_per_us=drift * DRIFT_RATE, drift_limit_hz=DRIFT_LIMIT) if drift else {}
    samples = modulate(plan.bits, 64.0, phase_deg, 1e3 * offset_khz, **extra).tolist()
    bits = plan.bits
    first = 4 * (PREAMBLE_FRAMES + 1)
    pattern = 4 * bits[first - 1] + 2 * bits[first] + bits[first + 1]
    c = correlate(samples[first], TABLE)[pattern]
    offset = 1e3 * offset_khz + drift * min(DRIFT_RATE * (first + 0.5), DRIFT_LIMIT)
    phi = 2 if both_kinds and bits[first - 1] == 0 else 0
    theta = cmath.phase(complex(*c)) / (2 * math.pi) * 4096 - 1024 * phi
    return offset / 1e3 * UNITS_PER_KHZ, theta


def estimate_run(job):
    """(loaded, f error in kHz, theta error in degrees, failed) of a packet after its lead-in."""
    variant, mode, amplitude, offset_khz, seed, drift, *lead = job
    lead = lead[0] if lead else "fresh"
    if lead == "fresh":
        decoder = make_decoder(variant)
    else:
        decoder = lead_in((variant, mode, lead, amplitude, seed, offset_khz, SPACE_FRAMES))
    before = decoder.coded_loads
    rng = np.random.default_rng(seed)
    plan, reference = packet_plan(mode, rng, access_address=access_address)
    phase = float(rng.uniform(0, 360))
    extra = dict(drift_hz_per_us=drift * DRIFT_RATE, drift_limit_hz=DRIFT_LIMIT) if drift else {}
    signal, noise = level(amplitude)
    frames = plan.frames(amplitude=signal, phase_deg=phase, offset_hz=1e3 * offset_khz,
                         noise_rms=noise, rng=rng, **extra)
    true_freq, true_theta = truth(plan, phase, offset_khz, drift, seeds_both_kinds(decoder))
    if isinstance(decoder, Forced):
        decoder.truth = (true_freq, true_theta)
    beats = []
    loaded = None
    for index, (mode_number, mark, samples) in enumerate(frames):
        beats += decoder.frame(samples, mode_number, mark, TABLE, CONTROL)
        if index == PREAMBLE_FRAMES:
            loaded = (decoder.freq, decoder.theta, decoder.coded_loads - before)
    freq_error = (loaded[0] - true_freq) / UNITS_PER_KHZ
    theta_error = ((loaded[1] - true_theta + 2048) % 4096 - 2048) * 360 / 4096
    return loaded[2], freq_error, theta_error, block_bits(beats) != reference


def budget(pool, runs, drift=0, variant="1.2"):
    title = "Estimate against the truth at the load, fresh stream, S = 8 packets"
    if drift:
        title += ", drifting %+d kHz at 400 Hz/us" % (drift * 50)
    if variant != "1.2":
        title += f" ({variant_name(variant)})"
    title += f", access address 0x{access_address:08X}"
    lines = [title + f", {runs} runs a point", ""]
    header = ["amplitude", "offset, kHz", "loads", "f mean", "f worst", "f rms", "theta mean",
              "theta worst", "theta rms"]
    rows = []
    summary = []
    for amplitude in AMPLITUDES:
        every_f, every_t, failed = [], [], 0
        for offset in (BUDGET_KHZ if not drift else DRIFT_KHZ):
            results = pool.map(estimate_run, [(variant, "s8", amplitude, offset, seed, drift)
                                              for seed in range(runs)], chunksize=4)
            f = [r[1] for r in results if r[0]]
            t = [r[2] for r in results if r[0]]
            every_f += f
            every_t += t
            failed += sum(r[3] for r in results)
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
                        f"{max(every_t, key=abs):+.1f}", str(failed)])
    lines += [rst_table(header, rows), "", "f in kHz, theta in degrees. Over all offsets:", ""]
    lines += [rst_table(["amplitude", "noise", "loads", "f rms", "f worst", "theta rms",
                         "theta worst", "failed"], summary), ""]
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
    seed, frames, level, variant = job
    rng = np.random.default_rng([seed, 77])
    decoder = make_decoder(variant)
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
    packet = CodedPacket(rng, access_address, ci=0, pdu_bytes=6)
    plan = StreamPlan()
    if ahead == "chips":
        plan.coded_chips(random_bits(rng, 24), 8)
    plan.coded_block(packet.block1_info, 8)
    plan.coded_block(packet.block2_info, 8, start=False)
    frames = noise_frames(40, amplitude, rng) if ahead == "noise" else []
    frames += packet_frames(plan, offset_khz, amplitude, rng)
    beats = run_frames(decoder, frames)
    return decoder.coded_loads, block_bits(beats)[-2:] != [packet.block1_info, packet.block2_info]


def false_passes(pool, variants, streams=16, frames=50000):
    lines = [f"Noise-only S = 8 streams, the check evaluated at each of {streams * frames} frames "
             "as if it were marked: passes", ""]
    rows = []
    for variant in variants:
        cells = [str(sum(pool.map(noise_check, [(seed, frames, level, variant)
                                                for seed in range(streams)])))
                 for level in (3.0, 5.0)]
        rows.append([variant_name(variant)] + cells)
    return lines + [rst_table(["estimator", "noise 3", "noise 5"], rows), ""]


def false_loads(pool, runs):
    lines = false_passes(pool, [("committed", 0), ("misfit", 0), ("misfit", 99), "1.2"])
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


def weak_drift(pool, runs, variants=("1.2", ("leak", 1), ("forced", (0, 0)))):
    """Drift at amplitude 16 from a fresh stream: 1.1, 1.2, and 1.2 loaded at the truth."""
    points = [("1.1", m, "fresh", 16, off, drift, SPACE_FRAMES) for m in MODES
              for off in DRIFT_KHZ for drift in (1, -1)]
    older = measure(pool, points, runs)
    rows = []
    for mode in MODES:
        for drift in (1, -1):
            for offset in DRIFT_KHZ:
                cells = [str(older[("1.1", mode, "fresh", 16, offset, drift, SPACE_FRAMES)][0])]
                for variant in variants:
                    results = pool.map(estimate_run, [(variant, mode, 16, offset, seed, drift)
                                                      for seed in range(runs)], chunksize=4)
                    cells.append(str(sum(r[3] for r in results)))
                rows.append([MODES[mode], f"{drift * 50:+d}", khz(offset)] + cells)
    return [f"Drift of 50 kHz at 400 Hz/us, amplitude 16, fresh stream: failing runs of {runs}",
            "", rst_table(["mode", "drift, kHz", "offset, kHz", "release 1.1"]
                          + [variant_name(v) if v[0] != "forced" else "1.2 loaded at the truth"
                             for v in variants], rows), ""]


def leak_section(pool, runs):
    """A leak of a half on S4 alone: noise error, drift lag and weak drifting packets."""
    variant = ("fine leak", 1)
    lines = budget(pool, runs, variant=variant)
    for drift in (1, -1):
        for v in ("1.2", variant):
            lines += budget(pool, runs, drift=drift, variant=v)
    return lines + weak_drift(pool, runs, ("1.2", variant, ("forced", (0, 0))))


# More noise

def es_n0(amplitude, noise):
    """Symbol energy over noise density, four samples a symbol."""
    return 10 * math.log10(2 * amplitude ** 2 / noise ** 2)


LOW_VARIANTS = ("1.1", ("misfit", 0), ("misfit", 99), "1.2", ("average", 1))


def low_section(pool, runs, variants=LOW_VARIANTS, amplitude=16):
    """Loads, estimate errors and failures of weak S = 8 packets from noise 3 to 16."""
    leads = ("fresh", "other")
    keys = [(v, noise, lead) for v in variants for noise in LOW_NOISE for lead in leads]
    jobs = [(v, "s8", (amplitude, noise), off, seed, 0, lead) for v, noise, lead in keys
            for off in LOW_KHZ for seed in range(runs)]
    results = pool.map(estimate_run, jobs, chunksize=4)
    count = len(LOW_KHZ) * runs
    grouped = {key: results[i * count:(i + 1) * count] for i, key in enumerate(keys)}

    title = (f"S = 8 at amplitude {amplitude}, {runs} runs at each of "
             f"{', '.join(map(khz, LOW_KHZ))} kHz, access address 0x{access_address:08X}")
    rows = []
    for noise in LOW_NOISE:
        for lead in leads:
            cells = []
            for v in variants:
                chunk = grouped[(v, noise, lead)]
                failed = sum(r[3] for r in chunk)
                loads = sum(r[0] for r in chunk)
                cells.append(str(failed) if v == "1.1" else f"{loads} / {failed}")
            rows.append([f"{noise:.0f}", f"{es_n0(amplitude, noise):.1f}", LEADS[lead]] + cells)
    header = ["noise", "Es/N0, dB", "lead-in"] + [variant_name(v) for v in variants]
    lines = [title + f": loads / failing runs of {count}", "", rst_table(header, rows), ""]

    rows = []
    for noise in LOW_NOISE:
        for v in variants:
            if v == "1.1":
                continue
            chunk = grouped[(v, noise, "fresh")] + grouped[(v, noise, "other")]
            f = [r[1] for r in chunk if r[0]]
            t = [r[2] for r in chunk if r[0]]
            if not f:
                rows.append([f"{noise:.0f}", variant_name(v), "0"] + ["-"] * 4)
                continue
            rows.append([f"{noise:.0f}", variant_name(v), str(len(f)),
                         f"{np.sqrt(np.mean(np.square(f))):.2f}", f"{max(f, key=abs):+.2f}",
                         f"{np.sqrt(np.mean(np.square(t))):.1f}", f"{max(t, key=abs):+.1f}"])
    lines += [title + ", both lead-ins: estimate at the load (f in kHz, theta in degrees)", "",
              rst_table(["noise", "estimator", "loads", "f rms", "f worst", "theta rms",
                         "theta worst"], rows), ""]

    rows = []
    for noise in LOW_NOISE:
        for lead in leads:
            cells = []
            for index in range(len(LOW_KHZ)):
                chunks = [grouped[(v, noise, lead)][index * runs:(index + 1) * runs]
                          for v in variants]
                cells.append(" / ".join(str(sum(r[3] for r in chunk)) for chunk in chunks))
            rows.append([f"{noise:.0f}", LEADS[lead]] + cells)
    lines += [title + f": failing runs of {runs}, " + " / ".join(map(variant_name, variants)), "",
              rst_table(["noise", "lead-in"] + [f"{khz(off)} kHz" for off in LOW_KHZ], rows), ""]
    return lines


def limit_section(pool, runs, amplitude=16):
    """Where release 1.1 starts failing at 0 kHz from a fresh stream, 1.2 beside it."""
    rows = []
    for noise in LIMIT_NOISE:
        cells = []
        for v in ("1.1", "1.2"):
            for mode in MODES:
                jobs = [(v, mode, (amplitude, noise), 0, seed, 0) for seed in range(runs)]
                cells.append(str(sum(r[3] for r in pool.map(estimate_run, jobs, chunksize=4))))
        rows.append([f"{noise:.0f}", f"{es_n0(amplitude, noise):.1f}"] + cells)
    header = ["noise", "Es/N0, dB"] + [f"{MODES[m]}, {v}" for v in ("1.1", "1.2") for m in MODES]
    return [f"0 kHz from a fresh stream at amplitude {amplitude}: failing runs of {runs}", "",
            rst_table(header, rows), ""]


def follow_run(job):
    """f of release 1.1 in kHz against the truth at a few frames of a drifting packet."""
    mode, offset_khz, seed, drift = job
    rng = np.random.default_rng(seed)
    plan, reference = packet_plan(mode, rng, access_address=access_address)
    frames = packet_frames(plan, offset_khz, 16, rng, drift)
    decoder = make_decoder("1.1")
    beats, seen = [], []
    for index, (mode_number, mark, samples) in enumerate(frames):
        beats += decoder.frame(samples, mode_number, mark, TABLE, CONTROL)
        if index in FOLLOW_FRAMES:
            true_khz = offset_khz + drift * min(DRIFT_RATE * 4 * (index + 1), DRIFT_LIMIT) / 1e3
            seen.append((decoder.freq / UNITS_PER_KHZ, true_khz))
    return seen, block_bits(beats) != reference


FOLLOW_FRAMES = (20, 40, 60, 94, 140, 200, 243)


def follow_section(pool, runs):
    """How release 1.1 decodes weak S = 8 packets drifting upward from +100 and +150 kHz."""
    lines = [f"Release 1.1, S = 8 at amplitude 16 drifting +50 kHz at 400 Hz/us from a fresh "
             f"stream, {runs} runs: f and the truth in kHz at frames of the packet", ""]
    rows = []
    for offset in (100, 150):
        results = pool.map(follow_run, [("s8", offset, seed, 1) for seed in range(runs)],
                           chunksize=4)
        for position, frame in enumerate(FOLLOW_FRAMES):
            held = [r[0][position][0] for r in results]
            true_khz = results[0][0][position][1]
            rows.append([khz(offset), str(frame), f"{true_khz:.1f}", f"{np.median(held):+.1f}",
                         f"{min(held):+.1f}", f"{max(held):+.1f}",
                         f"{np.median([true_khz - x for x in held]):.1f}"])
        rows.append([khz(offset), "failed", str(sum(r[1] for r in results)), "", "", "", ""])
    header = ["offset, kHz", "frame", "truth", "f median", "f lowest", "f highest",
              "truth - f median"]
    return lines + [rst_table(header, rows), ""]


SECTIONS = ("budget", "tolerance", "false", "quick", "decay", "weak", "variants", "lock",
            "drift", "gaps", "low", "limit", "follow", "leak", "seeds", "leaklow")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sections", nargs="*",
                        help=f"sections to run, of {', '.join(SECTIONS)} (default: all)")
    parser.add_argument("--runs", type=int, default=RUNS)
    parser.add_argument("--processes", type=int, default=PROCESSES)
    parser.add_argument("--address", choices=list(ADDRESSES), default="advertising",
                        help="access address of every packet (advertising 0x8E89BED6, or test "
                             "0x71764129, whose bit 0 marks FEC block 1 with 1100)")
    args = parser.parse_args(argv)
    global access_address
    access_address = ADDRESSES[args.address]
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
            elif section == "gaps":
                lines = gaps_section(pool, args.runs)
            elif section == "low":
                lines = low_section(pool, args.runs)
            elif section == "limit":
                lines = limit_section(pool, args.runs)
            elif section == "leaklow":
                lines = low_section(pool, args.runs, ("1.2", ("fine leak", 1)))
            elif section == "seeds":
                lines = budget(pool, args.runs, variant=("first seeds", 0))
                lines += low_section(pool, args.runs, ("1.2", ("first seeds", 0)))
            elif section == "follow":
                lines = follow_section(pool, args.runs)
            else:
                lines = leak_section(pool, args.runs)
            print("\n".join(lines))
            print(f"[{section}: {time.monotonic() - begun:.0f} s]")
            print(flush=True)
    print(f"in {time.monotonic() - start:.0f} s on {args.processes} processes, access address "
          f"0x{access_address:08X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
