#!/usr/bin/env python3
"""Vectors for the estimator and combiner unit testbenches, from the specification's formulas."""

import argparse
import cmath
import math
import os
import random
import subprocess
import sys

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")
sys.path.insert(0, MODEL)

import constants as C  # noqa: E402

CASE_WORDS_EST = 64
CASE_WORDS_CMB = 512


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_n(value, shift, bits):
    if shift == 0:
        return sat(value, bits)
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return sat(magnitude if value >= 0 else -magnitude, bits)


def bitlen(value):
    return value.bit_length()


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def from_unsigned(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(fields, bits):
    word = 0
    for i, value in enumerate(fields):
        word |= to_unsigned(value, bits) << (bits * i)
    return word


def unpack(word, count, bits, offset=0):
    return [from_unsigned(word >> (offset + bits * i), bits) for i in range(count)]


# channel estimation

def estimate(words, h_first):
    """words[m] = (r0.re, r0.im, r1.re, r1.im); returns (h, w, sw) with h, w as [re0, im0, re1, im1]."""
    reference = C.pilot_reference(h_first)
    reciprocal = C.estimate_reciprocal(h_first)
    used = range(C.PILOT_FIRST_USED, C.WORDS_PILOT)

    gain_sum = [0, 0, 0, 0]
    for m in used:
        z_re, z_im = reference[m]
        for a in range(2):
            r_re, r_im = words[m][2 * a], words[m][2 * a + 1]
            gain_sum[2 * a] += r_re * z_re + r_im * z_im
            gain_sum[2 * a + 1] += r_im * z_re - r_re * z_im
    h = [sat((g * reciprocal) >> C.EST_SHIFT, 16) for g in gain_sum]

    r00, r11, r01_re, r01_im = 64, 64, 0, 0
    for m in used:
        z_re, z_im = reference[m]
        error = []
        for a in range(2):
            h_re, h_im = h[2 * a], h[2 * a + 1]
            p_re = (h_re * z_re - h_im * z_im) >> 10
            p_im = (h_re * z_im + h_im * z_re) >> 10
            error.append((sat(words[m][2 * a] - p_re, 12), sat(words[m][2 * a + 1] - p_im, 12)))
        (e0_re, e0_im), (e1_re, e1_im) = error
        r00 += e0_re * e0_re + e0_im * e0_im
        r11 += e1_re * e1_re + e1_im * e1_im
        r01_re += e0_re * e1_re + e0_im * e1_im
        r01_im += e0_im * e1_re - e0_re * e1_im

    s_r = max(0, bitlen(max(r00, r11)) - 15)
    s00, s11 = r00 >> s_r, r11 >> s_r
    s01_re, s01_im = r01_re >> s_r, r01_im >> s_r

    h0_re, h0_im, h1_re, h1_im = h
    v = [
        s11 * h0_re - (s01_re * h1_re - s01_im * h1_im),
        s11 * h0_im - (s01_re * h1_im + s01_im * h1_re),
        s00 * h1_re - (s01_re * h0_re + s01_im * h0_im),
        s00 * h1_im - (s01_re * h0_im - s01_im * h0_re),
    ]
    largest = max(abs(x) for x in v)
    s_w = max(0, bitlen(largest) - 10)
    w = [x >> s_w for x in v]
    return h, w, s_w


def gain_word(h):
    return pack(h, 16)


def weight_word(w, s_w):
    return pack(w, 12) | (s_w << 48)


def pilot_words(kind, h_first, rng):
    reference = C.pilot_reference(h_first)
    words = {}
    for m in range(C.WORDS_PILOT):
        words[m] = [rng.randint(-2048, 2047) for _ in range(4)]
    if kind == "random":
        return words
    if kind == "zero":
        return {m: [0, 0, 0, 0] for m in words}
    if kind == "full":
        return {m: [rng.choice([-2048, 2047]) for _ in range(4)] for m in words}

    gains = [cmath.rect(rng.uniform(0.5, 15.0), rng.uniform(-math.pi, math.pi)) for _ in range(2)]
    noise = {"clean": 0.0, "noisy": rng.uniform(2.0, 60.0), "flipped": 4.0}[kind]
    flipped = set(rng.sample(range(C.PILOT_FIRST_USED, C.WORDS_PILOT), 4)) if kind == "flipped" else set()
    if kind == "flipped":
        gains = [cmath.rect(15.5, rng.uniform(-math.pi, math.pi)) for _ in range(2)]
    for m in range(C.PILOT_FIRST_USED, C.WORDS_PILOT):
        z = complex(*reference[m])
        sample = []
        for a in range(2):
            value = gains[a] * z * (-1 if m in flipped else 1)
            value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            sample += [sat(C.round_away(value.real), 12), sat(C.round_away(value.imag), 12)]
        words[m] = sample
    return words


def write_estimator_cases(path, count, rng):
    kinds = ["zero", "clean", "clean", "full", "flipped", "flipped"]
    kinds += [rng.choice(["random", "noisy", "clean", "flipped"]) for _ in range(count - len(kinds))]
    lines = []
    for case, kind in enumerate(kinds):
        h_first = rng.randint(0, 1)
        slot = rng.randint(0, 1)
        gap = rng.randint(5, 8)
        words = pilot_words(kind, h_first, rng)
        h, w, s_w = estimate(words, h_first)
        block = [0] * CASE_WORDS_EST
        block[0] = h_first | (slot << 1) | (gap << 4)
        for m in range(C.WORDS_PILOT):
            block[1 + m] = pack(words[m], 12)
        block[49] = gain_word(h)
        block[50] = weight_word(w, s_w)
        lines += ["%016x" % x for x in block]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(kinds)


# combiner

def block_scale(est_a, est_b, alone, interp_off, scale_adj):
    """Returns (t, dA, dB) of a block; dB is None where B = A."""
    h_a, w_a, s_a = est_a
    s = s_a if alone else max(s_a, est_b[2])
    a_end = [x >> min(s - s_a, 15) for x in w_a]
    d_a = sum(a_end[2 * a] * h_a[2 * a] + a_end[2 * a + 1] * h_a[2 * a + 1] for a in range(2))
    d_b = None
    d = d_a
    if not alone and not interp_off:
        h_b, w_b, s_b = est_b
        d_b = sum(w_b[2 * a] * h_b[2 * a] + w_b[2 * a + 1] * h_b[2 * a + 1] for a in range(2)) >> min(s - s_b, 15)
        d = max(d_a, d_b)
    t = min(15, max(0, bitlen(max(d, 0)) - 11 + scale_adj))
    return t, d_a, d_b


def combine(est_a, est_b, words, alone, interp_off, scale_adj, t=None):
    """Returns (steps, t, j, samples) with samples[n] = (x0.re, x0.im, x1.re, x1.im); t, if given, replaces the
    block scale."""
    rotation = C.rotation()
    h_a, w_a, s_a = est_a
    j_best = 0
    if alone:
        a_end = list(w_a)
        d_end = [0, 0, 0, 0]
    elif interp_off:
        s = max(s_a, est_b[2])
        a_end = [x >> min(s - s_a, 15) for x in w_a]
        d_end = [0, 0, 0, 0]
    else:
        h_b, w_b, s_b = est_b
        g_re = sum(h_a[2 * a] * h_b[2 * a] + h_a[2 * a + 1] * h_b[2 * a + 1] for a in range(2))
        g_im = sum(h_a[2 * a] * h_b[2 * a + 1] - h_a[2 * a + 1] * h_b[2 * a] for a in range(2))
        g_re, g_im = g_re >> 12, g_im >> 12
        best = None
        for j in range(16):
            metric = g_re * rotation[j][0] + g_im * rotation[j][1]
            if best is None or metric > best:
                best, j_best = metric, j
        cos_j, sin_j = rotation[j_best]
        w_rot = []
        for a in range(2):
            re, im = w_b[2 * a], w_b[2 * a + 1]
            w_rot += [(re * cos_j + im * sin_j) >> 6, (im * cos_j - re * sin_j) >> 6]
        s = max(s_a, s_b)
        a_end = [x >> min(s - s_a, 15) for x in w_a]
        b_end = [x >> min(s - s_b, 15) for x in w_rot]
        d_end = [b - a for a, b in zip(a_end, b_end)]

    if t is None:
        t = block_scale(est_a, est_b, alone, interp_off, scale_adj)[0]

    steps = 128 if alone else 130
    samples = []
    for n in range(steps):
        fraction = ((n + 12) * 431) >> 6
        weight = [a + ((dd * fraction) >> 10) for a, dd in zip(a_end, d_end)]
        x = []
        for s in range(2):
            r = words[2 * n + s]
            y_re = sum(weight[2 * a] * r[2 * a] + weight[2 * a + 1] * r[2 * a + 1] for a in range(2))
            y_im = sum(weight[2 * a] * r[2 * a + 1] - weight[2 * a + 1] * r[2 * a] for a in range(2))
            x += [round_n(y_re, t, 12), round_n(y_im, t, 12)]
        samples.append(x)
    return steps, t, j_best, samples


def random_estimate(rng, kind):
    if kind == "extreme":
        h = [rng.choice([-32768, 32767]) for _ in range(4)]
        w = [rng.choice([-1024, 1023]) for _ in range(4)]
        return h, w, rng.randint(0, 22)
    h = [rng.randint(-32768, 32767) for _ in range(4)]
    if kind == "typical":
        h = [rng.randint(-9000, 9000) for _ in range(4)]
    w = [rng.randint(-1024, 1023) for _ in range(4)]
    return h, w, rng.randint(0, 22)


def rotated_estimate(est, rng):
    """The same channel seen after a whole number of sixteenths of a turn and a small drift."""
    h, w, s_w = est
    turn = cmath.rect(1.0, 2 * math.pi * rng.randint(0, 15) / 16 + rng.uniform(-0.15, 0.15))
    h_b, w_b = [], []
    for a in range(2):
        value = complex(h[2 * a], h[2 * a + 1]) * turn * rng.uniform(0.9, 1.1)
        h_b += [sat(C.round_away(value.real), 16), sat(C.round_away(value.imag), 16)]
        value = complex(w[2 * a], w[2 * a + 1]) * turn * rng.uniform(0.9, 1.1)
        w_b += [max(-1024, min(1023, C.round_away(value.real))), max(-1024, min(1023, C.round_away(value.imag)))]
    return h_b, w_b, max(0, min(22, s_w + rng.randint(-3, 3)))


def write_combiner_cases(path, count, rng):
    lines = []
    scripted = [
        dict(alone=0, interp_off=0, kind="typical", rotate=True),
        dict(alone=1, interp_off=0, kind="typical", rotate=True),
        dict(alone=0, interp_off=1, kind="typical", rotate=True),
        dict(alone=0, interp_off=0, kind="extreme", rotate=False),
        dict(alone=0, interp_off=0, kind="zero", rotate=False),
    ]
    while len(scripted) < count:
        scripted.append(dict(alone=int(rng.random() < 0.2), interp_off=int(rng.random() < 0.2),
                             kind=rng.choice(["typical", "wide", "extreme"]), rotate=rng.random() < 0.6))
    for setup in scripted:
        slot_a = rng.randint(0, 1)
        slot_b = 1 - slot_a
        if setup["kind"] == "zero":
            est_a = ([0, 0, 0, 0], [rng.randint(-1024, 1023) for _ in range(4)], rng.randint(0, 22))
        else:
            est_a = random_estimate(rng, setup["kind"])
        est_b = rotated_estimate(est_a, rng) if setup["rotate"] else random_estimate(rng, setup["kind"])
        scale_adj = rng.randint(-8, 7)
        h_first = rng.randint(0, 1)
        buffer = rng.randint(0, 1)
        frame = rng.randint(0, 15)
        tent_enable = rng.randint(0, 1)
        amplitude = rng.choice([2048, 600, 100])
        words = [[rng.randint(-amplitude, amplitude - 1) for _ in range(4)] for _ in range(260)]
        steps, t, j_best, samples = combine(est_a, est_b, words, setup["alone"], setup["interp_off"], scale_adj)

        block = [0] * CASE_WORDS_CMB
        block[0] = (setup["alone"] | (setup["interp_off"] << 1) | (h_first << 2) | (slot_a << 3)
                    | (slot_b << 4) | (buffer << 5) | (tent_enable << 6) | (to_unsigned(scale_adj, 4) << 8)
                    | (frame << 12) | (steps << 16) | (t << 24) | (j_best << 28))
        block[1] = gain_word(est_a[0])
        block[2] = weight_word(est_a[1], est_a[2])
        block[3] = gain_word(est_b[0])
        block[4] = weight_word(est_b[1], est_b[2])
        for i in range(260):
            block[8 + i] = pack(words[i], 12)
        for n, x in enumerate(samples):
            block[272 + n] = pack(x, 12)
        lines += ["%016x" % x for x in block]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(scripted)


# directed cases of the block scale

# frames k and k+1 of a static channel (h, w, sw), in which the scale from dA alone overdrives the block
STATIC_K = ([4627, 1435, 1644, -3237], [897, 155, 510, -660], 12)
STATIC_NEXT = ([-1427, 4623, 3232, 1645], [-278, 809, 473, 201], 13)


def static_words(h, level, rng, count=260):
    """Words of a channel that holds still, at `level` times the pilot reference's amplitude, with random phase."""
    words = []
    for _ in range(count):
        turn = cmath.rect(127 * level / 1024, rng.uniform(-math.pi, math.pi))
        sample = []
        for a in range(2):
            value = complex(h[2 * a], h[2 * a + 1]) * turn + complex(rng.gauss(0, 1), rng.gauss(0, 1))
            sample += [sat(C.round_away(value.real), 12), sat(C.round_away(value.imag), 12)]
        words.append(sample)
    return words


def random_words(amplitude, rng, count=260):
    return [[rng.randint(-amplitude, amplitude - 1) for _ in range(4)] for _ in range(count)]


def scale_setups(rng):
    """(name, est_a, est_b, alone, interp_off, scale_adj, words) of each directed case."""
    h_k, w_k, s_k = STATIC_K
    h_next, w_next, s_next = STATIC_NEXT
    half = (h_k, [x >> 1 for x in w_k], s_k)
    negated = (h_next, [-x for x in w_next], s_next)
    doubled = ([2 * x for x in h_next], w_next, s_k)
    shifted = ([4 * x for x in h_next], [-350, 1018, 595, 253], s_k - 2)
    below = (h_k, [-20, -6, -11, 14], s_k)
    small_a = ([100, 50, -30, 10], [3, -2, 1, 0], 20)
    large_b = ([32767, 32767, -32768, -32768], [1023, 1023, -1024, -1024], 2)
    weak_a = ([1157, 359, 411, -809], [56, 10, 32, -41], s_k)
    weak_b = ([-357, 1156, 808, 411], [-35, 101, 59, 25], s_k)
    return [
        ("static pair, B larger", STATIC_K, STATIC_NEXT, 0, 0, 0, static_words(h_k, 1, rng)),
        ("static pair reversed, B smaller", STATIC_NEXT, STATIC_K, 0, 0, 0, static_words(h_next, 1, rng)),
        ("B larger after its shift by s - sB = 2", half, shifted, 0, 0, 0, static_words(h_k, 2, rng)),
        ("dB negative, |dB| larger than dA", STATIC_K, negated, 0, 0, 0, static_words(h_k, 1, rng)),
        ("dA and dB negative", below, negated, 0, 0, 7, random_words(40, rng)),
        ("interpolation off, dB ignored", STATIC_K, STATIC_NEXT, 0, 1, 0, static_words(h_k, 1, rng)),
        ("alone, dB ignored", STATIC_K, doubled, 1, 0, 0, static_words(h_k, 1, rng)),
        ("s - sB = 18, dB shifted by 15", small_a, large_b, 0, 0, 3, random_words(600, rng)),
        ("scale_adj -8", STATIC_K, STATIC_NEXT, 0, 0, -8, random_words(4, rng)),
        ("scale_adj -8, t clamped to 0", small_a[:2] + (s_k,), small_a[:2] + (s_k,), 0, 0, -8,
         random_words(30, rng)),
        ("scale_adj 7", weak_a, weak_b, 0, 0, 7, random_words(2048, rng)),
        ("scale_adj 7, t clamped to 15", STATIC_K, STATIC_NEXT, 0, 0, 7, random_words(2048, rng)),
    ]


def model_block(est_a, est_b, words, alone, interp_off, scale_adj):
    """t and the combined samples of one block from the reference model's combiner."""
    from types import SimpleNamespace
    import mlsd_model

    def estimate(est):
        h, w, s_w = est
        return SimpleNamespace(h=[(h[0], h[1]), (h[2], h[3])], w=[(w[0], w[1]), (w[2], w[3])], sw=s_w)

    packed = [pack(word, 12) for word in words]
    frame = SimpleNamespace(estimate=estimate(est_a), settings={"interp_off": interp_off, "scale_adj": scale_adj},
                            words=[0] * C.WORDS_PILOT + packed[:256])
    following = None if alone else SimpleNamespace(estimate=estimate(est_b), words=packed[256:])
    result = mlsd_model.BlockResult()
    mlsd_model.combine(SimpleNamespace(frame=frame, next=following), result)
    return result.t, [list(result.x[2 * n]) + list(result.x[2 * n + 1]) for n in range(len(result.x) // 2)]


def write_scale_cases(path, rng):
    """Directed cases of the block scale, each drawn so that the samples of the right t differ from those of every
    other t that a wrong rule could give."""
    lines = []
    table = []
    for name, est_a, est_b, alone, interp_off, scale_adj, words in scale_setups(rng):
        t, d_a, d_b = block_scale(est_a, est_b, alone, interp_off, scale_adj)
        old_t = min(15, max(0, bitlen(max(d_a, 0)) - 12 + scale_adj))
        steps, _, j_best, samples = combine(est_a, est_b, words, alone, interp_off, scale_adj)
        if model_block(est_a, est_b, words, alone, interp_off, scale_adj) != (t, samples):
            raise SystemExit("scale case '%s': the reference model's combiner differs from these formulas" % name)
        for other in sorted({t - 2, t - 1, t + 1, t + 2, old_t} - {t}):
            if 0 <= other <= 15 and combine(est_a, est_b, words, alone, interp_off, scale_adj, other)[3] == samples:
                raise SystemExit("scale case '%s': t = %d and t = %d give the same samples" % (name, t, other))
        table.append("%-40s dA %10d  dB %10s  t %2d  (from dA with bitlen - 12: %d)"
                     % (name, d_a, "-" if d_b is None else d_b, t, old_t))

        slot_a = rng.randint(0, 1)
        block = [0] * CASE_WORDS_CMB
        block[0] = (alone | (interp_off << 1) | (rng.randint(0, 1) << 2) | (slot_a << 3) | ((1 - slot_a) << 4)
                    | (rng.randint(0, 1) << 5) | (rng.randint(0, 1) << 6) | (to_unsigned(scale_adj, 4) << 8)
                    | (rng.randint(0, 15) << 12) | (steps << 16) | (t << 24) | (j_best << 28))
        block[1] = gain_word(est_a[0])
        block[2] = weight_word(est_a[1], est_a[2])
        block[3] = gain_word(est_b[0])
        block[4] = weight_word(est_b[1], est_b[2])
        for i in range(260):
            block[8 + i] = pack(words[i], 12)
        for n, x in enumerate(samples):
            block[272 + n] = pack(x, 12)
        lines += ["%016x" % x for x in block]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return table


# the reference model's own dumps for one stimulus

def dump_rows(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


def write_model_cases(case, out, rng):
    import mlsd_model

    dump = os.path.join(out, "model_" + os.path.basename(os.path.normpath(case)))
    subprocess.run([sys.executable, os.path.join(MODEL, "mlsd_model.py"), "--case", case, "--debug", dump],
                   check=True, stdout=subprocess.DEVNULL)
    with open(os.path.join(case, "stimulus.txt")) as handle:
        core = mlsd_model.run_stimulus(handle.read().splitlines())

    # estimates, in the order of the dump
    frames = [frame for segment in core.segments for frame in segment.frames if frame.estimate is not None]
    rows = dump_rows(os.path.join(dump, "estimates.txt"))
    assert len(frames) == len(rows)
    estimates = {}
    lines = []
    for frame, row in zip(frames, rows):
        fields = [int(x) for x in row]
        assert fields[1] == frame.number and fields[2] == frame.slot
        h_first = fields[3]
        h = fields[8:12]
        s_w = fields[25]
        w = fields[26:30]
        estimates[id(frame)] = (h, w, s_w)
        assert estimate({m: unpack(frame.words[m], 4, 12) for m in range(C.WORDS_PILOT)}, h_first) == (h, w, s_w)
        block = [0] * CASE_WORDS_EST
        block[0] = h_first | (frame.slot << 1) | (rng.randint(5, 8) << 4)
        for m in range(C.WORDS_PILOT):
            block[1 + m] = frame.words[m] & ((1 << 48) - 1)
        block[49] = gain_word(h)
        block[50] = weight_word(w, s_w)
        lines += ["%016x" % x for x in block]
    with open(os.path.join(out, "est_chan_est_model.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    est_count = len(frames)

    # combined samples of every detected block
    blocks = [block for segment in core.segments for block in segment.blocks if block.result is not None]
    rows = dump_rows(os.path.join(dump, "blocks.txt"))
    samples = {}
    for row in dump_rows(os.path.join(dump, "combined.txt")):
        samples.setdefault(int(row[0]), {})[int(row[1])] = (int(row[2]), int(row[3]))
    assert len(blocks) == len(rows)
    lines = []
    for index, (block, row) in enumerate(zip(blocks, rows)):
        alone, h_first, interp_off, scale_adj, tent_enable, slot_a = [int(x) for x in row[3:9]]
        t = int(row[-1])
        steps = 128 if alone else 130
        words = block.frame.words[C.WORDS_PILOT:C.WORDS_FRAME]
        words += [0, 0, 0, 0] if alone else block.next.words[0:4]
        est_b = ([0] * 4, [0] * 4, 0) if alone else estimates[id(block.next)]
        data = [0] * CASE_WORDS_CMB
        data[0] = (alone | (interp_off << 1) | (h_first << 2) | (slot_a << 3) | ((1 - slot_a) << 4)
                   | (block.frame.buffer << 5) | (tent_enable << 6) | (to_unsigned(scale_adj, 4) << 8)
                   | (block.frame.number << 12) | (steps << 16) | (t << 24))
        data[1] = gain_word(estimates[id(block.frame)][0])
        data[2] = weight_word(*estimates[id(block.frame)][1:])
        data[3] = gain_word(est_b[0])
        data[4] = weight_word(*est_b[1:])
        for i, word in enumerate(words):
            data[8 + i] = word & ((1 << 48) - 1)
        golden = combine(estimates[id(block.frame)], est_b, [unpack(word, 4, 12) for word in words], alone,
                         interp_off, scale_adj)
        assert golden[1] == t
        for n in range(steps):
            x0, x1 = samples[index][2 * n], samples[index][2 * n + 1]
            data[272 + n] = pack([x0[0], x0[1], x1[0], x1[1]], 12)
            assert golden[3][n] == [x0[0], x0[1], x1[0], x1[1]]
        lines += ["%016x" % x for x in data]
    with open(os.path.join(out, "est_combiner_model.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return est_count, len(blocks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--est-cases", type=int, default=40)
    parser.add_argument("--cmb-cases", type=int, default=24)
    parser.add_argument("--model-case", help="also write vectors from the reference model's dumps of this case")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit in each file, to see the benches fail")
    args = parser.parse_args()

    for h_first, expected in ((0, 24216), (1, 24218)):
        assert C.estimate_reciprocal(h_first) == expected

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    est_path = os.path.join(args.out, "est_chan_est.hex")
    cmb_path = os.path.join(args.out, "est_combiner.hex")
    est_count = write_estimator_cases(est_path, args.est_cases, rng) if args.est_cases else 0
    cmb_count = write_combiner_cases(cmb_path, args.cmb_cases, rng) if args.cmb_cases else 0
    if args.cmb_cases:
        scale = write_scale_cases(os.path.join(args.out, "est_combiner_scale.hex"), random.Random(args.seed))
        print("est_combiner_scale cases %d:" % len(scale))
        print("\n".join("  %2d %s" % row for row in enumerate(scale)))

    if args.corrupt:
        for path, line in ((est_path, 3 * CASE_WORDS_EST + 50), (cmb_path, 2 * CASE_WORDS_CMB + 272 + 77)):
            with open(path) as handle:
                lines = handle.read().split()
            lines[line] = "%016x" % (int(lines[line], 16) ^ 0x10)
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")

    if est_count or cmb_count:
        print("est_chan_est cases %d, est_combiner cases %d" % (est_count, cmb_count))
    if args.model_case:
        est_count, cmb_count = write_model_cases(args.model_case, args.out, rng)
        print("%s: est_chan_est_model cases %d, est_combiner_model cases %d" % (args.model_case, est_count, cmb_count))


if __name__ == "__main__":
    main()
