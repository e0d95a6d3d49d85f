#!/usr/bin/env python3
"""Bit-true reference model of Oahu-MLSE."""

import argparse
import math
import sys
from dataclasses import dataclass, field
from typing import List, NamedTuple

LE1M, CODED_S8, CODED_S2, MODE_RESERVED = 0, 1, 2, 3
MARK_NONE, MARK_START, MARK_END, MARK_END_HALF = 0, 1, 2, 3
MODE_NAMES = {LE1M: "le1m", CODED_S8: "s8", CODED_S2: "s2", MODE_RESERVED: "rsv"}

STREAMS = 160
METRIC_MOD = 512
CODE_RESTART = [0] + [384] * 7
GFSK_HELD = 32
CODE_HELD = 64
LOCK_GROWTH = 160
INTEGRAL_GROWTH = 144

# Releases: 1.0 as signed off, 1.1 with the LE 1M preamble estimator, 1.2 with the coded one
RELEASES = ("1.0", "1.1", "1.2")
ESTIMATE_SHIFT = 3
ESTIMATE_PATTERN = 5
ALTERNATION_SHIFT = 4
CORDIC_STEPS = 8
CORDIC_TABLE = [int(math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5))
                for i in range(CORDIC_STEPS)]
SEED_GAP = 127

# Coded preamble estimator (release 1.2)
BLOCK_IDLE, BLOCK_FIRST, BLOCK_SECOND = 0, 1, 2
FRAME_PATTERNS = ([0, 1, 3, 7], [7, 6, 4, 0])
FRAME_BASES = ([2, 1, 0, 3], [2, 3, 0, 1])
FIT_SHIFT = 4
RUN_LIMIT = 7
RUN_CHECK = 7
MISFIT_LIMIT = 1
CHECK_SIZE = 64
LEAK_SHIFT = 2
COARSE_BITS = 5
FINE_BITS = 7
COHERENCE_SHIFT = 2

ADDR_COMMIT = 0x010
ADDR_CONTROL = 0x011
ADDR_ENABLE = 0x020
ADDR_DROPS = 0x030
ADDR_STATUS = 0x031
ADDR_ID = 0x03F
ID_VALUE = 0x4D4C5345


def sat(x, low, high):
    return low if x < low else high if x > high else x


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def greater(a, b):
    return 1 <= (a - b) % METRIC_MOD <= 255


def tournament(metrics, states):
    """Lowest-indexed state of the largest metric, pairwise in index order."""
    nodes = list(states)
    while len(nodes) > 1:
        nodes = [b if greater(metrics[b], metrics[a]) else a
                 for a, b in zip(nodes[0::2], nodes[1::2])]
    return nodes[0]


def cordic_angle(x, y):
    """Angle of (x, y) in units of a 4096th of a turn, -2048 to 2047, by 8 vectoring steps."""
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for i, step in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
    return signed((angle + 8) >> 4, 12)


def magnitude(z):
    """max + min / 2 of the absolute parts, an estimate of |z|."""
    a, b = abs(z[0]), abs(z[1])
    return max(a, b) + (min(a, b) >> 1)


def alternation(raw):
    """Whether the four symbols alternate as 0101 (polarity A) or as 1010 (polarity B).

    The magnitudes of patterns 5 and 2 trade places from one symbol of a 0101
    preamble to the next, whatever the carrier offset, and stay put on a run
    of equal symbols.
    """
    lean = [magnitude(c[5]) - magnitude(c[2]) for c in raw]
    size = [magnitude(c[5]) + magnitude(c[2]) for c in raw]
    fit_a = fit_b = True
    for m in (1, 2, 3):
        step = lean[m] - lean[m - 1]
        margin = size[m] >> ALTERNATION_SHIFT
        even = m % 2 == 0
        fit_a &= (step > margin) if even else (-step > margin)
        fit_b &= (-step > margin) if even else (step > margin)
    return fit_a, fit_b


def reduce(z):
    """A raw C13 value scaled to 8 bits for the estimator."""
    return (sat(z[0] >> ESTIMATE_SHIFT, -127, 127), sat(z[1] >> ESTIMATE_SHIFT, -127, 127))


def times_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def normalize(z, bits):
    """z shifted left or right until its larger part has exactly bits magnitude bits."""
    size = max(abs(z[0]), abs(z[1])).bit_length()
    if size == 0:
        return z
    if size > bits:
        return (z[0] >> (size - bits), z[1] >> (size - bits))
    return (z[0] << (bits - size), z[1] << (bits - size))


def seed_vector(metrics):
    """Bit s set for each GFSK state that a load seeds with metric 0."""
    return sum(1 << s for s, metric in enumerate(metrics) if metric == 0)


def frame_fit(raw, shift=FIT_SHIFT):
    """Whether the frame's symbols look like 0011 (type 0) or 1100 (type 1) between preamble frames."""
    lean = size = 0
    for m in range(4):
        a, b = magnitude(raw[m][FRAME_PATTERNS[0][m]]), magnitude(raw[m][FRAME_PATTERNS[1][m]])
        lean += a - b
        size += a + b
    margin = size >> shift
    return lean > margin, -lean > margin


def _round(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


COS_TABLE = [_round(127 * math.cos(2 * math.pi * (i + 0.5) / 64)) for i in range(64)]
SIN_TABLE = [_round(127 * math.sin(2 * math.pi * (i + 0.5) / 64)) for i in range(64)]


def rotate_re(z, r):
    re, im = z
    return (re, im, -re, -im)[r]


def rotate_im(z, r):
    re, im = z
    return (im, -re, -im, re)[r]


# Trellis wiring

def gfsk_pred(state, z):
    phi = state >> 2
    y = (state >> 1) & 1
    r = (phi - (2 * z - 1)) % 4
    return 4 * r + 2 * z + y, 4 * z + 2 * y + (state & 1), r


GFSK_BRANCHES = [[gfsk_pred(s, z) for z in (0, 1)] for s in range(16)]


def code_branch(state, w):
    x, y, z = state >> 2, (state >> 1) & 1, state & 1
    return 4 * y + 2 * z + w, x ^ y ^ z ^ w, x ^ z ^ w


CODE_BRANCHES = [[code_branch(t, w) for w in (0, 1)] for t in range(8)]


def half_states(parity):
    return [s for s in range(16) if (s >> 2) & 1 == parity]


# Registers

@dataclass
class Control:
    bm_shift: int = 4
    soft2_shift: int = 1
    soft8_shift: int = 3
    kp_shift: int = 0
    ki_shift: int = 3
    kf_shift: int = 1

    def word(self):
        return (self.bm_shift | self.soft2_shift << 4 | self.soft8_shift << 8
                | self.kp_shift << 12 | self.ki_shift << 16 | self.kf_shift << 20)

    @classmethod
    def from_word(cls, word):
        return cls(word & 7, (word >> 4) & 7, (word >> 8) & 7, (word >> 12) & 7, (word >> 16) & 15,
                   (word >> 20) & 7)


def table_from_words(words):
    table = []
    for p in range(8):
        row = []
        for h in range(2):
            value = words[2 * p + h]
            for j in range(2):
                row.append((signed(value >> (16 * j), 8), signed(value >> (16 * j + 8), 8)))
        table.append(row)
    return table


class OutputBeat(NamedTuple):
    data: int
    count: int
    start: int
    last: int
    mode: int
    stream: int

    def word(self, phase):
        return (self.data | self.count << 16 | self.start << 21 | self.last << 22
                | self.mode << 23 | self.stream << 25 | phase << 33)

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 31, (word >> 21) & 1, (word >> 22) & 1,
                   (word >> 23) & 3, (word >> 25) & 0xFF)

    def bits(self):
        return [(self.data >> i) & 1 for i in range(self.count)]


class Load(NamedTuple):
    """A load of a preamble estimator, as the context write-back takes it."""
    stream: int
    theta: int
    freq: int
    polarity: int
    coded: bool = False
    seed: int = 0

    # Only the coded record carries the seed vector, so loads.hex keeps the 1.1 layout
    def word(self, phase):
        word = (self.theta | (self.freq & 0xFFF) << 12 | self.polarity << 24 | self.stream << 28
                | phase << 36)
        return word | self.seed << 40 if self.coded else word

    @classmethod
    def from_word(cls, word):
        return cls((word >> 28) & 0xFF, word & 0xFFF, signed(word >> 12, 12), (word >> 24) & 1), (word >> 36) & 0xF


# Burst arithmetic

def correlate(samples, table):
    """C13 of the eight patterns for one symbol (four (I, Q) samples)."""
    result = []
    for p in range(8):
        c_re = c_im = 0
        for (xi, xq), (ri, rq) in zip(samples, table[p]):
            c_re += xi * ri + xq * rq
            c_im += xq * ri - xi * rq
        result.append((c_re >> 6, c_im >> 6))
    return result


def derotate(c13, theta_m):
    index = (theta_m >> 6) & 63
    cos_q, sin_q = COS_TABLE[index], SIN_TABLE[index]
    return [((re * cos_q + im * sin_q) >> 7, (im * cos_q - re * sin_q) >> 7) for re, im in c13]


def branch_metrics(z, bm_shift):
    return [[sat(rotate_re(z[p], r) >> bm_shift, -32, 31) + 32 for r in range(4)]
            for p in range(8)]


def gfsk_step(metrics, bm):
    new_metrics, decisions = [0] * 16, [0] * 16
    for s in range(16):
        (pred0, p0, r0), (pred1, p1, r1) = GFSK_BRANCHES[s]
        c0 = (metrics[pred0] + bm[p0][r0]) % METRIC_MOD
        c1 = (metrics[pred1] + bm[p1][r1]) % METRIC_MOD
        d = 1 if greater(c1, c0) else 0
        new_metrics[s], decisions[s] = (c1 if d else c0), d
    return new_metrics, decisions


def code_step(metrics, qa, qb):
    new_metrics, decisions = [0] * 8, [0] * 8
    candidates = [0, 0]
    for t in range(8):
        for w in (0, 1):
            pred, c0, c1 = CODE_BRANCHES[t][w]
            bm = (qa if c0 else -qa) + (qb if c1 else -qb) + 30
            candidates[w] = (metrics[pred] + bm) % METRIC_MOD
        d = 1 if greater(candidates[1], candidates[0]) else 0
        new_metrics[t], decisions[t] = candidates[d], d
    return new_metrics, decisions


class Trace:
    def __init__(self, out=sys.stdout, streams=None):
        self.out = out
        self.streams = streams

    def wants(self, stream):
        return self.streams is None or stream in self.streams

    def line(self, text):
        print(text, file=self.out)


def _fmt(values, width=3):
    return " ".join(f"{v:{width}d}" for v in values)


# One stream

@dataclass
class StreamDecoder:
    stream: int
    valid: bool = False
    mode: int = LE1M
    metrics: List[int] = field(default_factory=lambda: [0] * 16)
    code_metrics: List[int] = field(default_factory=lambda: list(CODE_RESTART))
    theta: int = 0
    freq: int = 0
    gap: int = 0
    staged: bool = False
    staged_q: int = 0
    steps: int = 0
    window: bool = False
    start_pending: bool = True
    best_state: int = 0
    survivors: dict = field(default_factory=dict)
    bursts: int = 0
    release: str = "1.0"
    integral: str = "gated"
    integral_growth: int = INTEGRAL_GROWTH
    pending: bool = False
    partial: tuple = ()
    loads: int = 0
    load_log: list = field(default=None, repr=False, compare=False)
    block: int = BLOCK_IDLE
    run: int = 0
    run_type: int = 0
    coarse_sum: tuple = (0, 0)
    size_sum: int = 0
    fine_sum: tuple = (0, 0)
    phasor: tuple = (0, 0)
    coded_loads: int = 0
    erase_marked: bool = True
    fit_shift: int = FIT_SHIFT
    leak_shift: int = LEAK_SHIFT
    fine_leak_shift: int = LEAK_SHIFT
    misses: int = 0
    misfit_limit: int = MISFIT_LIMIT
    check_size: int = CHECK_SIZE
    fine_stage: bool = True
    phasor_symbols: tuple = (1, 2)

    def start_sequence(self, mode):
        self.valid = True
        self.mode = mode
        self.metrics = [0] * 16
        self.theta = self.freq = self.gap = 0
        self.best_state = 0
        self.pending = False
        self.block = BLOCK_IDLE
        self.clear_run()
        self.code_restart()

    def clear_run(self):
        self.run = self.run_type = self.size_sum = self.misses = 0
        self.coarse_sum = self.fine_sum = self.phasor = (0, 0)

    def code_restart(self):
        self.code_metrics = list(CODE_RESTART)
        self.staged = False
        self.staged_q = 0
        self.steps = 0
        self.window = False
        self.start_pending = True
        self.survivors = {}

    @property
    def held(self):
        return GFSK_HELD if self.mode == LE1M else CODE_HELD

    def store(self, decisions):
        self.survivors[self.steps] = decisions
        self.survivors.pop(self.steps - CODE_HELD, None)
        self.steps += 1
        if self.steps >= self.held:
            self.window = True

    def frequency_term(self, mode, mark, growth, net, control):
        if mode == CODED_S8 and growth >= LOCK_GROWTH:
            return (256 * net) >> control.kf_shift
        return 0

    # LE 1M preamble estimator (release 1.1)

    def estimate(self, raw, mark, trace=None):
        """Raw correlations of the marked frame and the next; loads f, theta, metrics and G."""
        fit_a, fit_b = alternation(raw)
        z = [reduce(c[ESTIMATE_PATTERN]) for c in raw]
        if mark == MARK_START:
            products = [times_conj(z[2], z[0]), times_conj(z[3], z[1])]
            partial = (products[0][0] + products[1][0], products[0][1] + products[1][1])
            self.partial = (z[2], z[3], partial, fit_a, fit_b)
            self.pending = True
            if trace:
                trace.line(f"  estimate marked fits {int(fit_a)}{int(fit_b)} z2 {z[2]} z3 {z[3]} "
                           f"p1 {partial}")
            return
        if not self.pending:
            return
        self.pending = False
        z2, z3, partial, first_a, first_b = self.partial
        products = [times_conj(z[0], z2), times_conj(z[1], z3), times_conj(z[2], z[0])]
        sum_re = partial[0] + sum(p[0] for p in products)
        sum_im = partial[1] + sum(p[1] for p in products)
        freq = cordic_angle(sum_re >> 3, sum_im >> 3) >> 1

        # Carrier phase at symbol 5 of the preamble for each polarity, with the modulation removed
        c2 = [reduce(c[2]) for c in raw]
        c5 = [reduce(c[5]) for c in raw]
        u_a = (-c5[0][1] + c2[1][0] - c5[2][1], c5[0][0] + c2[1][1] + c5[2][0])
        u_b = (c2[0][1] + c5[1][0] + c2[2][1], -c2[0][0] + c5[1][1] - c2[2][0])
        load_a = first_a and fit_a
        load_b = first_b and fit_b
        if trace:
            trace.line(f"  estimate fits {int(first_a)}{int(first_b)}{int(fit_a)}{int(fit_b)} "
                       f"sum {sum_re},{sum_im} f {freq} uA {u_a} uB {u_b}")
        if not (load_a or load_b):
            return
        u = u_a if load_a else u_b
        quarter = -1024 if load_a else 1024
        self.freq = freq
        self.theta = (cordic_angle(*u) + 3 * freq + quarter) % 4096
        ones = 1 if load_a else 0
        self.metrics = [0 if s >> 1 == ones else 384 for s in range(16)]
        self.gap = SEED_GAP
        self.loads += 1
        if self.load_log is not None:
            self.load_log.append(Load(self.stream, self.theta, self.freq, int(load_a),
                                      seed=seed_vector(self.metrics)))
        if trace:
            trace.line(f"  load {'A' if load_a else 'B'} theta {self.theta} f {self.freq}")

    # Coded preamble estimator (release 1.2)

    def coded_estimate(self, raw, mode, trace=None):
        """One frame between packets: extends or restarts the run of alternating frames."""
        if mode != CODED_S8:
            self.clear_run()
            return
        fits = frame_fit(raw, self.fit_shift)
        expected = 1 - self.run_type
        z = [reduce(raw[m][FRAME_PATTERNS[expected][m]]) for m in range(4)]

        # A frame that fits neither kind is taken as the expected one, because weak preamble
        # frames miss the test far more often than they fit the other kind. A second miss in a
        # row ends the run, which keeps noise from passing the check as often.
        misfit = not (fits[0] or fits[1])
        if fits[expected] or (misfit and self.misses < self.misfit_limit):
            leak, fine_leak = self.leak_shift, self.fine_leak_shift
            coarse, size, fine = (0, 0), 0, (0, 0)
            if self.run:
                coarse = tuple(s - (s >> leak) for s in self.coarse_sum)
                size = self.size_sum - (self.size_sum >> leak)
                fine = tuple(s - (s >> fine_leak) for s in self.fine_sum)

            # Two symbols of 0011 or 1100 turn the modulation by half a turn
            first = normalize(times_conj(z[2], z[0]), COARSE_BITS)
            second = normalize(times_conj(z[3], z[1]), COARSE_BITS)
            self.coarse_sum = (coarse[0] - first[0] - second[0], coarse[1] - first[1] - second[1])
            self.size_sum = size + magnitude(first) + magnitude(second)

            # Phasor of symbols 1 and 2 with the modulation removed, against the next frame's
            # base phase. Symbols 0 and 3 would add noise more than signal from 150 kHz up.
            u = [0, 0]
            for m in self.phasor_symbols:
                re, im = z[m]
                base = FRAME_BASES[expected][m]
                u[0] += (re, im, -re, -im)[base]
                u[1] += (im, -re, -im, re)[base]
            phasor = normalize(tuple(u), FINE_BITS)

            # Frame to frame, four symbols of carrier and half a turn of base phase. After a
            # restart the previous phasor is zero, and so is the step.
            step = normalize(times_conj(phasor, self.phasor), FINE_BITS)
            self.fine_sum = (fine[0] - step[0], fine[1] - step[1])
            self.phasor = phasor
            self.run = min(self.run + 1, RUN_LIMIT)
            self.run_type = expected
            self.misses = self.misses + 1 if misfit else 0
        elif fits[1 - expected]:
            self.clear_run()
            self.run, self.run_type = 1, 1 - expected
        else:
            self.clear_run()
            self.run_type = expected
        if trace:
            trace.line(f"  coded estimate fits {int(fits[0])}{int(fits[1])} run {self.run} "
                       f"type {self.run_type} miss {self.misses} S2 {self.coarse_sum} "
                       f"M {self.size_sum} S4 {self.fine_sum} U {self.phasor}")

    def preamble_seen(self):
        size = self.size_sum
        return (self.run >= RUN_CHECK and self.run_type == 1 and size >= self.check_size
                and magnitude(self.coarse_sum) >= size - (size >> COHERENCE_SHIFT))

    def coded_load(self, trace=None):
        """Start-of-block mark after a preamble: f, theta of the next frame, metrics and G."""
        fine = cordic_angle(self.fine_sum[0] << 4, self.fine_sum[1] << 4) >> 2
        # The coarse sum turns by 2f, so a half plane tells f from its alias 250 kHz away
        re, im = self.coarse_sum
        if not self.fine_stage:
            freq = cordic_angle(re << 6, im << 6) >> 1
        elif fine >= 0:
            freq = fine if re + im >= 0 else fine - 1024
        else:
            freq = fine if re - im >= 0 else fine + 1024
        angle = cordic_angle(self.phasor[0] << 1, self.phasor[1] << 1)

        # U stands at symbol 1.5 of the last preamble frame, 6.5 symbols ahead of the next
        # frame. A marked frame of 0011 turns the base phase by half a turn and one of 1100
        # by none, so the seeds hold phi = 0 after a last chip of 1 and phi = 2 after a 0.
        self.freq = freq
        self.theta = (angle + ((13 * freq + 1) >> 1) + 2048) % 4096
        self.metrics = [0 if s >> 1 in (1, 4) else 384 for s in range(16)]
        self.gap = SEED_GAP
        if self.erase_marked:
            self.staged_q = 0
        self.coded_loads += 1
        if self.load_log is not None:
            self.load_log.append(Load(self.stream, self.theta, self.freq, 0, coded=True,
                                      seed=seed_vector(self.metrics)))
        if trace:
            trace.line(f"  coded load fine {fine} theta {self.theta} f {self.freq}")

    # Traceback and output

    def walk(self, state, count):
        bits = []
        for k in range(self.steps - 1, self.steps - 1 - count, -1):
            d = self.survivors[k][state]
            if self.mode == LE1M:
                bits.append((state >> 1) & 1)
                state = GFSK_BRANCHES[state][d][0]
            else:
                bits.append(state >> 2)
                state = 2 * (state & 3) + d
        bits.reverse()
        return bits

    def beats(self, bits, last):
        chunks = [bits[i:i + 16] for i in range(0, len(bits), 16)] or [[]]
        result = []
        for index, chunk in enumerate(chunks):
            data = sum(b << i for i, b in enumerate(chunk))
            result.append(OutputBeat(data, len(chunk), int(self.start_pending),
                                     int(last and index == len(chunks) - 1),
                                     self.mode, self.stream))
            self.start_pending = False
        return result

    def periodic(self):
        bits = self.walk(self.best_state, self.held)
        return self.beats(bits[:self.held // 2], last=False)

    def flush(self, state, last, replaces_periodic=False):
        half = self.held // 2
        if not self.window:
            count = self.steps
        elif replaces_periodic:
            count = self.held
        else:
            count = half + self.steps % half
        if count == 0 and not last:
            return []
        return self.beats(self.walk(state, count), last)

    # Burst

    def frame(self, samples, mode, mark, table, control, trace=None):
        """Run one burst on a frame of four symbols; returns the output beats it causes."""
        out = []
        if trace and not trace.wants(self.stream):
            trace = None

        # Sequence and mode rules
        if not self.valid:
            self.start_sequence(mode)
        elif mode != self.mode:
            if LE1M in (mode, self.mode):
                out += self.flush(self.best_state, last=False)
                self.start_sequence(mode)
            elif self.release == "1.2" and self.block == BLOCK_IDLE:
                # No code steps to flush, and a restart would overwrite the estimator's sums
                self.mode = mode
            else:
                out += self.flush(0, last=False)
                self.code_restart()
                self.mode = mode
        coded = mode != LE1M
        load = False
        if coded and mark == MARK_START:
            if self.release == "1.2":
                load = (self.block == BLOCK_IDLE and mode == CODED_S8 and self.preamble_seen())
                self.block = BLOCK_FIRST
            self.code_restart()

        if trace:
            trace.line(f"burst {self.bursts} stream {self.stream} mode {MODE_NAMES[mode]} "
                       f"mark {mark} theta {self.theta} f {self.freq} G {self.gap} "
                       f"pos {self.steps % 64} window {int(self.window)} staged {int(self.staged)}")
            trace.line(f"  M0   {_fmt(self.metrics)}")
        self.bursts += 1

        # Correlation and derotation
        rotated, raw = [], []
        for m in range(4):
            c13 = correlate(samples[m], table)
            raw.append(c13)
            theta_m = (self.theta + m * self.freq) % 4096
            rotated.append(derotate(c13, theta_m))
            if trace:
                trace.line(f"  sym {m} theta {theta_m} C13 " + " ".join(f"{re},{im}" for re, im in c13))
                trace.line("        Z " + " ".join(f"{re},{im}" for re, im in rotated[m]))

        # GFSK steps
        lead_a = self.gap >= 0
        even, odd = half_states(0), half_states(1)
        start_a = self.metrics[tournament(self.metrics, even)]
        start_b = self.metrics[tournament(self.metrics, odd)]
        soft = []
        decisions = []
        for m in range(4):
            bm = branch_metrics(rotated[m], control.bm_shift)
            self.metrics, dec = gfsk_step(self.metrics, bm)
            decisions.append(dec)
            parity = (m + 1) % 2 if lead_a else m % 2
            lead = half_states(parity)
            ones = [s for s in lead if (s >> 1) & 1]
            zeros = [s for s in lead if not (s >> 1) & 1]
            v = signed(self.metrics[tournament(self.metrics, ones)]
                       - self.metrics[tournament(self.metrics, zeros)], 9)
            soft.append(v)
            if trace:
                trace.line(f"  step {m} BM " + " ".join("/".join(str(x) for x in row) for row in bm))
                trace.line(f"    M  {_fmt(self.metrics)}")
                trace.line(f"    d  {''.join(str(x) for x in dec)} soft {v}")

        # Half gap
        end_a = self.metrics[tournament(self.metrics, even)]
        end_b = self.metrics[tournament(self.metrics, odd)]
        growth_a = (end_a - start_a) % METRIC_MOD
        growth_b = (end_b - start_b) % METRIC_MOD
        gap_before = self.gap
        self.gap = sat(self.gap + ((growth_a - growth_b) >> 2), -128, 127)

        # Phase loop
        best = tournament(self.metrics, even if lead_a else odd)
        d = decisions[3][best]
        _, pattern, rotation = GFSK_BRANCHES[best][d]
        error = rotate_im(rotated[3][pattern], rotation)

        # Frame rotation along the best path
        path = [best]
        for m in (3, 2, 1):
            path.insert(0, GFSK_BRANCHES[path[0]][decisions[m][path[0]]][0])
        net = sum((s >> 1) & 1 for s in path) - 2
        growth = growth_a if lead_a else growth_b
        pull = self.frequency_term(mode, mark, growth, net, control)

        integral = error >> control.ki_shift
        if self.release != "1.0":
            if self.integral == "gated" and growth < self.integral_growth:
                integral = 0
            elif self.integral == "nearest" and control.ki_shift:
                integral = (error + (1 << (control.ki_shift - 1))) >> control.ki_shift
        self.theta = (self.theta + 4 * self.freq + (error >> control.kp_shift)) % 4096
        self.freq = sat(self.freq + integral + pull, -2048, 2047)
        if trace:
            trace.line(f"  lead {'A' if lead_a else 'B'} gA {growth_a} gB {growth_b} "
                       f"G {gap_before}->{self.gap} best {best} d {d} p {pattern} r {rotation} "
                       f"e {error} path {' '.join(map(str, path))} n {net} t {pull} "
                       f"theta' {self.theta} f' {self.freq}")

        if not coded:
            self.best_state = best
            if self.release != "1.0":
                self.estimate(raw, mark, trace)
            for dec in decisions:
                self.store(dec)
            if self.window and self.steps % (GFSK_HELD // 2) == 0:
                out += self.periodic()
            return self._traced(out, trace)

        # Between packets the code field holds the coded preamble estimate
        if self.release == "1.2" and self.block == BLOCK_IDLE:
            self.coded_estimate(raw, mode, trace)
            if mark in (MARK_END, MARK_END_HALF):
                out += self.flush(0, last=True)
                self.code_restart()
                self.clear_run()
            return self._traced(out, trace)

        # Code steps
        pairs = []
        if mode == CODED_S2:
            q = [sat(v >> control.soft2_shift, -15, 15) for v in soft]
            pairs.append((q[0], q[1]))
            if mark != MARK_END_HALF:
                pairs.append((q[2], q[3]))
        else:
            q = sat((soft[0] + soft[1] - soft[2] - soft[3]) >> control.soft8_shift, -15, 15)
            if self.staged:
                pairs.append((self.staged_q, q))
                self.staged = False
            else:
                self.staged, self.staged_q = True, q
            if mark in (MARK_END, MARK_END_HALF) and self.staged:
                pairs.append((self.staged_q, 0))
                self.staged = False
        if trace:
            trace.line(f"  soft {_fmt(soft)} q {q} staged {int(self.staged)}:{self.staged_q}")

        for qa, qb in pairs:
            self.code_metrics, dec = code_step(self.code_metrics, qa, qb)
            self.store(dec)
            self.best_state = tournament(self.code_metrics, range(8))
            if trace:
                trace.line(f"  code ({qa},{qb}) Mc {_fmt(self.code_metrics)} "
                           f"d {''.join(str(x) for x in dec)} best {self.best_state}")

        if load:
            self.coded_load(trace)

        due = bool(pairs) and self.window and self.steps % (CODE_HELD // 2) == 0
        if mark in (MARK_END, MARK_END_HALF):
            out += self.flush(0, last=True, replaces_periodic=due)
            self.code_restart()
            if self.release == "1.2":
                self.block = BLOCK_SECOND if self.block == BLOCK_FIRST else BLOCK_IDLE
                if self.block == BLOCK_IDLE:
                    self.clear_run()
        elif due:
            out += self.periodic()
        return self._traced(out, trace)

    @staticmethod
    def _traced(out, trace):
        if trace:
            for beat in out:
                trace.line(f"  out stream {beat.stream} mode {beat.mode} count {beat.count} "
                           f"data {beat.data:04x} start {beat.start} last {beat.last}")
        return out


# Whole block

class Block:
    """Registers, ingress drop rules and the per-stream decoders."""

    def __init__(self, trace=None, release=RELEASES[0]):
        self.trace = trace
        self.release = release
        self.loads = []
        self.core_reset()

    def core_reset(self):
        self.shadow = [0] * 16
        self.active = table_from_words(self.shadow)
        self.control = Control()
        self.enables = [False] * STREAMS
        self.drops = 0
        self.decoders = [StreamDecoder(s, release=self.release, load_log=self.loads) for s in range(STREAMS)]
        self.open_frame = None

    # Register port

    def reg_write(self, address, data):
        if address < 16:
            self.shadow[address] = data & 0xFFFFFFFF
        elif address == ADDR_COMMIT:
            if data & 1:
                self.active = table_from_words(self.shadow)
        elif address == ADDR_CONTROL:
            self.control = Control.from_word(data)
        elif ADDR_ENABLE <= address < ADDR_ENABLE + 5:
            base = 32 * (address - ADDR_ENABLE)
            for j in range(32):
                stream = base + j
                if stream < STREAMS:
                    enable = bool((data >> j) & 1)
                    if enable and not self.enables[stream]:
                        self.decoders[stream].valid = False
                    self.enables[stream] = enable

    def reg_read(self, address):
        if address < 16:
            return self.shadow[address]
        if address == ADDR_CONTROL:
            return self.control.word()
        if ADDR_ENABLE <= address < ADDR_ENABLE + 5:
            base = 32 * (address - ADDR_ENABLE)
            return sum(1 << j for j in range(32) if base + j < STREAMS and self.enables[base + j])
        if address == ADDR_DROPS:
            return self.drops
        if address == ADDR_ID:
            return ID_VALUE
        return 0

    # Channelizer port

    def _drop(self):
        self.drops = min(self.drops + 1, 0xFFFF)

    def beat(self, data, stream, mode, mark, first):
        """Accept one input beat; returns the output beats of a frame it completes."""
        if first:
            if self.open_frame is not None and not self.open_frame["dropped"]:
                self._drop()
            dropped = stream >= STREAMS or mode == MODE_RESERVED or not self.enables[stream]
            if dropped:
                self._drop()
            self.open_frame = dict(stream=stream, mode=mode, mark=mark, dropped=dropped, symbols=[])
        elif self.open_frame is None:
            return []

        frame = self.open_frame
        frame["symbols"].append([(signed(data >> (16 * k), 8), signed(data >> (16 * k + 8), 8))
                                 for k in range(4)])
        if len(frame["symbols"]) < 4:
            return []
        self.open_frame = None
        if frame["dropped"]:
            return []
        if not self.enables[frame["stream"]]:
            self._drop()
            return []
        decoder = self.decoders[frame["stream"]]
        return decoder.frame(frame["symbols"], frame["mode"], frame["mark"], self.active,
                             self.control, self.trace)


# Test-case files

class InputBeat(NamedTuple):
    data: int
    stream: int
    mode: int
    mark: int
    first: int
    idle: int = 0

    def word(self, phase):
        return (self.data | self.stream << 64 | self.mode << 72 | self.mark << 74
                | self.first << 76 | phase << 77 | self.idle << 80)

    @classmethod
    def from_word(cls, word):
        return cls(word & ((1 << 64) - 1), (word >> 64) & 0xFF, (word >> 72) & 3,
                   (word >> 74) & 3, (word >> 76) & 1, (word >> 80) & 0xFF), (word >> 77) & 7


def read_hex(path):
    with open(path) as handle:
        values = [int(token, 16) for token in handle.read().split()]
    count, entries = values[0], values[1:]
    if count != len(entries):
        raise ValueError(f"{path}: header says {count} entries, found {len(entries)}")
    return entries


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def run_case(regs, beats, resets=(), trace=None, release=RELEASES[0], loads=None):
    """Expected output words of a case.

    regs and beats are (phase, item) lists in file order, and resets the
    phases that begin with a core reset. A phase's writes are applied before
    its beats. A list given as loads receives the estimator's loads as
    (phase, Load) in the order the model makes them.
    """
    block = Block(trace, release)
    phases = sorted({p for p, _ in regs} | {p for p, _ in beats})
    expected, drops = [], {}
    for phase in phases:
        if phase in resets:
            block.core_reset()
        for p, (address, data) in regs:
            if p == phase:
                block.reg_write(address, data)
        for p, beat in beats:
            if p == phase:
                for out in block.beat(beat.data, beat.stream, beat.mode, beat.mark, beat.first):
                    expected.append(out.word(phase))
        drops[phase] = block.drops
        if loads is not None:
            loads += [(phase, load) for load in block.loads]
        block.loads.clear()
    return expected, drops


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the model on a test-case folder.")
    parser.add_argument("case", help="folder with beats.hex, regs.hex and expect.hex")
    parser.add_argument("--trace", action="store_true", help="print every burst's internal values")
    parser.add_argument("--stream", type=int, action="append", help="trace only these streams")
    parser.add_argument("--resets", type=int, action="append", default=[],
                        help="phases that begin with a core reset")
    parser.add_argument("--release", choices=RELEASES, default=RELEASES[0],
                        help="1.0 as signed off, 1.1 with the LE 1M preamble estimator, or 1.2 "
                             "with the coded one as well")
    args = parser.parse_args(argv)

    regs = [((w >> 44) & 15, ((w >> 32) & 0xFFF, w & 0xFFFFFFFF))
            for w in read_hex(f"{args.case}/regs.hex")]
    beats = [(phase, beat) for beat, phase in map(InputBeat.from_word, read_hex(f"{args.case}/beats.hex"))]
    trace = Trace(streams=set(args.stream) if args.stream else None) if args.trace else None
    expected, _ = run_case(regs, beats, set(args.resets), trace, args.release)
    try:
        reference = read_hex(f"{args.case}/expect.hex")
    except FileNotFoundError:
        reference = None
    if reference is None:
        print(f"{len(expected)} output beats, no expect.hex to compare")
        return 0
    if reference != expected:
        print(f"MISMATCH: model gives {len(expected)} beats, expect.hex holds {len(reference)}")
        return 1
    print(f"OK {len(expected)} output beats match expect.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
