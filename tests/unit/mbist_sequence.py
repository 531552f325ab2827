# memories in MBIST_CONTROL bit order: words, bits
MEMORIES = [(256, 48), (256, 48), (64, 64), (256, 64), (256, 64)]
SEQUENCE_WORDS = 256
# MBIST_SIGNATURE for each compare-check setting, as the interface lists them
INTERFACE_SIGNATURES = {0x00: 0x5475, 0x01: 0xC2DF, 0x02: 0x6900, 0x04: 0xE8BE, 0x08: 0xA1A1, 0x10: 0xAFFC,
                        0x1F: 0x4D3C}
# March C-: direction, value read and value written at each address
MARCH = [(+1, None, 0), (+1, 0, 1), (+1, 1, 0), (-1, 0, 1), (-1, 1, 0), (+1, 0, None)]
# sequencer cycles from its start: the first operation, and the compare of a read after it is driven
FIRST_OPERATION = 2
COMPARE_DELAY = 2
MISMATCH_SHIFT = 11


def operations():
    """Every operation in issue order, with the pilot memory's enable."""
    result = []
    for background in (0, 1):
        for element, (direction, read_value, write_value) in enumerate(MARCH):
            order = range(SEQUENCE_WORDS) if direction > 0 else range(SEQUENCE_WORDS - 1, -1, -1)
            for address in order:
                pilot = address >= 192 if direction < 0 else address < 64
                for write, value in ((0, read_value), (1, write_value)):
                    if value is None:
                        continue
                    even = value ^ (background & address & 1)
                    odd = value ^ (background & ~address & 1)
                    result.append({"background": background, "element": element, "address": address,
                                   "write": write, "even": even, "odd": odd, "pilot": int(pilot)})
    return result


def word(even, odd, bits):
    value = 0
    for bit in range(bits):
        value |= (odd if bit & 1 else even) << bit
    return value


def run(checks, flips=()):
    """One test on good memories, but for the bits that flips (operation, memory, address, bit) invert before the
    operation is driven: the signature, the fail bits and the number of reads and mismatches of each memory."""
    contents = [[0] * words for words, _ in MEMORIES]
    pending = {}
    for flip in flips:
        pending.setdefault(flip[0], []).append(flip[1:])
    drive = {}
    mismatch = {}
    reads = [0] * len(MEMORIES)
    mismatches = [0] * len(MEMORIES)
    for index, op in enumerate(operations()):
        for memory, address, bit in pending.get(index, ()):
            contents[memory][address] ^= 1 << bit
        cycle = FIRST_OPERATION + index
        drive[cycle] = op["address"] | (op["write"] << 8) | (op["background"] << 9) | (op["element"] << 10) \
            | (op["even"] << 13) | (op["odd"] << 14)
        for memory, (words, bits) in enumerate(MEMORIES):
            if words < SEQUENCE_WORDS and not op["pilot"]:
                continue
            address = op["address"] % words
            data = word(op["even"], op["odd"], bits)
            if op["write"]:
                contents[memory][address] = data
                continue
            reads[memory] += 1
            expected = data ^ ((1 << bits) - 1 if (checks >> memory) & 1 else 0)
            if contents[memory][address] != expected:
                compare = cycle + COMPARE_DELAY
                mismatch[compare] = mismatch.get(compare, 0) | (1 << memory)
                mismatches[memory] += 1
    signature = 0xFFFF
    for cycle in range(FIRST_OPERATION, max(drive) + COMPARE_DELAY + 1):
        value = drive.get(cycle, 0) ^ (mismatch.get(cycle, 0) << MISMATCH_SHIFT)
        signature = ((signature << 1) & 0xFFFF) ^ (0x1021 if signature & 0x8000 else 0) ^ value
    fail = sum(int(count > 0) << memory for memory, count in enumerate(mismatches))
    return signature, fail, reads, mismatches


def choose_flips(rng, memory):
    """Inverts each bit of the memory's word once before a read of 0 and once before a read of 1 on the solid
    background, so that each read sees one bit differ, and the write after it (or the next background) restores it."""
    words, bits = MEMORIES[memory]
    ops = operations()
    reads = {0: [], 1: []}
    for index, op in enumerate(ops):
        if op["background"] == 0 and not op["write"] and (words == SEQUENCE_WORDS or op["pilot"]):
            reads[op["even"]].append(index)
    chosen = []
    for value in (0, 1):
        for bit, index in enumerate(rng.sample(reads[value], bits)):
            chosen.append((index, memory, ops[index]["address"] % words, bit))
    return sorted(chosen)


def check_interface_table():
    """The sequence must give the interface's signatures, or it is not the one the self-test runs."""
    for checks, expected in INTERFACE_SIGNATURES.items():
        signature, fail, _, _ = run(checks)
        if signature != expected or fail != checks:
            raise ValueError(f"check 0x{checks:02x}: signature 0x{signature:04x} and fail 0x{fail:02x}, the "
                             f"interface lists 0x{expected:04x} and 0x{checks:02x}")


def write_sequence(path):
    check_interface_table()
    with open(path, "w") as out:
        for op in operations():
            out.write(f"{op['write']} {op['address']} {op['even']} {op['odd']} {op['pilot']}\n")

