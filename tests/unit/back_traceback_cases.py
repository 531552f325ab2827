#!/usr/bin/env python3
"""Write random decision blocks for the traceback testbench and the symbols
that the traceback schedule of the specification decodes from them."""

import argparse
import random
from pathlib import Path

import mbist_sequence

START_STATE = {0: 42, 1: 34}
PILOT_0 = 1
PILOT_1 = 3
PASS_STEPS = (63, 79, 95, 111)
# self-tests before the blocks and after them: the decision memories' compare-check bits, and whether each bit of
# the second memory is inverted once before a read of 0 and once before a read of 1
SELF_TESTS = [(0b01, True), (0b00, False)]
# the decision memories' numbers in the self-test
FIRST_MEMORY = 3


def k_before(step, h_first):
    # k of the symbol before data step `step`
    parity = (step + h_first) % 2
    return 5 - parity


def decision(vector, state):
    return (vector >> (2 * state)) & 3


def trace(vectors, h_first, state, step, low):
    """Trace back from the state after `step` and return the symbols of steps
    `low` to `step`."""
    symbols = {step: state & 3}
    while step > low:
        d = decision(vectors[step], state)
        phase = ((state >> 2) - k_before(step, h_first) * d) % 16
        state = 4 * phase + d
        step -= 1
        symbols[step] = state & 3
    return symbols


def decode(vectors, best, h_first, last):
    symbols = [None] * 128
    for end in PASS_STEPS:
        found = trace(vectors, h_first, best[end], end, end - 63)
        for n in range(end - 63, end - 47):
            symbols[n] = found[n]
    found = trace(vectors, h_first, best[last], last, 64)
    for n in range(64, 128):
        symbols[n] = found[n]
    return symbols


def planted_block(rng, h_first, alone):
    """Decisions that contain one path through the trellis, with the best
    state of every step on it; the rest of each vector is random."""
    last = 127 if alone else 129
    data = [rng.randrange(4) for _ in range(128)] + [PILOT_0, PILOT_1]
    vectors = []
    best = []
    state = START_STATE[h_first]
    for step in range(last + 1):
        previous = state & 3
        phase = ((state >> 2) + k_before(step, h_first) * previous) % 16
        state = 4 * phase + data[step]
        vector = rng.getrandbits(128)
        if step == 129:
            vector = int("01" * 64, 2)
        vector &= ~(3 << (2 * state))
        vector |= previous << (2 * state)
        vectors.append(vector)
        best.append(state)
    return vectors, best, data[:128]


def random_block(rng, alone):
    last = 127 if alone else 129
    vectors = [rng.getrandbits(128) for _ in range(last + 1)]
    best = [rng.randrange(64) for _ in range(last + 1)]
    if not alone:
        vectors[129] = int("01" * 64, 2)
        best[129] = 4 * rng.randrange(16) + PILOT_1
    return vectors, best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=24)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    stimulus = []
    expected = []
    for block in range(args.blocks):
        h_first = rng.randrange(2)
        alone = int(block % 4 == 3 or rng.random() < 0.2)
        last = 127 if alone else 129
        if block % 2 == 0:
            vectors, best, data = planted_block(rng, h_first, alone)
            symbols = decode(vectors, best, h_first, last)
            if symbols != data:
                raise SystemExit(f"block {block}: traceback of the planted path differs")
        else:
            vectors, best = random_block(rng, alone)
            symbols = decode(vectors, best, h_first, last)

        # every third block runs at the shortest step of 6 cycles
        fastest = block % 3 == 0
        for step in range(last + 1):
            if step == 0:
                wait = rng.randrange(1, 40)
            elif fastest:
                wait = 6
            else:
                wait = rng.choice((6, 6, 7, 8, 10, 10, 12))
            stimulus.append(
                f"{wait} {step} {int(step == 0)} {int(step == last)} {alone} {h_first} "
                f"{best[step]} {vectors[step]:032x}"
            )
        expected.extend(str(s) for s in symbols)

    (args.out / "traceback_stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (args.out / "traceback_expected.txt").write_text("\n".join(expected) + "\n")

    # check bits, fail bits, and for each memory the reads and the mismatches
    tests = []
    flips = []
    for index, (check, flipped) in enumerate(SELF_TESTS):
        chosen = mbist_sequence.choose_flips(rng, FIRST_MEMORY + 1) if flipped else []
        _, fail, reads, mismatches = mbist_sequence.run(check << FIRST_MEMORY, chosen)
        counts = reads[FIRST_MEMORY:] + mismatches[FIRST_MEMORY:]
        tests.append(f"{check} {fail >> FIRST_MEMORY} " + " ".join(str(count) for count in counts))
        for operation, memory, address, bit in chosen:
            flips.append(f"{index} {operation} {memory - FIRST_MEMORY} {address} {bit}")
    (args.out / "self_tests.txt").write_text("\n".join(tests) + "\n")
    (args.out / "flips.txt").write_text("\n".join(flips) + "\n")
    mbist_sequence.write_sequence(args.out / "sequence.txt")


if __name__ == "__main__":
    main()
