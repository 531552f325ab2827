"""Constants of the signal model, shared by the reference model and the RTL package."""

import math

SYMBOLS_PILOT = 24
SYMBOLS_DATA = 128
WORDS_PILOT = 2 * SYMBOLS_PILOT
WORDS_DATA = 2 * SYMBOLS_DATA
WORDS_FRAME = WORDS_PILOT + WORDS_DATA
PILOT_FIRST_USED = 4
PULSE_LENGTH = 3

PILOT = [1, 3, 0, 2, 2, 0, 3, 1, 0, 1, 3, 3, 2, 1, 0, 0, 3, 2, 1, 2, 0, 3, 1, 2]

REF_AMPLITUDE = 127
ROT_AMPLITUDE = 64
EST_SHIFT = 24
EST_RECIPROCAL_BITS = 34


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def phase_pulse(t):
    """3RC phase pulse q(t), t in symbol periods."""
    if t <= 0:
        return 0.0
    if t >= PULSE_LENGTH:
        return 0.5
    return t / (2 * PULSE_LENGTH) - math.sin(2 * math.pi * t / PULSE_LENGTH) / (4 * math.pi)


def index_k(symbol_index, h_first):
    """Modulation index numerator of frame symbol i (h = k/16)."""
    return 4 if (symbol_index + h_first) % 2 == 0 else 5


def quantise(phase):
    return (round_away(REF_AMPLITUDE * math.cos(phase)), round_away(REF_AMPLITUDE * math.sin(phase)))


def pilot_reference(h_first):
    """z[m] for pilot words 4..47, from phase state 0 at the pilot's start."""
    table = {}
    for word in range(PILOT_FIRST_USED, WORDS_PILOT):
        n = word // 2
        t = n + 0.5 * (word % 2)
        sixteenths = 0.0
        for i in range(n + 1):
            sixteenths += 2 * index_k(i, h_first) * PILOT[i] * phase_pulse(t - i)
        table[word] = quantise(2 * math.pi * sixteenths / 16)
    return table


def pilot_energy(h_first):
    return sum(zr * zr + zi * zi for zr, zi in pilot_reference(h_first).values())


def estimate_reciprocal(h_first):
    return round_away(2 ** EST_RECIPROCAL_BITS / pilot_energy(h_first))


def branch_reference(parity):
    """s[m][a][b] for table parity P: k_n = 4 + P, k_(n-1) = 5 - P."""
    k_now = 4 + parity
    k_prev = 5 - parity
    table = []
    for sample in range(2):
        tau = 0.5 * sample
        rows = []
        for previous in range(4):
            row = []
            for current in range(4):
                sixteenths = (2 * k_prev * previous * phase_pulse(tau + 1)
                              + 2 * k_now * current * phase_pulse(tau)
                              + 1.5 * k_now * (2 * phase_pulse(tau + 2) - 1))
                row.append(quantise(2 * math.pi * sixteenths / 16))
            rows.append(row)
        table.append(rows)
    return table


def rotation():
    return [(round_away(ROT_AMPLITUDE * math.cos(2 * math.pi * j / 16)),
             round_away(ROT_AMPLITUDE * math.sin(2 * math.pi * j / 16))) for j in range(16)]


def start_state(h_first):
    """Trellis state (4p + u) before data symbol 0."""
    phase = sum(index_k(i, h_first) * PILOT[i] for i in range(SYMBOLS_PILOT - 1)) % 16
    return 4 * phase + PILOT[SYMBOLS_PILOT - 1]
