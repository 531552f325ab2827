#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import mbist_model  # noqa: E402

# interface values of the fault-free test: compare check, MBIST_STATUS, MBIST_SIGNATURE
CLEAN_RUNS = [
    ("clean", 0x00, 0x02, 0x5475),
    ("check_all", 0x1F, 0x7E, 0x4D3C),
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


# stuck-at cells: bit, word stuck at 0, word stuck at 1
# A station reduces the even and the odd bits of a read to an AND and an OR each, so the bits lie low and high in
# each half, and the top odd bit is in every memory.
STUCK_BITS = {
    "u_blk_ram0": [(0, 3, 250), (1, 128, 12), (46, 77, 0), (47, 255, 64)],
    "u_blk_ram1": [(2, 0, 191), (3, 66, 129), (44, 100, 7), (47, 31, 200)],
    "u_pilot_ram": [(0, 62, 5), (1, 0, 33), (62, 17, 63), (63, 48, 2)],
    "u_dec_ram0": [(2, 255, 90), (3, 1, 160), (60, 140, 30), (63, 222, 0)],
    "u_dec_ram1": [(4, 64, 253), (5, 190, 3), (62, 11, 127), (63, 0, 255)],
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


def fault_list(memory):
    """Faults of one memory: case kind, fault kind, word, other word, bit."""
    faults = [(kind, kind, word, other, bit) for kind, word, other, bit in FAULTS[memory]]
    for bit, word0, word1 in STUCK_BITS[memory]:
        faults.append((f"stuck0_bit{bit}", "stuck0", word0, 0, bit))
        faults.append((f"stuck1_bit{bit}", "stuck1", word1, 0, bit))
    return faults


def cases():
    """Every case: name, plusargs, MBIST_STATUS and MBIST_SIGNATURE that the model gives."""
    rows = []
    for name, check, status, signature in CLEAN_RUNS:
        model_signature, model_fail, _, _ = mbist_model.run_test(check)
        if (status_word(model_fail), model_signature) != (status, signature):
            raise SystemExit(f"{name}: the model gives 0x{status_word(model_fail):02X} 0x{model_signature:04X},"
                             f" the interface 0x{status:02X} 0x{signature:04X}")
        rows.append((name, [f"+check={check}"], status, signature))

    clean_signature = CLEAN_RUNS[0][3]
    for index, (memory, words, bits) in enumerate(mbist_model.MEMORIES):
        for case, kind, word, other, bit in fault_list(memory):
            fault, model = faulty_memory(kind, words, bits, word, other, bit)
            signature, fail, _, _ = mbist_model.run_test(0, {index: model})

            # a fault that the march cannot see would make a case that proves nothing
            if fail != 1 << index or signature == clean_signature:
                raise SystemExit(f"{memory} {case}: the model gives fail 0x{fail:02X} signature 0x{signature:04X}")
            plusargs = [f"+fault_memory={memory}", f"+fault={fault}", f"+fault_word={word}",
                        f"+fault_other={other}", f"+fault_bit={bit}"]
            rows.append((f"{memory[2:]}.{case}", plusargs, status_word(fail), signature))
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
