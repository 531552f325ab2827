#!/usr/bin/env python3
"""Blocks decoded with errors on a long static channel, by the reference model alone."""
import argparse
import importlib
import importlib.util
import multiprocessing
import os
import pathlib
import sys

os.environ["OPENBLAS_NUM_THREADS"] = "1"
os.environ["OMP_NUM_THREADS"] = "1"

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent


def load(model_dir):
    # the cases' generator runs whichever reference model is given, so that an older one can be measured too
    sys.path.insert(0, str(HERE))
    cases = importlib.import_module("gen_cases")
    spec = importlib.util.spec_from_file_location("measured_model", pathlib.Path(model_dir) / "mlsd_model.py")
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    cases.model = model
    return cases


def run(arguments):
    model_dir, seed, frames, sigma, magnitudes, save = arguments
    cases = load(model_dir)
    specs = [cases.frame_spec() for _ in range(frames)] + [cases.trailing_pilot()]

    def setup(rng):
        return cases.Channel(rng, sigma, magnitudes=magnitudes)

    texts = cases.build("static_channel", seed, specs, setup, gap=5)
    if save:
        folder = pathlib.Path(save) / f"seed_{seed}"
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in texts.items():
            (folder / name).write_text(text)
    blocks = [line.split() for line in texts["expected_axis.txt"].splitlines() if not line.startswith("#")]
    # the trailing frame's symbols are listed too, though only its pilot block is sent
    sent = [line.split() for line in texts["truth.txt"].splitlines()][:frames]
    if len(blocks) != frames or len(sent) != frames:
        return seed, f"{len(blocks)} blocks and {len(sent)} truth lines for {frames} frames"
    wrong = []
    for index, (block, truth) in enumerate(zip(blocks, sent)):
        data = bytes.fromhex("".join(block[1:]))
        symbols = [byte >> (2 * k) & 3 for byte in data for k in range(4)]
        errors = sum(have != int(want) for have, want in zip(symbols, truth[2]))
        if errors:
            wrong.append((index, errors))
    return seed, wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=str(HERE), help="folder of the mlsd_model.py to run")
    parser.add_argument("--seeds", type=int, nargs=2, default=(201, 212), help="first and last seed")
    parser.add_argument("--frames", type=int, default=400, help="frames a seed, one block each")
    parser.add_argument("--sigma", type=float, default=4.0, help="noise per part and antenna, LSB")
    parser.add_argument("--magnitudes", type=float, nargs=2, default=(600.0, 450.0), help="gains, LSB")
    parser.add_argument("--save", help="folder for each seed's case files")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    arguments = parser.parse_args()

    work = [(arguments.model, seed, arguments.frames, arguments.sigma, arguments.magnitudes, arguments.save)
            for seed in range(arguments.seeds[0], arguments.seeds[1] + 1)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(run, work)
    total = 0
    failed = [f"seed {seed}: {wrong}" for seed, wrong in results if isinstance(wrong, str)]
    if failed:
        raise SystemExit("\n".join(failed))
    for seed, wrong in results:
        total += len(wrong)
        listed = ", ".join(f"block {index}: {errors}" for index, errors in wrong) or "none"
        print(f"seed {seed}: {arguments.frames} blocks, with errors: {listed}")
    print(f"{len(results) * arguments.frames} blocks, {total} with errors")


if __name__ == "__main__":
    main()
