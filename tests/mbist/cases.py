#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import mbist_model  # noqa: E402

# interface values of the fault-free test: compare check, MBIST_STATUS, MBIST_SIGNATURE
CLEAN_RUNS = [
    ("clean", 0x00, 0x02, 0xD11E),
    ("check_all", 0x1F, 0x7E, 0x6ED6),
]

# fault positions in each memory: word, other word, bit
# coupling_up has its aggressor below the victim, coupling_down above it, and decoder sends every access of the
# word to the other word
FAULTS = {
    "u_blk_ram0": [
        ("stuck0", 21, 0, 5),
        ("stuck1", 200, 0, 47),
        ("no_rise", 0, 0, 16),
        ("no_fall", 255, 0, 31),
        ("coupling_up", 100, 101, 8),
        ("coupling_down", 250, 3, 40),
        ("decoder", 129, 1, 0),
    ],
    "u_blk_ram1": [
        ("stuck0", 254, 0, 0),
        ("stuck1", 17, 0, 33),
        ("no_rise", 128, 0, 47),
        ("no_fall", 64, 0, 2),
        ("coupling_up", 8, 200, 20),
        ("coupling_down", 77, 76, 45),
        ("decoder", 6, 4, 0),
    ],
    "u_pilot_ram": [
        ("stuck0", 63, 0, 63),
        ("stuck1", 0, 0, 48),
        ("no_rise", 31, 0, 55),
        ("no_fall", 32, 0, 7),
        ("coupling_up", 1, 62, 50),
        ("coupling_down", 40, 39, 12),
        ("decoder", 33, 1, 0),
    ],
    "u_dec_ram0": [
        ("stuck0", 128, 0, 56),
        ("stuck1", 99, 0, 1),
        ("no_rise", 255, 0, 63),
        ("no_fall", 3, 0, 48),
        ("coupling_up", 10, 11, 60),
        ("coupling_down", 255, 0, 15),
        ("decoder", 254, 255, 0),
    ],
    "u_dec_ram1": [
        ("stuck0", 1, 0, 32),
        ("stuck1", 250, 0, 62),
        ("no_rise", 7, 0, 49),
        ("no_fall", 180, 0, 24),
        ("coupling_up", 0, 255, 52),
        ("coupling_down", 130, 129, 4),
        ("decoder", 0, 128, 0),
    ],
}


def faulty_memory(kind, words, bits, word, other, bit):
    if kind == "stuck0":
        return "stuck0", mbist_model.StuckAt(words, bits, word, bit, 0)
    if kind == "stuck1":
        return "stuck1", mbist_model.StuckAt(words, bits, word, bit, 1)
    if kind == "no_rise":
        return "no_rise", mbist_model.Transition(words, bits, word, bit, True)
    if kind == "no_fall":
        return "no_fall", mbist_model.Transition(words, bits, word, bit, False)
    if kind.startswith("coupling"):
        return "coupling", mbist_model.Coupling(words, bits, word, other, bit)
    if kind == "decoder":
        return "decoder", mbist_model.Alias(words, bits, other, word)
    raise ValueError(kind)


def status_word(fail):
    return 0x02 | (fail << 2)


def folded(results):
    signature = 0
    fail = 0
    for index, result in enumerate(results):
        signature ^= mbist_model.rotate(result.signature, index)
        fail |= result.fail << index
    return signature, fail


def cases():
    """Every case: name, plusargs, MBIST_STATUS and MBIST_SIGNATURE that the model gives."""
    rows = []
    for name, check, status, signature in CLEAN_RUNS:
        model_signature, model_fail, _, _ = mbist_model.run_test(check)
        if (status_word(model_fail), model_signature) != (status, signature):
            raise SystemExit(f"{name}: the model gives 0x{status_word(model_fail):02X} 0x{model_signature:04X},"
                             f" the interface 0x{status:02X} 0x{signature:04X}")
        rows.append((name, [f"+check={check}"], status, signature))

    # the fault-free engines are run once and the faulty one for each case
    clean_signature = CLEAN_RUNS[0][3]
    clean_results = mbist_model.run_test(0)[3]
    if folded(clean_results) != (clean_signature, 0):
        raise SystemExit("the fold of the model's engines differs from its test")
    for index, (memory, words, bits) in enumerate(mbist_model.MEMORIES):
        for kind, word, other, bit in FAULTS[memory]:
            fault, model = faulty_memory(kind, words, bits, word, other, bit)
            results = list(clean_results)
            results[index] = mbist_model.run_engine(words, bits, 0, model)
            signature, fail = folded(results)

            # a fault that the march cannot see would make a case that proves nothing
            if fail != 1 << index or signature == clean_signature:
                raise SystemExit(f"{memory} {kind}: the model gives fail 0x{fail:02X} signature 0x{signature:04X}")
            plusargs = [f"+fault_memory={memory}", f"+fault={fault}", f"+fault_word={word}",
                        f"+fault_other={other}", f"+fault_bit={bit}"]
            rows.append((f"{memory[2:]}.{kind}", plusargs, status_word(fail), signature))
    return rows


def main():
    parser = argparse.ArgumentParser(description="cases of the memory fault testbench")
    parser.add_argument("names", nargs="*", help="cases to list; default: all")
    arguments = parser.parse_args()

    rows = cases()
    known = {name for name, _, _, _ in rows}
    unknown = [name for name in arguments.names if name not in known]
    if unknown:
        raise SystemExit(f"unknown case {' '.join(unknown)}")
    for name, plusargs, status, signature in rows:
        if arguments.names and name not in arguments.names:
            continue
        print(name, f"{status:02X}", f"{signature:04X}", " ".join(plusargs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
