#!/usr/bin/env python3
"""Combiner unit cases in which a single missed load of the step weight changes an output sample, whatever the
step."""

import argparse
import os
import random
import sys
from types import SimpleNamespace

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import constants as C  # noqa: E402
import est_golden as golden  # noqa: E402
import mlsd_model as model  # noqa: E402

CASES = 6
STEPS = 130
LEAST_WEIGHT_STEP = 400
SAMPLE_TRIES = 200


def weights(a_end, d_end):
    # gorizia-mlsd specification, Combiner, Interpolation
    table = []
    for n in range(STEPS):
        fraction = ((n + 12) * 431) >> 6
        table.append([a + ((d * fraction) >> 10) for a, d in zip(a_end, d_end)])
    return table


def combine_sample(weight, word, t):
    r = golden.unpack(word, 4, 12)
    y_re = sum(weight[2 * a] * r[2 * a] + weight[2 * a + 1] * r[2 * a + 1] for a in range(2))
    y_im = sum(weight[2 * a] * r[2 * a + 1] - weight[2 * a + 1] * r[2 * a] for a in range(2))
    return golden.round_n(y_re, t, 12), golden.round_n(y_im, t, 12)


def endpoints(est_a, est_b):
    """A and D of an interpolated block (gorizia-mlsd specification, Combiner)."""
    h_a, w_a, s_a = est_a
    h_b, w_b, s_b = est_b
    g_re = sum(h_a[2 * a] * h_b[2 * a] + h_a[2 * a + 1] * h_b[2 * a + 1] for a in range(2)) >> 12
    g_im = sum(h_a[2 * a] * h_b[2 * a + 1] - h_a[2 * a + 1] * h_b[2 * a] for a in range(2)) >> 12
    rotation = C.rotation()
    metrics = [g_re * cos + g_im * sin for cos, sin in rotation]
    cos, sin = rotation[metrics.index(max(metrics))]
    w_rot = []
    for a in range(2):
        re, im = w_b[2 * a], w_b[2 * a + 1]
        w_rot += [(re * cos + im * sin) >> 6, (im * cos - re * sin) >> 6]
    s = max(s_a, s_b)
    a_end = [x >> min(s - s_a, 15) for x in w_a]
    b_end = [x >> min(s - s_b, 15) for x in w_rot]
    return a_end, [b - a for a, b in zip(a_end, b_end)]


def draw_estimates(rng):
    """Two estimates whose interpolated weight moves by at least one LSB in every step."""
    while True:
        s_a = rng.randint(0, 20)
        s_b = s_a + rng.randint(0, 1)
        w_a = [rng.randint(-1024, 1023) for _ in range(4)]
        h_a = [golden.sat(int(x * rng.uniform(6.0, 12.0)) + rng.randint(-500, 500), 16) for x in w_a]
        est_a = (h_a, w_a, s_a)
        turn = rng.randint(0, 15)
        cos, sin = C.rotation()[turn]
        h_b = []
        for a in range(2):
            re, im = h_a[2 * a], h_a[2 * a + 1]
            h_b += [golden.sat((re * cos - im * sin) // 64, 16), golden.sat((re * sin + im * cos) // 64, 16)]
        est_b = (h_b, [rng.randint(-1024, 1023) for _ in range(4)], s_b)
        a_end, d_end = endpoints(est_a, est_b)
        if max(abs(d) for d in d_end) < LEAST_WEIGHT_STEP:
            continue
        table = weights(a_end, d_end)
        if all(table[n] != table[n - 1] for n in range(1, STEPS)):
            return est_a, est_b, a_end, table


def model_samples(est_a, est_b, words, tail, scale_adj):
    """The reference model's combined samples of one interpolated block."""
    def estimate(est):
        h, w, s_w = est
        return SimpleNamespace(h=[(h[0], h[1]), (h[2], h[3])], w=[(w[0], w[1]), (w[2], w[3])], sw=s_w)

    settings = {"interp_off": 0, "scale_adj": scale_adj}
    frame = SimpleNamespace(estimate=estimate(est_a), settings=settings, words=[0] * C.WORDS_PILOT + words)
    following = SimpleNamespace(estimate=estimate(est_b), words=tail)
    result = model.BlockResult()
    model.combine(SimpleNamespace(frame=frame, next=following), result)
    return result.t, result.x


def write_cases(path, rng):
    lines = []
    stale = [0, 0, 0, 0]
    changes = []
    for case in range(CASES):
        est_a, est_b, _, table = draw_estimates(rng)
        _, d_a, d_b = golden.block_scale(est_a, est_b, 0, 0, 0)
        length = golden.bitlen(max(d_a, d_b, 0))

        # t of 10 to 12 keeps full-scale words mostly clear of saturation
        scale_adj = max(-8, min(7, rng.randint(10, 12) - (length - 11)))
        t = golden.block_scale(est_a, est_b, 0, 0, scale_adj)[0]
        amplitude = rng.choice([2048, 1500, 1000])

        words = []
        for n in range(STEPS):
            before = stale if n == 0 else table[n - 1]
            for _ in range(SAMPLE_TRIES):
                pair = [golden.pack([rng.randint(-amplitude, amplitude - 1) for _ in range(4)], 12)
                        for _ in range(2)]
                right = [combine_sample(table[n], word, t) for word in pair]
                wrong = [combine_sample(before, word, t) for word in pair]
                change = max(abs(x - y) for r, w in zip(right, wrong) for x, y in zip(r, w))
                if change >= 2:
                    break
            else:
                raise SystemExit("case %d step %d: no samples that show the weight before it" % (case, n))
            changes.append(change)
            words += pair
        stale = table[STEPS - 1]

        h_first = rng.randint(0, 1)
        slot_a = rng.randint(0, 1)
        buffer = rng.randint(0, 1)
        tent_enable = rng.randint(0, 1)
        frame = rng.randint(0, 15)

        # expected samples from the reference model, checked against the specification's formulas
        model_t, samples = model_samples(est_a, est_b, words[:256], words[256:], scale_adj)
        steps, golden_t, j_best, expected = golden.combine(est_a, est_b, [golden.unpack(w, 4, 12) for w in words],
                                                           0, 0, scale_adj)
        assert steps == STEPS and golden_t == model_t == t
        for n in range(STEPS):
            x0, x1 = samples[2 * n], samples[2 * n + 1]
            assert expected[n] == [x0[0], x0[1], x1[0], x1[1]]
            own = combine_sample(table[n], words[2 * n], t) + combine_sample(table[n], words[2 * n + 1], t)
            assert expected[n] == list(own)

        block = [0] * golden.CASE_WORDS_CMB
        block[0] = ((h_first << 2) | (slot_a << 3) | ((1 - slot_a) << 4) | (buffer << 5) | (tent_enable << 6)
                    | (golden.to_unsigned(scale_adj, 4) << 8) | (frame << 12) | (STEPS << 16) | (t << 24)
                    | (j_best << 28))
        block[1] = golden.gain_word(est_a[0])
        block[2] = golden.weight_word(est_a[1], est_a[2])
        block[3] = golden.gain_word(est_b[0])
        block[4] = golden.weight_word(est_b[1], est_b[2])
        for i, word in enumerate(words):
            block[8 + i] = word
        for n, x in enumerate(expected):
            block[272 + n] = golden.pack(x, 12)
        lines += ["%016x" % x for x in block]

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return sorted(changes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for est_step_weight.hex")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    changes = write_cases(os.path.join(args.out, "est_step_weight.hex"), random.Random(args.seed))
    print("est_step_weight cases %d, %d steps each; the weight before a step changes a sample of the step by %d "
          "LSB or more, median %d" % (CASES, STEPS, changes[0], changes[len(changes) // 2]))


if __name__ == "__main__":
    main()
