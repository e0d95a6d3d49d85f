#!/usr/bin/env python3
"""Error budget of the LE 1M preamble estimator and the alternatives it was chosen over."""

import argparse
import cmath
import copy
import math
import sys
import time
from multiprocessing import Pool

import numpy as np

import lock_range
from channel import StreamPlan, modulate, noise_only
from make_cases import CONTROL, random_bits, stream_bits
from mlse_model import (LE1M, MARK_START, StreamDecoder, correlate, magnitude)
from reference_table import reference_table

OFFSETS_KHZ = [-150, -125, -100, -75, -50, -25, 0, 25, 50, 75, 100, 125, 150]
RUNS = 40
UNITS_PER_KHZ = 4096 / 1000.0


class Forced(StreamDecoder):
    """Loads f and theta at a given error from the truth in place of the estimate."""

    def estimate(self, raw, mark, trace=None):
        before = self.loads
        super().estimate(raw, mark, trace)
        if self.loads > before:
            self.freq = int(round(self.true_freq + self.freq_error))
            self.theta = int(round(self.true_theta + self.theta_error)) % 4096


class FrequencyOnly(StreamDecoder):
    """Loads f alone and keeps the frame's own theta, metrics and G."""

    def estimate(self, raw, mark, trace=None):
        kept = (self.theta, list(self.metrics), self.gap)
        before = self.loads
        super().estimate(raw, mark, trace)
        if self.loads > before:
            self.theta, self.metrics, self.gap = kept


class PullOnPreamble(StreamDecoder):
    """The S = 8 frequency term on both preamble frames, and no estimator."""

    def frequency_term(self, mode, mark, growth, net, control):
        if mode == LE1M and (mark == MARK_START or self.pending) and growth >= 160:
            self.pending = mark == MARK_START
            return (256 * net) >> control.kf_shift
        self.pending = mark == MARK_START
        return super().frequency_term(mode, mark, growth, net, control)

    def estimate(self, raw, mark, trace=None):
        return


def truth(bits, phase_deg, offset_hz):
    """f in NCO units, and the theta that the seeded trellis wants for symbol 8."""
    samples = modulate(bits[:16], 64.0, phase_deg, offset_hz).tolist()
    pattern = 4 * bits[7] + 2 * bits[8] + bits[9]
    c = correlate(samples[8], reference_table())[pattern]
    angle = cmath.phase(complex(*c)) / (2 * math.pi) * 4096
    return offset_hz / 1e6 * 4096, angle


def le1m_run(job):
    """(failed, f error in kHz, theta error in degrees) of one seeded packet."""
    kind, offset_hz, seed, extra = job
    rng = np.random.default_rng(seed)
    plan, bits = lock_range.packet_plan("le1m", rng, seed % 2)
    phase = float(rng.uniform(0, 360))
    level = extra if kind in ("weak_1.0", "weak_160", "weak_144", "unmarked") else {}
    channel = dict(amplitude=level.get("amplitude", lock_range.AMPLITUDE),
                   noise_rms=level.get("noise", lock_range.LE1M_NOISE))
    if level.get("drift"):
        channel.update(drift_hz_per_us=level["drift"] / len(plan.bits), drift_limit_hz=50e3)
    if kind == "unmarked":
        plan.tags[0] = (LE1M, 0)
    frames = plan.frames(phase_deg=phase, offset_hz=offset_hz, rng=rng, **channel)
    true_freq, true_theta = truth(bits, phase, offset_hz)
    decoder = {"estimator": StreamDecoder, "forced": Forced, "frequency_only": FrequencyOnly,
               "pull": PullOnPreamble}.get(kind, StreamDecoder)(0, release="1.1")
    if kind == "weak_1.0":
        decoder = StreamDecoder(0, release="1.0")
    elif kind == "weak_160":
        decoder.integral_growth = 160
    if kind == "forced":
        decoder.true_freq, decoder.true_theta = true_freq, true_theta
        decoder.freq_error, decoder.theta_error = extra
    beats, loaded = [], None
    for index, (mode, mark, samples) in enumerate(frames):
        beats += decoder.frame(samples, mode, mark, reference_table(), CONTROL)
        if index == 1:
            loaded = (decoder.freq, decoder.theta, decoder.loads)
    first, last = 8, 8 + lock_range.LE1M_CHECKED
    failed = stream_bits(beats)[first:last] != bits[first:last]
    freq_error = (loaded[0] - true_freq) / UNITS_PER_KHZ
    theta_error = ((loaded[1] - true_theta + 2048) % 4096 - 2048) * 360 / 4096
    return failed, freq_error, theta_error, loaded[2]


def run_jobs(pool, jobs):
    return pool.map(le1m_run, jobs, chunksize=4)


def budget(pool, runs):
    lines = ["Estimate error at the load, fresh stream, %d runs per offset" % runs, "",
             "offset kHz   f error kHz (mean, worst)   theta error deg (mean, worst)   loads"]
    all_f, all_t = [], []
    for offset in OFFSETS_KHZ:
        results = run_jobs(pool, [("estimator", 1e3 * offset, seed, None) for seed in range(runs)])
        f = [r[1] for r in results]
        t = [r[2] for r in results]
        all_f += f
        all_t += t
        lines.append(f"{offset:+5d}        {np.mean(f):+6.2f}, {max(f, key=abs):+6.2f}"
                     f"                {np.mean(t):+6.1f}, {max(t, key=abs):+6.1f}"
                     f"                  {sum(r[3] for r in results)}")
    lines.append(f"all          rms {np.sqrt(np.mean(np.square(all_f))):.2f} kHz, "
                 f"worst {max(all_f, key=abs):+.2f} kHz; theta rms "
                 f"{np.sqrt(np.mean(np.square(all_t))):.1f} deg, worst {max(all_t, key=abs):+.1f} deg")
    return lines


def tolerance(pool, runs):
    lines = ["", "Tolerance: failing runs of %d with f or theta loaded at an error from the truth" % runs,
             "(offsets -150, 0 and +150 kHz together)", ""]
    cases = ([(df, 0.0) for df in (-30, -20, -15, -10, -5, 5, 10, 15, 20, 30)]
             + [(0.0, dt) for dt in (-90, -60, -45, -30, 30, 45, 60, 90)])
    for df, dt in cases:
        jobs = [("forced", 1e3 * offset, seed, (df * UNITS_PER_KHZ, dt * 4096 / 360))
                for offset in (-150, 0, 150) for seed in range(runs)]
        failed = sum(r[0] for r in run_jobs(pool, jobs))
        lines.append(f"f error {df:+4.0f} kHz, theta error {dt:+4.0f} deg: {failed} of {len(jobs)}")
    return lines


def alternatives(pool, runs):
    lines = ["", "Alternatives, failing runs of %d from a fresh stream" % runs, ""]
    for kind, text in (("frequency_only", "f loaded alone"),
                       ("pull", "S = 8 frequency term on both preamble frames, no estimator")):
        row = []
        for offset in OFFSETS_KHZ:
            failed = sum(r[0] for r in run_jobs(pool, [(kind, 1e3 * offset, seed, None)
                                                      for seed in range(runs)]))
            row.append(f"{offset:+d}:{failed}")
        lines.append(f"{text}: " + " ".join(row))
    return lines


def magnitude_check(runs):
    """The per-symbol check on magnitudes alone: pattern fit against its middle flipped."""
    table = reference_table()
    rng = np.random.default_rng(7)
    lines = ["", "Check on magnitudes (each symbol's pattern against its middle flipped, threshold 1):",
             "preamble frames rejected and 0x00 / 0xFF frame pairs accepted, of %d" % runs]
    for offset in (-150e3, -100e3, 0.0, 100e3, 150e3):
        counts = []
        for body in ([0, 1] * 4, [0] * 8, [1] * 8):
            hits = 0
            for _ in range(runs):
                bits = random_bits(rng, 8) + body
                samples = modulate(bits, 64.0, float(rng.uniform(0, 360)), offset, 6.0, rng).tolist()
                c = [correlate(samples[k], table) for k in range(8, 16)]
                fit = {}
                for polarity in (0, 1):
                    fit[polarity] = all(
                        (magnitude(c[k][5]) > magnitude(c[k][7])) if (k % 2 == 0) != polarity
                        else (magnitude(c[k][2]) > magnitude(c[k][0])) for k in range(8))
                accepted = fit[0] or fit[1]
                hits += (not accepted) if body == [0, 1] * 4 else accepted
            counts.append(hits)
        lines.append(f"{offset / 1e3:+5.0f} kHz: preamble rejected {counts[0]}, 0x00 accepted "
                     f"{counts[1]}, 0xFF accepted {counts[2]}")
    return lines


def weak_signal(pool, runs):
    """LE 1M at a low level and at low signal-to-noise, where the growth gate matters."""
    lines = ["", "Weak and noisy LE 1M packets, failing runs of %d (marked unless said)" % runs, "",
             "amplitude, noise, drift    offset kHz   1.0 loop   1.1 gate 160   1.1 gate 144   "
             "1.1 unmarked, gate 144   loads (gate 144)"]
    for amplitude, noise, drift in ((16, 3.0, 0.0), (16, 3.0, 50e3), (64, 15.0, 0.0), (64, 18.0, 0.0)):
        for offset in (-150, 0, 150):
            cells, loads = [], 0
            for kind in ("weak_1.0", "weak_160", "weak_144", "unmarked"):
                level = dict(amplitude=amplitude, noise=noise, drift=drift)
                results = run_jobs(pool, [(kind, 1e3 * offset, seed, level) for seed in range(runs)])
                cells.append(sum(r[0] for r in results))
                if kind == "weak_144":
                    loads = sum(r[3] for r in results)
            lines.append(f"{amplitude:3d}, {noise:4.1f}, {drift / 1e3:3.0f} kHz        {offset:+5d}"
                         f"        {cells[0]:3d}        {cells[1]:3d}            {cells[2]:3d}"
                         f"            {cells[3]:3d}                      {loads}")
    return lines


def integral_walk(runs):
    lines = ["", "f after 10 ms of LE 1M noise (2500 frames), kHz, %d runs" % runs]
    table = reference_table()
    for integral, noise in (("none", 6.0), ("nearest", 6.0), ("gated", 6.0), ("gated", 12.0)):
        values = []
        for seed in range(runs):
            release = "1.0" if integral == "none" else "1.1"
            decoder = StreamDecoder(0, release=release, integral=integral)
            rng = np.random.default_rng(seed)
            samples = noise_only(4 * 2500, noise, rng).tolist()
            for i in range(2500):
                decoder.frame(samples[4 * i:4 * i + 4], LE1M, 0, table, CONTROL)
            values.append(decoder.freq / UNITS_PER_KHZ)
        name = {"none": "1.0 (floor)", "nearest": "rounded to nearest",
                "gated": "gated at growth 144 (1.1)"}[integral]
        lines.append(f"{name}, noise {noise:.0f}: {min(values):+.0f} to {max(values):+.0f}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=int, default=RUNS)
    parser.add_argument("--processes", type=int, default=6)
    args = parser.parse_args(argv)
    start = time.monotonic()
    with Pool(args.processes) as pool:
        lines = budget(pool, args.runs) + tolerance(pool, args.runs) + alternatives(pool, args.runs)
        lines += weak_signal(pool, args.runs)
    lines += magnitude_check(200) + integral_walk(min(args.runs, 12))
    print("\n".join(lines))
    print(f"in {time.monotonic() - start:.0f} s on {args.processes} processes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
