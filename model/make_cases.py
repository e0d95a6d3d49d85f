#!/usr/bin/env python3
"""Write the testbench cases of a release from the channel and the model."""

import argparse
import io
import os
import re
import sys

import numpy as np

from channel import CodedPacket, StreamPlan, noise_only
from mlse_model import (ADDR_COMMIT, ADDR_CONTROL, ADDR_ENABLE, CODED_S2, CODED_S8, LE1M,
                        LOCK_GROWTH, MARK_START, RELEASES, STREAMS, Control, InputBeat, OutputBeat,
                        StreamDecoder, Trace, correlate, frame_fit, run_case, table_from_words,
                        write_hex)
from reference_table import reference_table, table_words

CONTROL = Control(bm_shift=4, soft2_shift=1, soft8_shift=3, kp_shift=0, ki_shift=3, kf_shift=1)
OTHER_CONTROLS = [Control(bm_shift=3, soft2_shift=6, soft8_shift=2, kp_shift=1, ki_shift=0, kf_shift=0),
                  Control(bm_shift=5, soft2_shift=0, soft8_shift=4, kp_shift=2, ki_shift=6, kf_shift=2),
                  Control(bm_shift=4, soft2_shift=5, soft8_shift=5, kp_shift=4, ki_shift=9, kf_shift=7)]
AMPLITUDE = 64.0
PROJECT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
ROOTS = {"1.0": os.path.join(PROJECT, "tests", "cases"),
         "1.1": os.path.join(PROJECT, "eco", "le1m", "cases"),
         "1.2": os.path.join(PROJECT, "eco", "coded", "cases")}
ROOT = ROOTS["1.0"]

# Burst cycles at L = 8, for the size estimate only
BURST_CYCLES = {LE1M: 8, CODED_S8: 9.5, CODED_S2: 11}
PACKET_OFFSET = 100e3
RESET_PHASES = {"core_reset": {1}}
GAP_FRAMES = 40
ALONE_FRAMES = 12
BLOCKER = 78
SATURATING_DROPS = 65600


def pack_symbol(samples):
    data = 0
    for k, (i_part, q_part) in enumerate(samples):
        data |= (i_part & 0xFF) << (16 * k) | (q_part & 0xFF) << (16 * k + 8)
    return data


class Case:
    def __init__(self, name, seed, release=RELEASES[0]):
        self.name = name
        self.release = release
        self.rng = np.random.default_rng(seed)
        self.regs = []
        self.beats = []
        self.resets = set()
        self.expected = None
        self.drops = None
        self.loads = {}
        self.load_words = []
        self.coded_load_words = []
        self.coded_wanted = {}

    # Register writes

    def reg(self, phase, address, data):
        self.regs.append((phase, (address, data)))

    def enables(self, phase, streams):
        for i in range(5):
            word = sum(1 << j for j in range(32) if 32 * i + j in streams)
            self.reg(phase, ADDR_ENABLE + i, word)

    def setup(self, phase, streams, table=None, control=CONTROL):
        for address, value in table_words(table or reference_table()):
            self.reg(phase, address, value)
        self.reg(phase, ADDR_COMMIT, 1)
        self.reg(phase, ADDR_CONTROL, control.word())
        self.enables(phase, set(streams))

    # Input beats

    def frame(self, phase, stream, frame, idle=0, count=4):
        mode, mark, samples = frame
        for m in range(count):
            self.beats.append((phase, InputBeat(pack_symbol(samples[m]), stream, mode, mark,
                                                int(m == 0), idle if m == 0 else 0)))

    def stray(self, phase, stream=0, count=1):
        for _ in range(count):
            data = int(self.rng.integers(0, 1 << 62))
            self.beats.append((phase, InputBeat(data, stream, LE1M, 0, 0, 0)))

    def interleave(self, phase, frames, order="round", idle=0):
        """Frames of several streams, whole frames at a time, each stream in its own order."""
        queues = {s: list(f) for s, f in frames.items() if f}
        while queues:
            if order == "round":
                streams = list(queues)
            else:
                streams = [list(queues)[int(self.rng.integers(0, len(queues)))]]
            for s in streams:
                gap = int(self.rng.integers(0, idle + 1)) if idle else 0
                self.frame(phase, s, queues[s].pop(0), gap)
                if not queues[s]:
                    del queues[s]

    # Model and files

    def run(self):
        loads = []
        self.expected, self.drops = run_case(self.regs, self.beats, self.resets,
                                             release=self.release, loads=loads)
        self.load_words = [load.word(phase) for phase, load in loads if not load.coded]
        self.coded_load_words = [load.word(phase) for phase, load in loads if load.coded]
        if self.release == "1.2":
            check_coded_loads(self, [load.stream for _, load in loads if load.coded])
        return self.expected

    def outputs(self, stream=None, phase=None):
        result = []
        for word in self.expected:
            beat = OutputBeat.from_word(word)
            if (stream is None or beat.stream == stream) and (phase is None or word >> 33 == phase):
                result.append(beat)
        return result

    def write(self, root=ROOT):
        if self.expected is None:
            self.run()
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, "beats.hex"), [b.word(p) for p, b in self.beats], 22)
        write_hex(os.path.join(folder, "expect.hex"), self.expected, 9)
        write_hex(os.path.join(folder, "regs.hex"),
                  [data | address << 32 | phase << 44 for phase, (address, data) in self.regs], 12)
        write_hex(os.path.join(folder, "drops.hex"),
                  [count | phase << 16 for phase, count in sorted(self.drops.items())], 5)
        if self.release != "1.0":
            write_hex(os.path.join(folder, "loads.hex"), self.load_words, 10)
        if self.release == "1.2":
            write_hex(os.path.join(folder, "coded_loads.hex"), self.coded_load_words, 14)

    def summary(self):
        frames = [b for _, b in self.beats if b.first]
        cycles = len(self.beats) + sum(b.idle for _, b in self.beats)
        bursts = sum(BURST_CYCLES.get(b.mode, 0) for b in frames if b.stream < STREAMS)
        phases = sorted({p for p, _ in self.beats} | {p for p, _ in self.regs})
        text = (f"{self.name}: {len(phases)} phases, {len(self.regs)} writes, {len(frames)} frames, "
                f"{len(self.beats)} beats, {len(self.expected)} output beats, "
                f"about {max(cycles, bursts):.0f} cycles at L = 8")
        if self.loads:
            text += ", loads " + " ".join(f"{s}:{n}" for s, n in self.loads.items())
        if self.coded_wanted:
            text += ", coded loads " + " ".join(f"{s}:{len(wanted)}"
                                                for s, (_, wanted) in self.coded_wanted.items())
        return text


# Decoding checks

def stream_bits(beats):
    return [bit for beat in beats for bit in beat.bits()]


def block_bits(beats):
    """Bits of each end-of-block flush with the beats since the previous block or sequence start."""
    blocks, current = [], []
    for beat in beats:
        if beat.start:
            current = []
        current += beat.bits()
        if beat.last:
            blocks.append(current)
            current = []
    return blocks


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def check_le1m(case, stream, plan, first=0, count=None, lead=0):
    """lead: symbols that the stream sent ahead of the plan."""
    bits = stream_bits(case.outputs(stream))[lead:]
    _, offset, sent = plan.blocks[0]
    count = count or len(sent)
    errors = sum(a != b for a, b in zip(bits[first:count], sent[first:count]))
    check(len(bits) >= count and errors == 0,
          f"{case.name}: stream {stream} LE 1M has {errors} errors in {len(bits)} decoded bits")


def check_coded(case, stream, *plans):
    decoded = block_bits(case.outputs(stream))
    sent = [info for plan in plans for kind, _, info in plan.blocks if kind == "coded"]
    check(len(decoded) == len(sent), f"{case.name}: stream {stream} gives {len(decoded)} blocks, "
          f"sent {len(sent)}")
    for index, (got, want) in enumerate(zip(decoded, sent)):
        errors = sum(a != b for a, b in zip(got, want)) + abs(len(got) - len(want))
        check(errors == 0, f"{case.name}: stream {stream} block {index} has {errors} errors")


def random_bits(rng, count):
    return [int(b) for b in rng.integers(0, 2, count)]


def channel(rng, offset_hz=0.0, noise=4.0, phase=None, amplitude=AMPLITUDE):
    return dict(amplitude=amplitude, phase_deg=rng.uniform(0, 360) if phase is None else phase,
                offset_hz=offset_hz, noise_rms=noise, rng=rng)


def le1m_plan(rng, symbols):
    plan = StreamPlan()
    plan.le1m(random_bits(rng, symbols))
    return plan


def s8_block_plan(rng, info_bits, plan=None, end_mark=2, code_bits=None):
    plan = plan or StreamPlan()
    plan.coded_block(random_bits(rng, info_bits - 3) + [0, 0, 0], 8, end_mark=end_mark,
                     code_bits=code_bits)
    return plan


def s2_block_plan(rng, info_bits, plan=None):
    plan = plan or StreamPlan()
    info = random_bits(rng, info_bits - 3) + [0, 0, 0]
    end = 3 if (2 * len(info)) % 4 else 2
    plan.coded_block(info, 2, end_mark=end)
    return plan


# Runs

def le1m_offset(release):
    case = Case("le1m_offset", 101, release)
    streams = {3: 20e3, 158: -20e3}
    case.setup(0, streams)
    plans, frames = {}, {}
    for stream, offset in streams.items():
        plans[stream] = StreamPlan()
        plans[stream].le1m([0, 1] * 4 + random_bits(case.rng, 1224))
        frames[stream] = plans[stream].frames(**channel(case.rng, offset, noise=6.0, phase=30.0))
    case.interleave(0, frames)
    packets = preamble_phase(case, 1, streams) if release != "1.0" else {}
    case.run()
    for stream, plan in plans.items():
        check_le1m(case, stream, plan, first=8, count=1208)
    check_preamble_phase(case, packets)
    return case


def coded_s8(release):
    case = Case("coded_s8", 102, release)
    streams = {10: 0.0, 11: 15e3, 12: -10e3, 13: 40e3}
    case.setup(0, streams)
    plans = {s: StreamPlan() for s in streams}

    # Short and long blocks, a mark-3 ending, an odd code-bit ending, a CI = 0 packet
    s8_block_plan(case.rng, 40, plans[10])
    s8_block_plan(case.rng, 120, plans[10])
    s8_block_plan(case.rng, 24, plans[10], end_mark=3)
    s8_block_plan(case.rng, 70, plans[11])
    s8_block_plan(case.rng, 33, plans[11], code_bits=65)
    s8_block_plan(case.rng, 50, plans[11])
    plans[12].coded_packet(CodedPacket(case.rng, ci=0, pdu_bytes=6))
    plans[13].silence(6, CODED_S8)
    s8_block_plan(case.rng, 64, plans[13])
    s8_block_plan(case.rng, 96, plans[13])

    frames = {s: plans[s].frames(**channel(case.rng, offset, noise=5.0))
              for s, offset in streams.items()}
    expect_coded_loads(case, {12: frames[12]})
    case.interleave(0, frames, order="random", idle=3)

    # Phases 1 to 3: other control words, large offsets, silences
    pulled = {14: 100e3, 15: -100e3, 16: 60e3, 17: -20e3, 18: 450e3, 19: -450e3}
    case.enables(1, set(streams) | set(pulled))
    for phase, control in enumerate(OTHER_CONTROLS, start=1):
        case.reg(phase, ADDR_CONTROL, control.word())
        frames = {}
        for s, offset in pulled.items():
            plan = StreamPlan()
            plan.silence(4, CODED_S8)
            s8_block_plan(case.rng, 24, plan)
            plan.silence(4, CODED_S8)
            s2_block_plan(case.rng, 24, plan)
            s8_block_plan(case.rng, 17, plan, code_bits=33)
            frames[s] = plan.frames(**channel(case.rng, offset, noise=5.0))
        case.interleave(phase, frames, order="random", idle=3)
    case.run()
    for stream, plan in plans.items():
        check_coded(case, stream, plan)
    check_frequency_term(case, pulled)
    return case


def check_frequency_term(case, streams):
    """Some S = 8 bursts must move f by the frequency term, and some must be held by the gate."""
    buffer = io.StringIO()
    run_case(case.regs, case.beats, case.resets, Trace(out=buffer, streams=set(streams)),
             case.release)
    moved = held = 0
    mode = None
    for line in buffer.getvalue().splitlines():
        if line.startswith("burst"):
            mode = line.split()[5]
        match = re.search(r"lead (.) gA (\d+) gB (\d+) .* n (-?\d+) t (-?\d+)", line)
        if match and mode == "s8":
            growth = int(match.group(2) if match.group(1) == "A" else match.group(3))
            moved += int(match.group(5)) != 0
            held += growth < LOCK_GROWTH and int(match.group(4)) != 0
    check(moved > 0 and held > 0, f"{case.name}: frequency term moved f in {moved} bursts, "
          f"gate held {held}")


def coded_s2_packet(release):
    case = Case("coded_s2_packet", 103, release)
    main, other = 42, 43
    case.setup(0, [main, other])
    plan = StreamPlan()
    plan.coded_packet(CodedPacket(case.rng, ci=1, pdu_bytes=10))
    gap_start = len(plan.tags)
    plan.silence(GAP_FRAMES, CODED_S8)
    plan.coded_packet(CodedPacket(case.rng, ci=1, pdu_bytes=27))
    second = StreamPlan()
    second.silence(30, CODED_S8)
    second.coded_packet(CodedPacket(case.rng, ci=1, pdu_bytes=4))

    # The gap is air time without frames of the stream, so the NCO keeps its frequency
    main_frames = plan.frames(**channel(case.rng, PACKET_OFFSET, noise=5.0))
    main_frames = main_frames[:gap_start] + main_frames[gap_start + GAP_FRAMES:]
    frames = {main: main_frames, other: second.frames(**channel(case.rng, 30e3, noise=5.0))}
    expect_coded_loads(case, frames)
    case.interleave(0, frames, idle=2)
    lead_ins = lead_in_phase(case, 1, [main, other]) if release != "1.0" else {}
    acquired, corners = {}, {}
    if release == "1.2":
        acquired = acquisition_phase(case, 2, [main, other] + list(lead_ins))
        corners = corner_phase(case, 3, [main, other] + list(lead_ins) + list(acquired))
    case.run()
    check_coded(case, main, plan)
    check_coded(case, other, second)
    for stream, lead_in in lead_ins.items():
        check_coded(case, stream, lead_in)
    check_acquisition_phase(case, acquired)
    check_corner_phase(case, corners)
    return case


def mode_change(release):
    case = Case("mode_change", 104, release)
    streams = [20, 21, 22, 23]
    case.setup(0, streams)
    rng = case.rng
    plans = {s: StreamPlan() for s in streams}

    # LE 1M, S = 8 block, LE 1M, S = 2 block, LE 1M; changes at pos mod 16 = 0 and not
    p = plans[20]
    p.le1m(random_bits(rng, 64))
    s8_block_plan(rng, 20, p)
    p.le1m(random_bits(rng, 52))
    s2_block_plan(rng, 40, p)
    p.le1m(random_bits(rng, 40))

    # S = 8 into S = 2 in mid-block without marks, then back, then LE 1M
    p = plans[21]
    p.coded_block(random_bits(rng, 70), 8, start=True, end_mark=0)
    p.coded_block(random_bits(rng, 40), 2, start=False, end_mark=0)
    p.coded_block(random_bits(rng, 33), 8, start=False, end_mark=0)
    p.le1m(random_bits(rng, 48))

    # Coded S = 2 with a start mark on the changing frame, LE 1M after a periodic traceback
    p = plans[22]
    p.le1m(random_bits(rng, 128))
    s2_block_plan(rng, 70, p)
    p.coded_block(random_bits(rng, 64), 2, start=True, end_mark=0)
    p.le1m(random_bits(rng, 36))
    s8_block_plan(rng, 12, p)

    # Marks on LE 1M frames are ignored
    p = plans[23]
    p.le1m(random_bits(rng, 96))
    frames = {s: plans[s].frames(**channel(rng, 5e3, noise=4.0)) for s in streams}
    frames[23] = [(mode, (i % 4), samples) for i, (mode, _, samples) in enumerate(frames[23])]

    case.interleave(0, frames, order="random", idle=4)

    # Phase 1: every stream. Each runs alone first, so that its periodic
    # tracebacks are the only requests. The rounds after it go in neighbour
    # order, so that streams one address bit apart wait in the frame buffer
    # together.
    everyone = list(range(STREAMS))
    case.enables(1, everyone)
    plans = {s: every_change_plan(rng) for s in everyone}
    frames = {s: plans[s].frames(**channel(rng, float(rng.uniform(-5e3, 5e3)), noise=4.0))
              for s in everyone}
    for s in everyone:
        for frame in frames[s][:ALONE_FRAMES]:
            case.frame(1, s, frame)
    order = neighbour_order()
    rounds = len(frames[0]) - ALONE_FRAMES
    for index in range(rounds):
        for s in order if index % 2 == 0 else order[::-1]:
            case.frame(1, s, frames[s][ALONE_FRAMES + index])
    case.run()
    return case


def every_change_plan(rng):
    """LE 1M alone, then every mode change and block boundary that a flush or restart follows."""
    plan = StreamPlan()
    plan.le1m(random_bits(rng, 4 * ALONE_FRAMES))
    plan.coded_block(random_bits(rng, 4), 8, end_mark=0, code_bits=7)
    plan.le1m(random_bits(rng, 8))
    plan.coded_block(random_bits(rng, 4), 2, end_mark=2)
    plan.silence(1, CODED_S2)
    plan.coded_block(random_bits(rng, 6), 2, start=False, end_mark=2)
    plan.coded_block(random_bits(rng, 2), 8, start=False, end_mark=2)
    plan.le1m(random_bits(rng, 4))
    return plan


def neighbour_order():
    """All streams, in groups of five apart in bits 5 to 7, the groups in Gray-code order."""
    order = []
    for i in range(32):
        low = i ^ (i >> 1)
        order += [low + 128, low, low + 32, low + 96, low + 64]
    return order


def enable(release):
    case = Case("enable", 105, release)
    rng = case.rng
    modes = {0: LE1M, 1: LE1M, 2: CODED_S8, 3: CODED_S8, 4: CODED_S2, 5: CODED_S2}
    case.setup(0, modes)

    def traffic(stream, frames_wanted):
        plan = StreamPlan()
        if modes[stream] == LE1M:
            plan.le1m(random_bits(rng, 4 * frames_wanted))
        elif modes[stream] == CODED_S8:
            plan.coded_block(random_bits(rng, frames_wanted // 2), 8, end_mark=0)
        else:
            plan.coded_block(random_bits(rng, 2 * frames_wanted), 2, end_mark=0)
        return plan.frames(**channel(rng, 0.0, noise=4.0))

    # Phase 0: all six run
    case.interleave(0, {s: traffic(s, 140 if modes[s] == CODED_S8 else 44) for s in modes},
                    order="random", idle=2)

    # Phase 1: odd streams disabled; their frames are dropped
    case.enables(1, {0, 2, 4})
    case.interleave(1, {s: traffic(s, 12) for s in modes}, idle=2)

    # Phase 2: odd streams enabled again, even ones off, stream 100 new
    case.enables(2, {1, 3, 5, 100})
    phase2 = {s: traffic(s, 140 if modes[s] == CODED_S8 else 44) for s in (1, 3, 5)}
    phase2.update({s: traffic(s, 6) for s in (0, 2, 4)})
    modes[100] = LE1M
    phase2[100] = traffic(100, 40)
    case.interleave(2, phase2, order="random", idle=2)

    # Phase 3: every stream on again, each restarts
    case.enables(3, {0, 1, 2, 3, 4, 5, 100})
    case.interleave(3, {s: traffic(s, 40) for s in modes}, idle=2)
    case.run()
    return case


def table_commit(release):
    case = Case("table_commit", 106, release)
    rng = case.rng
    test = 0
    others = {1: LE1M, 2: LE1M, 3: CODED_S8, 4: CODED_S8, 5: CODED_S2, 6: CODED_S2}
    table_a = reference_table()
    table_b = reference_table(amplitude=100, bt=0.3)
    case.setup(0, [test] + list(others), table=table_a)

    def plan_for(mode, frames_wanted):
        plan = StreamPlan()
        if mode == LE1M:
            plan.le1m(random_bits(rng, 4 * frames_wanted))
        elif mode == CODED_S8:
            plan.coded_block(random_bits(rng, frames_wanted // 2), 8, end_mark=0)
        else:
            plan.coded_block(random_bits(rng, 2 * frames_wanted), 2, end_mark=0)
        return plan

    lead, tail, after = 24, 32, 64
    test_frames = plan_for(LE1M, lead + after).frames(**channel(rng, 10e3, noise=40.0))
    other_frames = {s: plan_for(m, lead + tail + after).frames(**channel(rng, 5e3, noise=3.0))
                    for s, m in others.items()}

    # Phase 0: everyone, then a tail without the test stream
    case.interleave(0, {test: test_frames[:lead], **{s: f[:lead] for s, f in other_frames.items()}})
    case.interleave(0, {s: f[lead:lead + tail] for s, f in other_frames.items()})

    # Phase 1: new table and commit while the tail is in flight, then everyone again
    for address, value in table_words(table_b):
        case.reg(1, address, value)
    case.reg(1, ADDR_COMMIT, 1)
    case.interleave(1, {test: test_frames[lead:], **{s: f[lead + tail:] for s, f in other_frames.items()}})
    case.run()

    # The test stream must see the new table
    words_b = [v for _, v in table_words(table_b)]
    words_a = [v for _, v in table_words(table_a)]
    decoder_a = StreamDecoder(test, release=release)
    decoder_b = StreamDecoder(test, release=release)
    beats_a, beats_b = [], []
    for index, (mode, mark, samples) in enumerate(test_frames):
        table = table_from_words(words_a if index < lead else words_b)
        beats_a += decoder_a.frame(samples, mode, mark, table_from_words(words_a), CONTROL)
        beats_b += decoder_b.frame(samples, mode, mark, table, CONTROL)
    check([b for b in beats_b] == case.outputs(test), "table_commit: test stream model mismatch")
    check(beats_a != beats_b, "table_commit: the test stream does not show the commit")

    # Every other stream gives the same beats wherever the commit lands in the tail
    for stream, frames in other_frames.items():
        results = set()
        for switch in range(lead, lead + tail + 1):
            decoder, beats = StreamDecoder(stream, release=release), []
            for index, (mode, mark, samples) in enumerate(frames):
                table = table_from_words(words_a if index < switch else words_b)
                beats += decoder.frame(samples, mode, mark, table, CONTROL)
            results.add(tuple(beats))
        check(len(results) == 1, f"table_commit: stream {stream} depends on the commit point")
        check(list(results.pop()) == case.outputs(stream), f"table_commit: stream {stream} mismatch")
    return case


def backpressure(release):
    case = Case("backpressure", 107, release)
    rng = case.rng
    busy = 77
    streams = list(range(40, 72)) + [busy]
    case.setup(0, streams)
    frames = {}
    for s in streams[:-1]:
        mode = (LE1M, LE1M, CODED_S2)[s % 3]
        plan = StreamPlan()
        if mode == LE1M:
            plan.le1m(random_bits(rng, 4 * 40))
        else:
            plan.coded_block(random_bits(rng, 80), 2, end_mark=0)
        frames[s] = plan.frames(**channel(rng, 0.0, noise=4.0))
    burst = StreamPlan()
    burst.le1m(random_bits(rng, 4 * 240))
    busy_frames = burst.frames(**channel(rng, 8e3, noise=4.0))

    # Mixed traffic, then the one stream back to back, then mixed again
    case.interleave(0, {s: f[:20] for s, f in frames.items()})
    for frame in busy_frames[:200]:
        case.frame(0, busy, frame)
    case.interleave(0, {**{s: f[20:] for s, f in frames.items()}, busy: busy_frames[200:]})

    # Phase 1: out_ready held low. The fillers' tracebacks fill the output, so
    # the blocker's ninth frame waits at the head behind its own traceback, and
    # single frames of other streams fill the descriptor queue behind it.
    fillers = list(range(120, 132))
    singles = [BLOCKER ^ (1 << b) for b in range(7)] + [BLOCKER + 64] + list(range(100, 108))
    case.enables(1, set(streams) | set(fillers) | {BLOCKER} | set(singles))
    filler_frames = {s: le1m_plan(rng, 32).frames(**channel(rng, 0.0, noise=4.0)) for s in fillers}
    case.interleave(1, filler_frames)
    for frame in le1m_plan(rng, 40).frames(**channel(rng, 0.0, noise=4.0)):
        case.frame(1, BLOCKER, frame)
    for s in singles:
        case.frame(1, s, le1m_plan(rng, 4).frames(**channel(rng, 0.0, noise=4.0))[0])
    case.run()
    check_le1m(case, busy, burst, count=4 * 240 - 32)
    return case


def core_reset(release):
    case = Case("core_reset", 108, release)
    rng = case.rng
    streams = {30: LE1M, 31: CODED_S8, 32: CODED_S2, 33: LE1M}

    def traffic(mode, frames_wanted, offset=0.0, start=True):
        plan = StreamPlan()
        if mode == LE1M:
            plan.le1m(random_bits(rng, 4 * frames_wanted))
        elif mode == CODED_S8:
            plan.coded_block(random_bits(rng, frames_wanted // 2), 8, start=start, end_mark=0)
        else:
            plan.coded_block(random_bits(rng, 2 * frames_wanted), 2, start=start, end_mark=0)
        return plan.frames(**channel(rng, offset, noise=4.0))

    # Phase 0: traffic, ending inside a frame; the core reset follows at once
    case.setup(0, streams)
    case.interleave(0, {s: traffic(m, 150 if m == CODED_S8 else 48) for s, m in streams.items()})
    case.frame(0, 33, traffic(LE1M, 1)[0], count=2)

    # Phase 1: from the first cycle after reset, a frame of a now disabled stream and two strays
    case.resets |= RESET_PHASES["core_reset"]
    case.frame(1, 30, traffic(LE1M, 1)[0])
    case.stray(1, stream=30, count=2)

    # Phase 2: setup again and fresh sequences, the coded ones without a start mark
    case.setup(2, streams)
    case.stray(2, stream=31, count=1)
    case.interleave(2, {s: traffic(m, 140 if m == CODED_S8 else 40, start=False)
                        for s, m in streams.items()}, idle=1)
    case.run()
    check(case.drops[1] == 1, "core_reset: drop count after phase 1")
    return case


def reg_reset(release):
    case = Case("reg_reset", 109, release)
    rng = case.rng
    streams = {60: LE1M, 61: CODED_S8, 62: CODED_S2}

    def traffic(mode, frames_wanted):
        plan = StreamPlan()
        if mode == LE1M:
            plan.le1m(random_bits(rng, 4 * frames_wanted))
        elif mode == CODED_S8:
            plan.coded_block(random_bits(rng, frames_wanted // 2), 8, end_mark=0)
        else:
            plan.coded_block(random_bits(rng, 2 * frames_wanted), 2, end_mark=0)
        return plan.frames(**channel(rng, 0.0, noise=4.0))

    all_frames = {s: traffic(m, 200) for s, m in streams.items()}
    case.setup(0, streams)
    case.interleave(0, {s: f[:80] for s, f in all_frames.items()}, idle=4)

    # Phase 1: rewrites with unchanged values, the register reset lands on one of them
    case.reg(1, ADDR_CONTROL, CONTROL.word())
    case.enables(1, set(streams))
    case.reg(1, ADDR_CONTROL, CONTROL.word())
    case.interleave(1, {s: f[80:] for s, f in all_frames.items()}, idle=4)
    case.run()
    return case


def broken(release):
    case = Case("broken", 110, release)
    rng = case.rng
    good = {0: LE1M, 1: CODED_S8, 2: CODED_S2, 130: LE1M, 159: LE1M}
    case.setup(0, [0, 1, 2])
    case.reg(0, ADDR_ENABLE + 4, 0xFFFFFFFF)
    for address in (0x012, 0x01F, 0x025, 0x02F, 0x032, 0x03E, 0x040, 0x100, 0x7FF, 0xFFF):
        case.reg(0, address, int(rng.integers(0, 1 << 32)))

    frames = {}
    for s, mode in good.items():
        plan = StreamPlan()
        if mode == LE1M:
            plan.le1m(random_bits(rng, 4 * 40))
        elif mode == CODED_S8:
            plan.coded_block(random_bits(rng, 70), 8, end_mark=0)
        else:
            plan.coded_block(random_bits(rng, 80), 2, end_mark=0)
        frames[s] = plan.frames(**channel(rng, 0.0, noise=4.0))
    junk = StreamPlan()
    junk.le1m(random_bits(rng, 4 * 40))
    junk_frames = junk.frames(**channel(rng, 0.0, noise=4.0))

    # Good frames with faults between them, at frame boundaries
    queues = {s: list(f) for s, f in frames.items()}
    fault = 0
    while any(queues.values()):
        for s in list(queues):
            if queues[s]:
                case.frame(0, s, queues[s].pop(0))
        kind = fault % 7
        mode, mark, samples = junk_frames[fault % len(junk_frames)]
        if kind == 0:
            case.frame(0, 160 + fault % 96, (mode, mark, samples))
        elif kind == 1:
            case.frame(0, 0, (3, 0, samples))
        elif kind == 2:
            case.frame(0, 1, (CODED_S8, 0, samples), count=1 + fault % 3)
        elif kind == 3:
            case.stray(0, stream=2, count=1 + fault % 2)
        elif kind == 4:
            case.frame(0, 50, (mode, mark, samples))
        elif kind == 5:
            case.frame(0, 200, (3, 0, samples), count=2)
        else:
            case.frame(0, 2, (CODED_S2, 0, samples), count=3)
        fault += 1

    # Close the last partial frame so the count does not wait on a later beat
    case.frame(0, 50, junk_frames[0])

    # Phase 1: enough one-beat frames of mode 3 to saturate the drop counter
    for index in range(SATURATING_DROPS):
        data = int(rng.integers(0, 1 << 62))
        case.beats.append((1, InputBeat(data, index % 256, 3, 0, 1, 0)))
    case.run()
    check(case.drops[1] == 0xFFFF, f"broken: drop count {case.drops[1]} after phase 1")
    return case


def flush_priority(release):
    case = Case("flush_priority", 111, release)
    rng = case.rng
    ender = 159
    streams = list(range(STREAMS))
    case.setup(0, streams)
    plans = {}
    for s in streams:
        plan = StreamPlan()
        if s == ender:
            plan.coded_block(random_bits(rng, 61) + [0, 0, 0], 8, end_mark=2)
        else:
            plan.coded_block(random_bits(rng, 64), 8, end_mark=0)
        plans[s] = plan
    frames = {s: plans[s].frames(**channel(rng, float(rng.uniform(-5e3, 5e3)), noise=4.0))
              for s in streams}
    case.interleave(0, frames)
    case.run()
    check_coded(case, ender, plans[ender])
    return case


def workload(release):
    case = Case("workload", 112, release)
    rng = case.rng
    streams = list(range(STREAMS))
    case.setup(0, streams)
    plans, frames = {}, {}
    for s in streams:
        plans[s] = StreamPlan()
        plans[s].coded_block(random_bits(rng, 16), 2, start=False, end_mark=0)
        plans[s].blocks.pop()
        s2_block_plan(rng, 96, plans[s])
        frames[s] = plans[s].frames(**channel(rng, float(rng.uniform(-10e3, 10e3)), noise=4.0))
    case.interleave(0, frames)
    case.run()
    for s in streams:
        check_coded(case, s, plans[s])
    return case


# Release 1.1 phases

LE1M_NOISE = 6.0
CODED_NOISE = 5.0
PREAMBLE_A = [0, 1] * 4
PREAMBLE_B = [1, 0] * 4
PACKET_SYMBOLS = 1224
ACQUIRE = {80: (150e3, PREAMBLE_A), 81: (-150e3, PREAMBLE_B), 82: (100e3, PREAMBLE_B),
           83: (-100e3, PREAMBLE_A), 84: (50e3, PREAMBLE_A), 85: (-50e3, PREAMBLE_B)}
UNMARKED = (86, -10e3, 24)
FALSE_MARKED = (87, 100e3, 100)
LEAD_INS = {92: (0, 100e3, 300), 93: (1, -100e3, 280)}

# Each group of streams in these phases draws from its own seed, so that its
# samples stay the same whatever else the phase carries.
SEEDS = {"acquire": 113, "unmarked": 114, "false_marks": 115, "lead_in": 116,
         "coded_acquire": 117, "weak": 118, "same_device": 119, "no_preamble": 120,
         "marked_le1m": 121, "marked_1100": 122, "mode_changes": 123, "missed_frame": 124,
         "silence": 125, "missed_pair": 126, "missed_one": 127}

# Start marks on the false-mark stream by frame of the packet, with the
# eight symbols from there (None keeps the random ones). The last two pairs
# alternate in one frame only.
FALSE_MARKS = {60: [0] * 8, 120: [1] * 8, 180: None, 230: [0, 1, 0, 1, 0, 0, 1, 1],
               270: [0, 1, 1, 0, 0, 1, 0, 1]}


def noise_lead(rng, frames, mode, noise):
    samples = noise_only(4 * frames, noise, rng).tolist()
    return [(mode, 0, samples[4 * i:4 * i + 4]) for i in range(frames)]


def le1m_packet(bits, marked=True):
    plan = StreamPlan()
    plan.le1m(bits)
    if marked:
        plan.tags[0] = (LE1M, MARK_START)
    return plan


def case_table():
    return table_from_words([value for _, value in table_words(reference_table())])


def alone(case, stream, frames, release=None, **settings):
    """The stream's decoder and beats, run again on the stream's frames alone."""
    table = case_table()
    decoder, beats = StreamDecoder(stream, release=release or case.release, **settings), []
    coded_frames = []
    for index, (mode, mark, samples) in enumerate(frames):
        before = decoder.coded_loads
        beats += decoder.frame(samples, mode, mark, table, CONTROL)
        if decoder.coded_loads > before:
            coded_frames.append(index)
    return decoder, beats, coded_frames


def check_loads(case, stream, frames, wanted):
    """Loads of the stream's decoder, run again on the stream's frames alone."""
    decoder, beats, _ = alone(case, stream, frames)
    check(beats == case.outputs(stream), f"{case.name}: stream {stream} differs on its own")
    case.loads[stream] = decoder.loads
    check(decoder.loads == wanted, f"{case.name}: stream {stream} loads {decoder.loads} times, "
          f"not {wanted}")


def preamble_phase(case, phase, kept):
    """LE 1M packets after noise: marked, unmarked and with false marks.

    Returns the plan, frames, lead-in frames and wanted loads of each stream.
    """
    packets = {}

    # Marked packets at large offsets, both preamble polarities
    rng = np.random.default_rng(SEEDS["acquire"])
    for index, (stream, (offset, preamble)) in enumerate(ACQUIRE.items()):
        lead = 200 + 20 * index
        plan = le1m_packet(preamble + random_bits(rng, PACKET_SYMBOLS))
        frames = (noise_lead(rng, lead, LE1M, LE1M_NOISE)
                  + plan.frames(**channel(rng, offset, noise=LE1M_NOISE)))
        packets[stream] = (plan, frames, lead, 1)

    # Unmarked packet
    rng = np.random.default_rng(SEEDS["unmarked"])
    stream, offset, lead = UNMARKED
    plan = le1m_packet(PREAMBLE_A + random_bits(rng, PACKET_SYMBOLS), marked=False)
    frames = (noise_lead(rng, lead, LE1M, LE1M_NOISE)
              + plan.frames(**channel(rng, offset, noise=LE1M_NOISE)))
    packets[stream] = (plan, frames, lead, 0)

    # Marked preamble, then marks on payload frames
    rng = np.random.default_rng(SEEDS["false_marks"])
    stream, offset, lead = FALSE_MARKED
    bits = PREAMBLE_A + random_bits(rng, PACKET_SYMBOLS)
    for frame, pair in FALSE_MARKS.items():
        if pair:
            bits[4 * frame:4 * frame + 8] = pair
    plan = le1m_packet(bits)
    for frame in FALSE_MARKS:
        plan.tags[frame] = (LE1M, MARK_START)
    frames = (noise_lead(rng, lead, LE1M, LE1M_NOISE)
              + plan.frames(**channel(rng, offset, noise=LE1M_NOISE)))
    packets[stream] = (plan, frames, lead, 1)

    case.enables(phase, set(kept) | set(packets))
    case.interleave(phase, {s: packet[1] for s, packet in packets.items()})
    return packets


def check_preamble_phase(case, packets):
    for stream, (plan, frames, lead, loads) in packets.items():
        check_le1m(case, stream, plan, first=8, count=1208, lead=4 * lead)
        check_loads(case, stream, frames, loads)


def lead_in_phase(case, phase, kept):
    """Coded S = 8 and S = 2 packets after S = 8 noise."""
    rng = np.random.default_rng(SEEDS["lead_in"])
    plans, frames = {}, {}
    for stream, (ci, offset, lead) in LEAD_INS.items():
        plans[stream] = StreamPlan()
        plans[stream].coded_packet(CodedPacket(rng, ci=ci, pdu_bytes=6 if ci == 0 else 10))
        frames[stream] = (noise_lead(rng, lead, CODED_S8, CODED_NOISE)
                          + plans[stream].frames(**channel(rng, offset, noise=CODED_NOISE)))
    expect_coded_loads(case, frames)
    case.enables(phase, set(kept) | set(plans))
    case.interleave(phase, frames)
    return plans


# Release 1.2 phase

WEAK_AMPLITUDE = 16.0
WEAK_NOISE = 3.0
SPACE_FRAMES = 38
EARLIER_OFFSET = 150e3
CODED_ACQUIRE = {94: (CODED_S8, 150e3), 95: (CODED_S8, -150e3), 96: (CODED_S8, 100e3),
                 97: (CODED_S8, -100e3), 98: (CODED_S2, 150e3), 99: (CODED_S2, -150e3),
                 100: (CODED_S2, 100e3), 101: (CODED_S2, -100e3)}
WEAK = (102, CODED_S2, 150e3, 40)
SAME_DEVICE = (103, CODED_S2, 150e3)
NO_PREAMBLE = (104, 100e3, 40)
MARKED_LE1M = (105, -100e3, 200)


def start_marks(frames):
    return [index for index, (_, mark, _) in enumerate(frames) if mark == MARK_START]


def expect_coded_loads(case, frames, wanted=None):
    """Release 1.2 loads each stream at its start marks, every one of which follows a preamble
    unless wanted gives the frames."""
    if case.release != "1.2":
        return
    for stream, stream_frames in frames.items():
        case.coded_wanted[stream] = (stream_frames,
                                     start_marks(stream_frames) if wanted is None else wanted)


def check_coded_loads(case, loaded):
    """Coded loads only on the streams that expect them, as many as expected, and at the
    expected frames of each stream on its own."""
    counts = {stream: loaded.count(stream) for stream in sorted(set(loaded))}
    wanted = {stream: len(frames) for stream, (_, frames) in case.coded_wanted.items() if frames}
    check(counts == wanted, f"{case.name}: coded loads {counts}, expected {wanted}")
    for stream, (frames, wanted_frames) in case.coded_wanted.items():
        _, beats, coded_frames = alone(case, stream, frames)
        check(beats == case.outputs(stream), f"{case.name}: stream {stream} differs on its own")
        check(coded_frames == wanted_frames, f"{case.name}: stream {stream} loads at frames "
              f"{coded_frames}, expected {wanted_frames}")


def coded_packet(rng, mode, address=0x8E89BED6):
    plan = StreamPlan()
    if mode == CODED_S8:
        plan.coded_packet(CodedPacket(rng, address, ci=0, pdu_bytes=6))
    else:
        plan.coded_packet(CodedPacket(rng, address, ci=1, pdu_bytes=10))
    return plan


def acquisition_phase(case, phase, kept):
    """Coded packets after earlier packets and noise, a block without a preamble, and an LE 1M
    packet. Returns the plans and frames of each stream."""
    streams = {}

    # Each packet after one at the other end of the range
    rng = np.random.default_rng(SEEDS["coded_acquire"])
    for stream, (mode, offset) in CODED_ACQUIRE.items():
        earlier, packet = coded_packet(rng, mode), coded_packet(rng, mode)
        earlier_offset = -EARLIER_OFFSET if offset > 0 else EARLIER_OFFSET
        frames = (earlier.frames(**channel(rng, earlier_offset, noise=CODED_NOISE))
                  + noise_lead(rng, SPACE_FRAMES, CODED_S8, CODED_NOISE)
                  + packet.frames(**channel(rng, offset, noise=CODED_NOISE)))
        streams[stream] = ([earlier, packet], frames)

    # Weak packet after noise
    weak = dict(noise=WEAK_NOISE, amplitude=WEAK_AMPLITUDE)
    rng = np.random.default_rng(SEEDS["weak"])
    stream, mode, offset, lead = WEAK
    packet = coded_packet(rng, mode)
    frames = (noise_lead(rng, lead, CODED_S8, WEAK_NOISE)
              + packet.frames(**channel(rng, offset, **weak)))
    streams[stream] = ([packet], frames)

    # The same weak device twice
    rng = np.random.default_rng(SEEDS["same_device"])
    stream, mode, offset = SAME_DEVICE
    earlier, packet = coded_packet(rng, mode), coded_packet(rng, mode)
    frames = (earlier.frames(**channel(rng, offset, **weak))
              + noise_lead(rng, SPACE_FRAMES, CODED_S8, WEAK_NOISE)
              + packet.frames(**channel(rng, offset, **weak)))
    streams[stream] = ([earlier, packet], frames)
    expect_coded_loads(case, {s: f for s, (_, f) in streams.items()})

    # FEC blocks 1 and 2 without the preamble
    rng = np.random.default_rng(SEEDS["no_preamble"])
    stream, offset, lead = NO_PREAMBLE
    packet = CodedPacket(rng, ci=0, pdu_bytes=6)
    plan = StreamPlan()
    plan.coded_block(packet.block1_info, 8)
    plan.coded_block(packet.block2_info, 8, start=False)
    frames = (noise_lead(rng, lead, CODED_S8, CODED_NOISE)
              + plan.frames(**channel(rng, offset, noise=CODED_NOISE)))
    streams[stream] = ([plan], frames)
    expect_coded_loads(case, {stream: frames}, wanted=[])

    # Marked LE 1M packet after noise
    rng = np.random.default_rng(SEEDS["marked_le1m"])
    stream, offset, lead = MARKED_LE1M
    plan = le1m_packet(PREAMBLE_B + random_bits(rng, PACKET_SYMBOLS))
    frames = (noise_lead(rng, lead, LE1M, LE1M_NOISE)
              + plan.frames(**channel(rng, offset, noise=LE1M_NOISE)))
    streams[stream] = ([plan], frames)

    case.enables(phase, set(kept) | set(streams))
    case.interleave(phase, {s: frames for s, (_, frames) in streams.items()})
    return streams


def check_acquisition_phase(case, streams):
    for stream, (plans, frames) in streams.items():
        if stream == MARKED_LE1M[0]:
            check_le1m(case, stream, plans[0], first=8, count=1208, lead=4 * MARKED_LE1M[2])
            check_loads(case, stream, frames, 1)
            continue
        check_coded(case, stream, *plans)
        if stream == NO_PREAMBLE[0]:
            _, beats, _ = alone(case, stream, frames, release="1.1")
            check(beats == case.outputs(stream), f"{case.name}: stream {stream} decodes otherwise "
                  f"than in release 1.1")


# Second release 1.2 phase

TEST_ADDRESS = 0x71764129
MARKED_1100 = {106: (CODED_S8, 150e3), 107: (CODED_S2, -150e3)}
MODE_CHANGES = (108, -100e3, [(CODED_S8, 12), (CODED_S2, 6), (CODED_S8, 4)])
MISSED_FRAME = (109, 100e3, 40, 15)
SILENCE = (110, -100e3, 40)
MISSED_OFFSET = 150e3
MISSED_RUNS = {111: ("missed_pair", [14, 15]), 112: ("missed_one", [14])}


def missed_frame(rng):
    """Noise frames are drawn until one fits neither kind of preamble frame."""
    table = case_table()
    while True:
        frame = noise_lead(rng, 1, CODED_S8, CODED_NOISE)[0]
        if not any(frame_fit([correlate(symbol, table) for symbol in frame[2]])):
            return frame


def corner_phase(case, phase, kept):
    """Packets that mark with 1100, a packet after mode changes, preambles with one and with two
    missed frames and a start mark after silence. Returns the plans, frames and lead-in length
    of each stream."""
    streams = {}

    # Test address, each packet after one at the other end
    rng = np.random.default_rng(SEEDS["marked_1100"])
    for stream, (mode, offset) in MARKED_1100.items():
        earlier = coded_packet(rng, mode, TEST_ADDRESS)
        packet = coded_packet(rng, mode, TEST_ADDRESS)
        frames = (earlier.frames(**channel(rng, -offset, noise=CODED_NOISE))
                  + noise_lead(rng, SPACE_FRAMES, CODED_S8, CODED_NOISE)
                  + packet.frames(**channel(rng, offset, noise=CODED_NOISE)))
        streams[stream] = ([earlier, packet], frames, 0)

    # S = 8, S = 2 and S = 8 noise between packets
    rng = np.random.default_rng(SEEDS["mode_changes"])
    stream, offset, leads = MODE_CHANGES
    lead = [frame for mode, count in leads for frame in noise_lead(rng, count, mode, CODED_NOISE)]
    packet = coded_packet(rng, CODED_S8)
    frames = lead + packet.frames(**channel(rng, offset, noise=CODED_NOISE))
    streams[stream] = ([packet], frames, len(lead))

    # Preamble frame 15 replaced by noise
    rng = np.random.default_rng(SEEDS["missed_frame"])
    stream, offset, lead, missed = MISSED_FRAME
    packet = coded_packet(rng, CODED_S8)
    frames = (noise_lead(rng, lead, CODED_S8, CODED_NOISE)
              + packet.frames(**channel(rng, offset, noise=CODED_NOISE)))
    frames[lead + missed] = missed_frame(rng)
    streams[stream] = ([packet], frames, lead)
    expect_coded_loads(case, {s: f for s, (_, f, _) in streams.items()})

    # Weak packet after one at the other end, preamble frame 14 or frames 14 and 15 replaced by
    # noise. A single miss keeps the run and the packet loads. A second miss ends the run with
    # four preamble frames left, too few for the check, so only the earlier packet loads and
    # the weak one is decoded at the earlier packet's frequency with errors.
    weak = dict(noise=WEAK_NOISE, amplitude=WEAK_AMPLITUDE)
    for stream, (seed, missed) in MISSED_RUNS.items():
        rng = np.random.default_rng(SEEDS[seed])
        earlier, packet = coded_packet(rng, CODED_S8), coded_packet(rng, CODED_S8)
        frames = (earlier.frames(**channel(rng, -MISSED_OFFSET, **weak))
                  + noise_lead(rng, SPACE_FRAMES, CODED_S8, WEAK_NOISE)
                  + packet.frames(**channel(rng, MISSED_OFFSET, **weak)))
        lead = len(frames) - len(packet.tags)
        for frame in missed:
            frames[lead + frame] = missed_frame(rng)
        streams[stream] = ([earlier, packet], frames, lead)
        marks = start_marks(frames)
        expect_coded_loads(case, {stream: frames}, wanted=marks[:1] if len(missed) > 1 else marks)

    # Zero samples, then FEC blocks 1 and 2 with the start mark and no preamble
    rng = np.random.default_rng(SEEDS["silence"])
    stream, offset, lead = SILENCE
    packet = CodedPacket(rng, ci=0, pdu_bytes=6)
    plan = StreamPlan()
    plan.coded_block(packet.block1_info, 8)
    plan.coded_block(packet.block2_info, 8, start=False)
    blank = [[(0, 0)] * 4 for _ in range(4)]
    frames = [(CODED_S8, 0, blank)] * lead + plan.frames(**channel(rng, offset, noise=CODED_NOISE))
    streams[stream] = ([plan], frames, lead)
    expect_coded_loads(case, {stream: frames}, wanted=[])

    case.enables(phase, set(kept) | set(streams))
    case.interleave(phase, {s: frames for s, (_, frames, _) in streams.items()})
    return streams


def check_corner_phase(case, streams):
    if not streams:
        return
    for stream, (plans, frames, lead) in streams.items():
        if len(MISSED_RUNS.get(stream, ("", []))[1]) < 2:
            check_coded(case, stream, *plans)

    # Each stream must depend on the rule that it is there for
    for stream in MARKED_1100:
        plans, _, _ = streams[stream]
        marked = [plan.bits[80:84] for plan in plans]
        check(marked == [[1, 1, 0, 0]] * 2, f"{case.name}: stream {stream} marks {marked}")
    stream = MODE_CHANGES[0]
    _, frames, lead = streams[stream]
    _, beats, _ = alone(case, stream, frames[:lead])
    modes = [mode for mode, _, _ in frames[:lead]]
    check(beats == [] and CODED_S2 in modes, f"{case.name}: stream {stream} sends {len(beats)} "
          f"beats between packets")
    stream = MISSED_FRAME[0]
    _, frames, _ = streams[stream]
    _, _, loaded = alone(case, stream, frames, misfit_limit=0)
    check(loaded == [], f"{case.name}: stream {stream} loads at {loaded} also when a miss ends "
          f"the run")

    # A miss flag never set changes the beats of 111, one always set those of 112
    for stream, (_, missed) in MISSED_RUNS.items():
        plans, frames, _ = streams[stream]
        pair = len(missed) > 1
        sent = [info for plan in plans for kind, _, info in plan.blocks if kind == "coded"]
        decoded = block_bits(case.outputs(stream))
        check(not pair or (len(decoded) == len(sent) and decoded[:2] == sent[:2]
                           and decoded[2:] != sent[2:]),
              f"{case.name}: stream {stream} decodes the weak packet without errors")
        marks = start_marks(frames)
        _, beats, loaded = alone(case, stream, frames, misfit_limit=len(frames) if pair else 0)
        check(loaded == (marks if pair else marks[:1]) and beats != case.outputs(stream),
              f"{case.name}: stream {stream} gives the same beats with the other miss rule")

    stream = SILENCE[0]
    _, frames, lead = streams[stream]
    _, beats, _ = alone(case, stream, frames, release="1.1")
    check(beats == case.outputs(stream), f"{case.name}: stream {stream} decodes otherwise than in "
          f"release 1.1")


RUNS = {f.__name__: f for f in (le1m_offset, coded_s8, coded_s2_packet, mode_change, enable,
                                 table_commit, backpressure, core_reset, reg_reset, broken,
                                 flush_priority, workload)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all twelve)")
    parser.add_argument("--release", choices=tuple(ROOTS), default=RELEASES[0],
                        help="model release; 1.1 adds a phase to le1m_offset and coded_s2_packet, "
                             "1.2 two more to coded_s2_packet")
    parser.add_argument("--root", "--out", dest="root",
                        help="folder of the cases (default: tests/cases at 1.0, eco/le1m/cases at "
                             "1.1, eco/coded/cases at 1.2)")
    args = parser.parse_args()
    for name in args.runs or RUNS:
        if name not in RUNS:
            parser.error(f"unknown run {name}")
        case = RUNS[name](args.release)
        case.write(args.root or ROOTS[args.release])
        print(case.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
