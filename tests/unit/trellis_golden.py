#!/usr/bin/env python3
"""Expected per-step values of the correlator and the trellis for the trellis unit testbench."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import constants  # noqa: E402

STATES = 64
TAIL_STEP = 129
DATA_STEPS = 128
METRIC_MOD = 4096
START_OTHER = 3584

REFERENCE = [constants.branch_reference(parity) for parity in range(2)]
ROTATION = constants.rotation()


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed12(value):
    value %= METRIC_MOD
    return value - METRIC_MOD if value >= 2048 else value


def correlations(x0, x1, parity):
    table = REFERENCE[parity]
    result = [[None] * 4 for _ in range(4)]
    for a in range(4):
        for b in range(4):
            re = 0
            im = 0
            for sample, (x_re, x_im) in enumerate((x0, x1)):
                r_re, r_im = table[sample][a][b]
                re += x_re * r_re + x_im * r_im
                im += x_im * r_re - x_re * r_im
            result[a][b] = (re >> 9, im >> 9)
    return result


def branch_metric(corr, phase):
    cos, sin = ROTATION[phase]
    return saturate((corr[0] * cos + corr[1] * sin) >> 6, 9)


def survivor(sums):
    def beats(i, j):
        if i < j:
            return signed12(sums[i] - sums[j]) >= 0
        return not beats(j, i)

    for u in range(4):
        if all(beats(u, j) for j in range(4) if j != u):
            return u, True
    return 3, False


def acs_step(metrics, corr, parity, step):
    k_previous = 5 - parity
    new_metrics = [0] * STATES
    decisions = [0] * STATES
    inconsistent = 0
    for q in range(16):
        phases = [(q - k_previous * u) % 16 for u in range(4)]
        for b in range(4):
            sums = [(metrics[4 * phases[u] + u] + branch_metric(corr[u][b], phases[u])) % METRIC_MOD
                    for u in range(4)]
            if step == TAIL_STEP:
                chosen = constants.PILOT[0]
            else:
                chosen, consistent = survivor(sums)
                inconsistent += not consistent
            new_metrics[4 * q + b] = sums[chosen]
            decisions[4 * q + b] = chosen
    return new_metrics, decisions, inconsistent


def best_state(metrics, step):
    candidates = [s for s in range(STATES) if step != TAIL_STEP or s % 4 == constants.PILOT[1]]
    best = candidates[0]
    for s in candidates[1:]:
        if signed12(metrics[s] - metrics[best]) > 0:
            best = s
    for s in candidates:
        assert s == best or signed12(metrics[best] - metrics[s]) >= 0, "metric spread beyond modulo range"
    return best


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def cpm_samples(rng, h_first, amplitude, noise, rotation):
    """Samples of a frame's data block and the next frame's first four words, from the signal model."""
    data = [rng.randrange(4) for _ in range(DATA_STEPS)]
    symbols = constants.PILOT + data + constants.PILOT[:2]
    ks = [constants.index_k(i, h_first) for i in range(len(symbols))]
    phases = [sum(ks[i] * symbols[i] for i in range(constants.SYMBOLS_PILOT + n)) % 16 for n in range(DATA_STEPS)]

    def word(m):
        t = m / 2
        sixteenths = sum(2 * ks[i] * symbols[i] * constants.phase_pulse(t - i)
                         for i in range(min(len(symbols), int(t) + 1)))
        angle = 2 * math.pi * sixteenths / 16 + rotation
        re = amplitude * math.cos(angle) + rng.gauss(0, noise)
        im = amplitude * math.sin(angle) + rng.gauss(0, noise)
        return (saturate(round_away(re), 12), saturate(round_away(im), 12))

    words = [word(m) for m in range(48, 308)]
    return [(words[2 * n], words[2 * n + 1]) for n in range(DATA_STEPS + 2)], phases


def random_samples(rng, kind):
    def one():
        if kind == "full":
            return (rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
        if kind == "edge":
            return (rng.choice((-2048, 2047, 0)), rng.choice((-2048, 2047, 0)))
        if kind == "zero":
            return (0, 0)
        return (rng.randrange(-400, 401), rng.randrange(-400, 401))

    return one(), one()


def blocks(rng):
    """Blocks of the test: settings and samples."""
    cpm, cpm_phases = cpm_samples(rng, 0, 400, 0.0, 0.0)
    yield dict(h_first=0, alone=False, tent_enable=True, frame=3, samples=cpm, phases=cpm_phases)

    mixed = []
    for n in range(DATA_STEPS + 2):
        kind = rng.choice(("full", "full", "moderate", "edge", "zero"))
        mixed.append(random_samples(rng, kind))
    yield dict(h_first=1, alone=False, tent_enable=False, frame=4, samples=mixed, phases=None)

    ties = []
    for n in range(DATA_STEPS):
        kind = "zero" if n % 8 < 3 else rng.choice(("moderate", "edge", "full"))
        ties.append(random_samples(rng, kind))
    yield dict(h_first=1, alone=True, tent_enable=True, frame=5, samples=ties, phases=None)

    noisy, noisy_phases = cpm_samples(rng, 1, 300, 60.0, 0.1)
    yield dict(h_first=1, alone=False, tent_enable=True, frame=6, samples=noisy, phases=noisy_phases)

    wrap, _ = cpm_samples(rng, 0, 2047, 0.0, 0.0)
    yield dict(h_first=0, alone=True, tent_enable=True, frame=15, samples=wrap[:DATA_STEPS], phases=None)


def model_blocks(folder):
    """Blocks of a model debug dump, with the model's per-step values."""
    def rows(name):
        with open(os.path.join(folder, name)) as handle:
            return [line.split() for line in handle if not line.startswith("#")]

    samples = {}
    for block, m, re, im in rows("combined.txt"):
        samples.setdefault(int(block), []).append((int(re), int(im)))
    steps = {}
    for block, step, _parity, *values in rows("correlations.txt"):
        numbers = [int(value) for value in values]
        corr = [[(numbers[8 * a + 2 * b], numbers[8 * a + 2 * b + 1]) for b in range(4)] for a in range(4)]
        steps.setdefault(int(block), []).append({"corr": corr})
    for block, step, vector in rows("decisions.txt"):
        steps[int(block)][int(step)]["vector"] = int(vector, 16)
    for block, step, state, *_ in rows("best.txt"):
        steps[int(block)][int(step)]["best"] = int(state)
    for fields in rows("blocks.txt"):
        index, frame, alone, h_first, tent_enable = (int(fields[i]) for i in (0, 2, 3, 4, 7))
        words = samples[index]
        yield dict(h_first=h_first, alone=bool(alone), tent_enable=bool(tent_enable), frame=frame % 16,
                   samples=[(words[2 * n], words[2 * n + 1]) for n in range(len(words) // 2)],
                   phases=None, model=steps[index])


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--model-debug", help="debug folder of model/mlsd_model.py: take its blocks and expect "
                        "its values, which must also equal those computed here")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    transfers = []
    expect_corr = []
    expect_decision = []
    inconsistent = 0
    agreement = []
    model_checked = 0

    for block in (model_blocks(args.model_debug) if args.model_debug else blocks(rng)):
        steps = DATA_STEPS if block["alone"] else DATA_STEPS + 2
        start = constants.start_state(block["h_first"])
        metrics = [0 if s == start else START_OTHER for s in range(STATES)]
        hits = 0
        for n in range(steps):
            parity = (n + block["h_first"]) % 2
            x0, x1 = block["samples"][n]
            corr = correlations(x0, x1, parity)
            metrics, decisions, count = acs_step(metrics, corr, parity, n)
            inconsistent += count
            best = best_state(metrics, n)
            if block["phases"] is not None and n < DATA_STEPS:
                hits += best // 4 == block["phases"][n]
            vector = 0
            for state in range(STATES):
                vector |= decisions[state] << (2 * state)
            if "model" in block:
                if len(block["model"]) != steps:
                    sys.exit(f"frame {block['frame']}: the model ran {len(block['model'])} steps, not {steps}")
                reference = block["model"][n]
                if (reference["corr"], reference["vector"], reference["best"]) != (corr, vector, best):
                    sys.exit(f"frame {block['frame']} step {n}: the formulas here differ from the model")
                corr, vector, best = reference["corr"], reference["vector"], reference["best"]
                model_checked += 1

            word = 0
            fields = [(to_field(x0[0], 12), 12), (to_field(x0[1], 12), 12), (to_field(x1[0], 12), 12),
                      (to_field(x1[1], 12), 12), (n, 8), (int(n == 0), 1), (int(n == steps - 1), 1),
                      (parity, 1), (block["h_first"], 1), (int(block["alone"]), 1),
                      (int(block["tent_enable"]), 1), (block["frame"], 4)]
            shift = 0
            for value, bits in fields:
                word |= value << shift
                shift += bits
            transfers.append(word)

            packed_re = 0
            packed_im = 0
            for a in range(4):
                for b in range(4):
                    packed_re |= to_field(corr[a][b][0], 12) << (12 * (4 * a + b))
                    packed_im |= to_field(corr[a][b][1], 12) << (12 * (4 * a + b))
            expect_corr.append((packed_im << 192) | packed_re)

            expect_decision.append((best << 128) | vector)
        if block["phases"] is not None:
            agreement.append((block["frame"], hits))

    with open(os.path.join(args.out, "transfers.hex"), "w") as handle:
        handle.writelines(f"{word:018x}\n" for word in transfers)
    with open(os.path.join(args.out, "corr.hex"), "w") as handle:
        handle.writelines(f"{word:096x}\n" for word in expect_corr)
    with open(os.path.join(args.out, "decisions.hex"), "w") as handle:
        handle.writelines(f"{word:034x}\n" for word in expect_decision)

    print(f"steps {len(transfers)}")
    print(f"inconsistent comparisons {inconsistent}")
    if args.model_debug:
        print(f"steps equal to the model's {model_checked}")
    for frame, hits in agreement:
        print(f"frame {frame}: tentative phases equal to the sent ones {hits} of {DATA_STEPS}")


if __name__ == "__main__":
    main()
