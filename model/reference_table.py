#!/usr/bin/env python3
"""Default reference table of Oahu-MLSE and the GFSK phase pulse behind it."""

import argparse
import math

SAMPLES_PER_SYMBOL = 4
PULSE_SPAN = 1.5


def _pulse_integral(t, bt):
    # Integral of the rectangle-filtered Gaussian frequency pulse, unnormalized
    k = math.pi * bt * math.sqrt(2.0 / math.log(2.0))

    def antiderivative(x):
        return x * math.erf(k * x) + math.exp(-(k * x) ** 2) / (k * math.sqrt(math.pi))

    return 0.5 * (antiderivative(t + 0.5) - antiderivative(-PULSE_SPAN + 0.5)
                  - antiderivative(t - 0.5) + antiderivative(-PULSE_SPAN - 0.5))


def phase_pulse(t, bt=0.5):
    """Share of one symbol's phase turn reached at time t (symbols from its centre)."""
    if t <= -PULSE_SPAN:
        return 0.0
    if t >= PULSE_SPAN:
        return 1.0
    return _pulse_integral(t, bt) / _pulse_integral(PULSE_SPAN, bt)


def sample_instant(k):
    return (k + 0.5) / SAMPLES_PER_SYMBOL


def pattern_phase(p, k, bt=0.5):
    """Phase in quarter turns of sample k of an interval with pattern p, base phase removed."""
    older = 2 * ((p >> 2) & 1) - 1
    own = 2 * ((p >> 1) & 1) - 1
    newer = 2 * (p & 1) - 1
    t = sample_instant(k)
    return (older * phase_pulse(t + 0.5, bt) + own * phase_pulse(t - 0.5, bt)
            + newer * phase_pulse(t - 1.5, bt))


def round_half_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


def reference_table(amplitude=127, bt=0.5, rotation_deg=0.0):
    """table[p][k] = (I, Q) as signed 8-bit integers."""
    table = []
    for p in range(8):
        row = []
        for k in range(SAMPLES_PER_SYMBOL):
            angle = pattern_phase(p, k, bt) * math.pi / 2 + math.radians(rotation_deg)
            row.append((round_half_away(amplitude * math.cos(angle)),
                        round_half_away(amplitude * math.sin(angle))))
        table.append(row)
    return table


def table_words(table):
    """Register words (address, value) of the shadow table."""
    words = []
    for p in range(8):
        for h in range(2):
            value = 0
            for j in range(2):
                i_part, q_part = table[p][2 * h + j]
                value |= (i_part & 0xFF) << (16 * j)
                value |= (q_part & 0xFF) << (16 * j + 8)
            words.append((2 * p + h, value))
    return words


def table_from_words(words):
    table = [[(0, 0)] * SAMPLES_PER_SYMBOL for _ in range(8)]
    for address, value in words:
        p, h = address >> 1, address & 1
        for j in range(2):
            i_part = (value >> (16 * j)) & 0xFF
            q_part = (value >> (16 * j + 8)) & 0xFF
            table[p][2 * h + j] = (i_part - 256 * (i_part >> 7), q_part - 256 * (q_part >> 7))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--amplitude", type=float, default=127)
    parser.add_argument("--bt", type=float, default=0.5)
    parser.add_argument("--samples", action="store_true", help="print the samples as well")
    args = parser.parse_args()

    table = reference_table(args.amplitude, args.bt)
    if args.samples:
        for p, row in enumerate(table):
            print(f"# p={p} " + " ".join(f"({i:4d},{q:4d})" for i, q in row))
    for address, value in table_words(table):
        print(f"0x{address:03X} 0x{value:08X}")


if __name__ == "__main__":
    main()
