"""Self-test of the reference model (pytest)."""

import os
import shutil

import numpy as np
import pytest

import lock_range
import make_cases
from channel import CodedPacket, StreamPlan, convolutional_encode, modulate, noise_only
from make_cases import CONTROL, RESET_PHASES, block_bits, random_bits, stream_bits
from mlse_model import (CODED_S2, CODED_S8, Control, InputBeat, OutputBeat, StreamDecoder, code_step,
                        correlate, greater, main, read_hex, run_case, tournament, write_hex)
from reference_table import reference_table, table_from_words, table_words

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def decode(plan, control=CONTROL, **channel):
    rng = np.random.default_rng(channel.pop("seed", 1))
    decoder, beats = StreamDecoder(0), []
    for mode, mark, samples in plan.frames(rng=rng, **channel):
        beats += decoder.frame(samples, mode, mark, reference_table(), control)
    return beats


def test_modulo_compare_and_ties():
    assert greater(1, 0) and greater(0, 300) and not greater(5, 5) and not greater(300, 0)
    assert tournament([7, 9, 9, 3], range(4)) == 1
    assert tournament([0, 0, 0, 0], range(4)) == 0


def test_table_words_round_trip():
    table = reference_table()
    assert table_from_words(table_words(table)) == table
    assert all(abs(i) <= 127 and abs(q) <= 127 for row in table for i, q in row)


def test_clean_le1m_decodes():
    rng = np.random.default_rng(3)
    plan = StreamPlan()
    plan.le1m(random_bits(rng, 400))
    bits = stream_bits(decode(plan, amplitude=64.0, phase_deg=0.0))
    assert len(bits) == 384 and bits == plan.blocks[0][2][:384]


def test_le1m_offset_and_noise():
    rng = np.random.default_rng(7)
    plan = StreamPlan()
    plan.le1m([0, 1] * 4 + random_bits(rng, 1224))
    bits = stream_bits(decode(plan, amplitude=64.0, phase_deg=30.0, offset_hz=-20e3,
                              noise_rms=6.0, seed=8))
    assert bits[8:1208] == plan.blocks[0][2][8:1208]


def test_coded_s8_block_decodes():
    rng = np.random.default_rng(11)
    plan = StreamPlan()
    plan.coded_block(random_bits(rng, 77) + [0, 0, 0], 8)
    blocks = block_bits(decode(plan, amplitude=64.0, phase_deg=50.0, offset_hz=10e3,
                               noise_rms=5.0, seed=12))
    assert blocks == [plan.blocks[0][2]]


def test_coded_s2_packet_decodes():
    rng = np.random.default_rng(13)
    plan = StreamPlan()
    plan.coded_packet(CodedPacket(rng, ci=1, pdu_bytes=12))
    blocks = block_bits(decode(plan, amplitude=64.0, phase_deg=200.0, offset_hz=20e3,
                               noise_rms=5.0, seed=14))
    assert blocks == [plan.blocks[0][2], plan.blocks[1][2]]


@pytest.mark.parametrize("offset", [100e3, -100e3])
def test_coded_s2_pull_in(offset):
    failed = []
    for seed in range(8):
        rng = np.random.default_rng(seed)
        plan = StreamPlan()
        plan.coded_packet(CodedPacket(rng, ci=1, pdu_bytes=10))
        blocks = block_bits(decode(plan, amplitude=64.0, phase_deg=float(rng.uniform(0, 360)),
                                   offset_hz=offset, noise_rms=5.0, seed=100 + seed))
        if blocks != [plan.blocks[0][2], plan.blocks[1][2]]:
            failed.append(seed)
    assert not failed


def test_lock_range_counts_failures():
    failures, walked = lock_range.measure("1.0", ["le1m", "s8"], ["fresh"], [0, 150], runs=2,
                                          processes=2)
    assert failures == {("le1m", "fresh", -150): 2, ("le1m", "fresh", 0): 0,
                        ("le1m", "fresh", 150): 2, ("s8", "fresh", -150): 0,
                        ("s8", "fresh", 0): 0, ("s8", "fresh", 150): 0}
    assert walked[("le1m", "fresh")] == [0, 0]
    assert lock_range.lock_range(failures, "le1m", "fresh", [0, 150]) == {1: (0, 150),
                                                                          -1: (0, -150)}
    assert lock_range.lock_range(failures, "s8", "fresh", [0, 150]) == {1: (150, None),
                                                                        -1: (150, None)}


def test_preamble_load_after_noise():
    failures, walked = lock_range.measure("1.1", ["le1m"], ["noise"], [150], runs=2,
                                          processes=2)
    assert failures == {("le1m", "noise", -150): 0, ("le1m", "noise", 150): 0}
    assert walked[("le1m", "noise")] == [0, 0]


def test_same_device_again_leaves_f_at_the_offset():
    failures, walked = lock_range.measure("1.1", ["le1m"], ["again"], [150], runs=2,
                                          processes=2)
    assert failures == {("le1m", "again", -150): 0, ("le1m", "again", 150): 0}
    signs = (-1, -1, 1, 1)
    assert all(abs(f - sign * 614) < 20 for f, sign in zip(walked[("le1m", "again")], signs))


def test_false_mark_on_constant_data_loads_nothing():
    for bit in (0, 1):
        plan = StreamPlan()
        plan.le1m([0, 1] * 16 + [bit] * 8 + [0, 1] * 12)
        plan.tags[8] = (0, 1)
        decoder = StreamDecoder(0, release="1.1")
        rng = np.random.default_rng(3)
        for mode, mark, samples in plan.frames(offset_hz=50e3, noise_rms=4.0, rng=rng):
            decoder.frame(samples, mode, mark, reference_table(), CONTROL)
        assert decoder.loads == 0 and not decoder.pending
        plan.tags[8] = (0, 0)
        plan.tags[0] = (0, 1)
        decoder = StreamDecoder(0, release="1.1")
        for mode, mark, samples in plan.frames(offset_hz=50e3, noise_rms=4.0, rng=rng):
            decoder.frame(samples, mode, mark, reference_table(), CONTROL)
        assert decoder.loads == 1


def test_control_word():
    assert CONTROL.word() == 0x00130314
    assert Control.from_word(0xFFFFFFFF) == Control(7, 7, 7, 7, 15, 7)
    assert Control().word() == 0x00130314


def test_encoder_matches_code_trellis():
    bits = [1, 0, 1, 1, 0, 0, 1, 0, 0, 0]
    code = convolutional_encode(bits)
    decoder = StreamDecoder(0, mode=CODED_S2, valid=True)
    metrics = list(decoder.code_metrics)
    for i in range(len(bits)):
        qa, qb = (15 if code[2 * i] else -15), (15 if code[2 * i + 1] else -15)
        metrics, decisions = code_step(metrics, qa, qb)
        decoder.code_metrics = metrics
        decoder.store(decisions)
    assert decoder.walk(0, len(bits)) == bits


def test_empty_flush_sends_one_beat():
    decoder = StreamDecoder(5, mode=CODED_S8, valid=True)
    beats = decoder.flush(0, last=True)
    assert beats == [OutputBeat(0, 0, 1, 1, CODED_S8, 5)]


def test_empty_mode_change_flush_sends_nothing():
    decoder = StreamDecoder(5, mode=CODED_S8, valid=True)
    assert decoder.flush(0, last=False) == []


def test_neighbour_order_pairs_every_address_bit():
    order = make_cases.neighbour_order()
    assert sorted(order) == list(range(160))
    pairs = set()
    for i, a in enumerate(order):
        for b in order[i + 1:i + 9]:
            difference = (4 * a) ^ (4 * b)
            if difference & (difference - 1) == 0:
                pairs.add((difference.bit_length() - 1, (4 * a) >> 8, (4 * b) >> 8))
    wanted = {(bit, macro, macro) for bit in range(2, 7) for macro in range(3)}
    wanted |= {(7, 0, 0), (7, 1, 1)}
    assert wanted <= pairs
    assert {bit for bit, _, _ in pairs} >= {8, 9}


def test_wrong_expectation_is_detected(tmp_path):
    source = os.path.join(CASES, "coded_s8")
    if not os.path.isdir(source):
        pytest.fail("tests/cases/coded_s8 is missing; run make_cases.py first")
    folder = tmp_path / "coded_s8"
    shutil.copytree(source, folder)
    words = read_hex(folder / "expect.hex")
    words[len(words) // 2] ^= 1 << 3
    write_hex(folder / "expect.hex", words, 9)
    assert main([str(folder)]) == 1


@pytest.mark.parametrize("run", sorted(make_cases.RUNS))
def test_case_files_match_model(run):
    folder = os.path.join(CASES, run)
    if not os.path.isdir(folder):
        pytest.fail(f"tests/cases/{run} is missing; run make_cases.py first")
    resets = [str(p) for p in RESET_PHASES.get(run, ())]
    args = [folder] + sum((["--resets", p] for p in resets), [])
    assert main(args) == 0


# Coded preamble estimator (release 1.2)

ECO_CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "le1m", "cases")


def coded_stream(release, frames):
    decoder, beats = StreamDecoder(0, release=release), []
    for mode, mark, samples in frames:
        beats += decoder.frame(samples, mode, mark, reference_table(), CONTROL)
    return decoder, beats


def noise_lead(count, noise, rng):
    samples = noise_only(4 * count, noise, rng).tolist()
    return [(CODED_S8, 0, samples[4 * i:4 * i + 4]) for i in range(count)]


def weak_packet(mode, offset, rng):
    plan = StreamPlan()
    packet = CodedPacket(rng, ci=0 if mode == CODED_S8 else 1, pdu_bytes=6)
    plan.coded_packet(packet)
    frames = plan.frames(amplitude=16.0, phase_deg=float(rng.uniform(0, 360)), offset_hz=offset,
                         noise_rms=3.0, rng=rng)
    return frames, [packet.block1_info, packet.block2_info]


@pytest.mark.parametrize("mode, older", [(CODED_S8, True), (CODED_S2, False)])
def test_coded_load_after_earlier_packet(mode, older):
    """older: whether release 1.1 decodes the same weak packet."""
    rng = np.random.default_rng(21)
    earlier, _ = weak_packet(mode, -150e3, rng)
    frames, sent = weak_packet(mode, 150e3, rng)
    lead = earlier + noise_lead(38, 3.0, rng)
    decoder, _ = coded_stream("1.2", lead)
    assert decoder.coded_loads == 1 and decoder.block == 0
    for mode_number, mark, samples in frames[:21]:
        decoder.frame(samples, mode_number, mark, reference_table(), CONTROL)
    assert decoder.coded_loads == 2 and abs(decoder.freq - 614) < 10
    for release, wanted in (("1.1", older), ("1.2", True)):
        _, beats = coded_stream(release, lead + frames)
        assert (block_bits(beats)[-2:] == sent) == wanted


def test_noise_with_marks_loads_nothing():
    rng = np.random.default_rng(22)
    frames = []
    for _ in range(20):
        cycle = noise_lead(60, 5.0, rng)
        cycle[40] = (CODED_S8, 1, cycle[40][2])
        cycle[50] = (CODED_S8, 2, cycle[50][2])
        cycle[55] = (CODED_S8, 2, cycle[55][2])
        frames += cycle
    decoder, beats = coded_stream("1.2", frames)
    assert decoder.coded_loads == 0 and decoder.block == 0
    assert sum(beat.last for beat in beats) == 40


def test_mode_changes_between_packets():
    rng = np.random.default_rng(26)
    frames = noise_lead(30, 5.0, rng)
    for index in range(10, 20):
        frames[index] = (CODED_S2, 0, frames[index][2])
    frames[-1] = (CODED_S8, 2, frames[-1][2])
    decoder, beats = coded_stream("1.2", frames)
    assert decoder.block == 0 and decoder.run == 0
    assert [(beat.count, beat.start, beat.last) for beat in beats] == [(0, 1, 1)]


@pytest.mark.parametrize("address", [0x8E89BED6, 0x71764129])
def test_coded_load_seeds_the_marked_frame_kind(address):
    """Bit 0 of the address sends the marked frame as 0011 (0) or 1100 (1)."""
    rng = np.random.default_rng(24)
    plan = StreamPlan()
    packet = CodedPacket(rng, address, ci=0, pdu_bytes=6)
    plan.coded_packet(packet)
    phase = 40.0
    frames = plan.frames(amplitude=64.0, phase_deg=phase, offset_hz=60e3, noise_rms=2.0, rng=rng)
    decoder, _ = coded_stream("1.2", frames[:21])
    assert decoder.coded_loads == 1

    # Phase of the next frame's first pattern, and the base phase the seeds give it
    first = 84
    bits = plan.bits
    assert bits[first - 1] == 1 - (address & 1)
    clean = modulate(bits, 64.0, phase, 60e3).tolist()
    pattern = 4 * bits[first - 1] + 2 * bits[first] + bits[first + 1]
    re, im = correlate(clean[first], reference_table())[pattern]
    seeded = {s >> 2 for s in range(16) if decoder.metrics[s] == 0
              and (s >> 1) & 1 == bits[first - 1]}
    assert len(seeded) == 1
    wanted = np.angle(complex(re, im)) / (2 * np.pi) * 4096
    error = (decoder.theta + 1024 * seeded.pop() - wanted + 2048) % 4096 - 2048
    assert abs(error) < 4096 / 12


@pytest.mark.parametrize("blanks, loads", [((15,), 1), ((13, 15), 1), ((14, 15), 0)])
def test_preamble_frames_that_fit_neither_kind(blanks, loads):
    """One such frame keeps the run, a second in a row clears it."""
    rng = np.random.default_rng(25)
    plan = StreamPlan()
    plan.coded_packet(CodedPacket(rng, ci=0, pdu_bytes=6))
    frames = plan.frames(amplitude=64.0, phase_deg=10.0, offset_hz=-80e3, noise_rms=2.0, rng=rng)
    for index in blanks:
        frames[index] = (CODED_S8, 0, [[(0, 0)] * 4 for _ in range(4)])
    decoder, _ = coded_stream("1.2", frames[:21])
    assert decoder.coded_loads == loads
    if loads:
        assert abs(decoder.freq + 328) < 10


@pytest.mark.parametrize("size, seen", [(0, False), (48, False), (63, False), (64, True)])
def test_check_needs_a_minimum_size(size, seen):
    decoder = StreamDecoder(0, release="1.2")
    decoder.run, decoder.run_type, decoder.size_sum = 7, 1, size
    decoder.coarse_sum = (size, 0)
    assert decoder.preamble_seen() == seen


def test_silence_loads_nothing():
    blank = [[(0, 0)] * 4 for _ in range(4)]
    frames = [(CODED_S8, 0, blank)] * 41 + [(CODED_S8, 1, blank)]
    decoder, _ = coded_stream("1.2", frames)
    assert decoder.coded_loads == 0 and decoder.freq == 0


def test_no_code_steps_between_packets():
    rng = np.random.default_rng(23)
    frames = noise_lead(300, 5.0, rng)
    _, beats = coded_stream("1.1", frames)
    assert len(beats) == 6
    decoder, beats = coded_stream("1.2", frames)
    assert beats == [] and decoder.steps == 0


@pytest.mark.parametrize("run", ["coded_s8", "coded_s2_packet", "le1m_offset"])
def test_release_1_1_cases_unchanged(run):
    folder = os.path.join(ECO_CASES, run)
    if not os.path.isdir(folder):
        pytest.fail(f"eco/le1m/cases/{run} is missing")
    assert main([folder, "--release", "1.1"]) == 0


# Release 1.2 cases

CODED_CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "coded", "cases")


@pytest.mark.parametrize("run", sorted(make_cases.RUNS))
def test_release_1_2_cases_match_model(run):
    folder = os.path.join(CODED_CASES, run)
    if not os.path.isdir(folder):
        pytest.fail(f"eco/coded/cases/{run} is missing; run make_cases.py --release 1.2")
    regs = [((w >> 44) & 15, ((w >> 32) & 0xFFF, w & 0xFFFFFFFF))
            for w in read_hex(os.path.join(folder, "regs.hex"))]
    beats = [(phase, beat) for beat, phase in map(InputBeat.from_word,
                                                  read_hex(os.path.join(folder, "beats.hex")))]
    loads = []
    expected, drops = run_case(regs, beats, RESET_PHASES.get(run, set()), release="1.2", loads=loads)
    assert expected == read_hex(os.path.join(folder, "expect.hex"))
    assert [count | phase << 16 for phase, count in sorted(drops.items())] == read_hex(
        os.path.join(folder, "drops.hex"))
    assert [load.word(phase) for phase, load in loads if not load.coded] == read_hex(
        os.path.join(folder, "loads.hex"))
    assert [load.word(phase) for phase, load in loads if load.coded] == read_hex(
        os.path.join(folder, "coded_loads.hex"))


@pytest.mark.parametrize("shift, message", [(None, "coded loads"), (1, "loads at frames")])
def test_coded_load_check_fails_on_a_wrong_load(shift, message):
    """shift: the expected load moved by this many frames, else no load expected."""
    case = make_cases.Case("wrong_load", 24, "1.2")
    case.setup(0, [5])
    plan = make_cases.coded_packet(case.rng, CODED_S8)
    frames = plan.frames(**make_cases.channel(case.rng, 50e3, noise=5.0))
    marks = make_cases.start_marks(frames)
    make_cases.expect_coded_loads(case, {5: frames}, wanted=[] if shift is None else
                                  [marks[0] + shift])
    for frame in frames:
        case.frame(0, 5, frame)
    with pytest.raises(AssertionError, match=message):
        case.run()
