"""GFSK transmitter, channel and BLE LE Coded packet builder for the test cases."""

import math

import numpy as np

from reference_table import SAMPLES_PER_SYMBOL, phase_pulse, sample_instant

SYMBOL_RATE = 1.0e6
PREAMBLE_CODED = [0, 0, 1, 1, 1, 1, 0, 0] * 10
TERM = [0, 0, 0]


def drift_turns(times, rate_hz_per_us, limit_hz):
    """Phase in turns of a carrier that drifts at rate_hz_per_us from time 0 until limit_hz."""
    if rate_hz_per_us == 0:
        return np.zeros_like(times)
    rate = rate_hz_per_us * 1e6
    ramp_end = abs(limit_hz / rate)
    inside = np.minimum(times / SYMBOL_RATE, ramp_end)
    beyond = np.maximum(times / SYMBOL_RATE - ramp_end, 0.0)
    return 0.5 * rate * inside ** 2 + np.sign(rate) * abs(limit_hz) * beyond


def modulate(bits, amplitude=64.0, phase_deg=0.0, offset_hz=0.0, noise_rms=0.0,
             rng=None, bt=0.5, start_symbol=0, drift_hz_per_us=0.0, drift_limit_hz=50e3):
    """8-bit I/Q samples of the bits, SAMPLES_PER_SYMBOL a symbol, as an (n, 4, 2) array.

    The pulse is truncated and sampled exactly as the reference table, and
    symbols before the first and after the last are taken as absent (no phase
    contribution). amplitude is a number or one value a symbol, 0 while the
    transmitter is off. start_symbol sets the time origin of the offset ramp.
    """
    count = len(bits)
    symbols = np.array([2 * b - 1 for b in bits], dtype=float)
    padded = np.concatenate(([0.0], symbols, [0.0]))
    base = np.concatenate(([0.0], np.cumsum(symbols)))[np.maximum(np.arange(count) - 1, 0)]

    # Phase in quarter turns at every sample
    phase = np.empty((count, SAMPLES_PER_SYMBOL))
    for k in range(SAMPLES_PER_SYMBOL):
        t = sample_instant(k)
        phase[:, k] = (base + padded[0:count] * phase_pulse(t + 0.5, bt)
                       + padded[1:count + 1] * phase_pulse(t - 0.5, bt)
                       + padded[2:count + 2] * phase_pulse(t - 1.5, bt))
    times = np.arange(count)[:, None] + np.array(
        [sample_instant(k) for k in range(SAMPLES_PER_SYMBOL)])[None, :]

    angle = (phase * math.pi / 2 + math.radians(phase_deg)
             + 2 * math.pi * offset_hz / SYMBOL_RATE * (times + start_symbol)
             + 2 * math.pi * drift_turns(times, drift_hz_per_us, drift_limit_hz))
    envelope = np.broadcast_to(np.asarray(amplitude, dtype=float), (count,))
    signal = envelope[:, None] * np.exp(1j * angle)
    if noise_rms > 0:
        signal = signal + noise_rms * (rng.standard_normal(signal.shape)
                                       + 1j * rng.standard_normal(signal.shape))
    return quantize(signal).reshape(count, SAMPLES_PER_SYMBOL, 2)


def noise_only(symbols, noise_rms, rng):
    shape = (symbols * SAMPLES_PER_SYMBOL,)
    signal = noise_rms * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))
    return quantize(signal).reshape(symbols, SAMPLES_PER_SYMBOL, 2)


def quantize(signal):
    i_part = np.clip(np.floor(signal.real + 0.5), -128, 127).astype(int)
    q_part = np.clip(np.floor(signal.imag + 0.5), -128, 127).astype(int)
    return np.stack([i_part, q_part], axis=-1)


# Coding

def convolutional_encode(bits):
    """BLE rate-1/2 code from state 0, c0 first."""
    b1 = b2 = b3 = 0
    out = []
    for b in bits:
        out.append(b ^ b1 ^ b2 ^ b3)
        out.append(b ^ b2 ^ b3)
        b1, b2, b3 = b, b1, b2
    return out


def pattern_map(code_bits, spreading):
    if spreading == 2:
        return list(code_bits)
    chips = []
    for c in code_bits:
        chips += [1, 1, 0, 0] if c else [0, 0, 1, 1]
    return chips


def bits_of(value, width):
    """LSB first, as BLE sends fields."""
    return [(value >> i) & 1 for i in range(width)]


class CodedPacket:
    """One LE Coded packet: symbols and the information bits of both FEC blocks."""

    def __init__(self, rng, access_address=0x8E89BED6, ci=1, pdu_bytes=8):
        self.ci = ci
        self.spreading = 2 if ci == 1 else 8
        self.block1_info = bits_of(access_address, 32) + bits_of(ci, 2) + TERM
        pdu = [int(x) for x in rng.integers(0, 256, pdu_bytes)]
        # The block does not check the CRC, so any 24 bits serve
        crc = int(rng.integers(0, 1 << 24))
        self.block2_info = sum((bits_of(x, 8) for x in pdu), []) + bits_of(crc, 24) + TERM

        self.preamble = list(PREAMBLE_CODED)
        self.block1 = pattern_map(convolutional_encode(self.block1_info), 8)
        self.block2 = pattern_map(convolutional_encode(self.block2_info), self.spreading)
        self.symbols = self.preamble + self.block1 + self.block2


class StreamPlan:
    """Symbols of one stream, the mode and mark of each frame, and the blocks it carries."""

    def __init__(self):
        self.bits = []
        self.envelope = []
        self.tags = []
        self.blocks = []

    def _append(self, bits, on=True):
        self.bits += list(bits)
        self.envelope += [1.0 if on else 0.0] * len(bits)

    def _pad(self):
        extra = (-len(self.bits)) % 4
        self._append([0] * extra, on=False)

    def _tag(self, symbols, mode, first_mark=0, last_mark=0):
        frames = (symbols + 3) // 4
        for i in range(frames):
            mark = first_mark if i == 0 else 0
            if i == frames - 1 and last_mark:
                mark = last_mark
            self.tags.append((mode, mark))

    def le1m(self, bits):
        assert len(bits) % 4 == 0
        self.blocks.append(("le1m", len(self.bits), list(bits)))
        self._append(bits)
        self._tag(len(bits), 0)

    def coded_block(self, info, spreading, start=True, end_mark=2, mode=None, code_bits=None):
        """A terminated block; code_bits cuts the code sequence short (odd S = 8 endings)."""
        code = convolutional_encode(info)
        if code_bits is not None:
            code = code[:code_bits]
        chips = pattern_map(code, spreading)
        mode = mode if mode is not None else (2 if spreading == 2 else 1)
        self.blocks.append(("coded", len(self.bits), list(info)))
        self._append(chips)
        self._pad()
        self._tag(len(chips), mode, 1 if start else 0, end_mark)

    def coded_chips(self, code_bits, spreading):
        """Code bits mapped to chips without a block or a mark, as a stream sends between packets."""
        chips = pattern_map(code_bits, spreading)
        self._append(chips)
        self._pad()
        self._tag(len(chips), 2 if spreading == 2 else 1)

    def coded_packet(self, packet):
        self._append(packet.preamble)
        self._tag(len(packet.preamble), 1)
        self.coded_block(packet.block1_info, 8)
        end = 3 if len(packet.block2) % 4 else 2
        self.coded_block(packet.block2_info, packet.spreading, start=False, end_mark=end)

    def silence(self, frames, mode):
        self._append([0] * (4 * frames), on=False)
        self._tag(4 * frames, mode)

    def frames(self, amplitude=64.0, phase_deg=0.0, offset_hz=0.0, noise_rms=0.0, rng=None,
               **drift):
        """(mode, mark, samples) per frame, samples as nested lists [symbol][sample] = (I, Q)."""
        samples = modulate(self.bits, amplitude * np.array(self.envelope), phase_deg,
                           offset_hz, noise_rms, rng, **drift)
        return [(mode, mark, samples[4 * i:4 * i + 4].tolist())
                for i, (mode, mark) in enumerate(self.tags)]
