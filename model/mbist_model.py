#!/usr/bin/env python3
import argparse
import sys

# memories in register bit order: name, words, bits
MEMORIES = [
    ("u_blk_ram0", 256, 48),
    ("u_blk_ram1", 256, 48),
    ("u_pilot_ram", 64, 64),
    ("u_dec_ram0", 256, 64),
    ("u_dec_ram1", 256, 64),
]

POLYNOMIAL = 0x1021
SEED = 0xFFFF
SEQUENCE_WORDS = 256
MISMATCH_SHIFT = 11

# march C-: direction and the values read and written at each address
ELEMENTS = [
    (+1, None, 0),
    (+1, 0, 1),
    (+1, 1, 0),
    (-1, 0, 1),
    (-1, 1, 0),
    (+1, 0, None),
]
BACKGROUNDS = (0, 1)

# sequencer cycles counted from the cycle in which its start is high
FIRST_OPERATION = 2
TAIL_CYCLES = 3

# mbist_ctl cycles
TAKE_TO_START = 3
DONE_TO_STATUS = 1
STATUS_TO_OPEN = 1

CLOCK_MHZ = 160.0


class Memory:
    def __init__(self, words, bits):
        self.words = words
        self.bits = bits
        self.cells = [0] * words

    def read(self, address):
        return self.cells[address]

    def write(self, address, data):
        self.cells[address] = data


class StuckAt(Memory):
    def __init__(self, words, bits, address, bit, value):
        super().__init__(words, bits)
        self.address = address
        self.bit = bit
        self.value = value

    def read(self, address):
        data = super().read(address)
        if address == self.address:
            data = (data & ~(1 << self.bit)) | (self.value << self.bit)
        return data


class Transition(Memory):
    """A cell that cannot make one transition: rising=True keeps it from going 0 to 1."""

    def __init__(self, words, bits, address, bit, rising):
        super().__init__(words, bits)
        self.address = address
        self.bit = bit
        self.rising = rising

    def write(self, address, data):
        if address == self.address:
            old = (self.cells[address] >> self.bit) & 1
            new = (data >> self.bit) & 1
            if self.rising and old == 0 and new == 1:
                data &= ~(1 << self.bit)
            if not self.rising and old == 1 and new == 0:
                data |= 1 << self.bit
        super().write(address, data)


class Coupling(Memory):
    """A write that changes the aggressor bit inverts the victim bit."""

    def __init__(self, words, bits, aggressor, victim, bit):
        super().__init__(words, bits)
        self.aggressor = aggressor
        self.victim = victim
        self.bit = bit

    def write(self, address, data):
        changed = ((self.cells[address] ^ data) >> self.bit) & 1
        super().write(address, data)
        if address == self.aggressor and changed:
            self.cells[self.victim] ^= 1 << self.bit


class Alias(Memory):
    """Two addresses decoded as one: every access to the second reaches the first."""

    def __init__(self, words, bits, first, second):
        super().__init__(words, bits)
        self.first = first
        self.second = second

    def read(self, address):
        return super().read(self.first if address == self.second else address)

    def write(self, address, data):
        super().write(self.first if address == self.second else address, data)


def operations(words):
    """Operations in issue order: (background, element, address, write, value)."""
    for background in BACKGROUNDS:
        for element, (direction, read_value, write_value) in enumerate(ELEMENTS):
            order = range(words) if direction > 0 else range(words - 1, -1, -1)
            for address in order:
                if read_value is not None:
                    yield background, element, address, 0, read_value
                if write_value is not None:
                    yield background, element, address, 1, write_value


def data_bits(value, background, address):
    """The two data flops: even bits and odd bits of the word."""
    even = value ^ (background & address & 1)
    odd = value ^ (background & ~address & 1)
    return even, odd


def expand(even, odd, bits):
    word = 0
    for bit in range(bits):
        word |= (odd if bit & 1 else even) << bit
    return word


def descriptor(background, element, address, write, even, odd):
    return address | (write << 8) | (background << 9) | (element << 10) | (even << 13) | (odd << 14)


def misr(state, word):
    feedback = POLYNOMIAL if state & 0x8000 else 0
    return ((state << 1) & 0xFFFF) ^ feedback ^ word


def sequencer_cycles(words):
    """Cycles from the sequencer's start cycle to the first cycle in which its done is high."""
    return FIRST_OPERATION + 10 * len(BACKGROUNDS) * words + TAIL_CYCLES - 1


def enabled(words, element, address):
    """The pilot memory runs inside the 256-word sequence: addresses 0 to 63 up, 255 to 192 down."""
    if words == SEQUENCE_WORDS:
        return True
    down = ELEMENTS[element][0] < 0
    return address >= SEQUENCE_WORDS - words if down else address < words


class MemoryResult:
    def __init__(self, fail, mismatches, compares):
        self.fail = fail
        self.mismatches = mismatches
        self.compares = compares


def run_test(checks=0, memories=None):
    """The whole test, cycle by cycle: MBIST_SIGNATURE, the fail bits, the cycle count from the sequencer's start and
    each memory's result."""
    models = []
    for index, (_, words, bits) in enumerate(MEMORIES):
        memory = memories.get(index) if memories else None
        models.append(memory if memory is not None else Memory(words, bits))

    drive = {}
    compared = set()
    mismatch = {}
    results = [MemoryResult(0, 0, 0) for _ in MEMORIES]
    for index, (background, element, address, write, value) in enumerate(operations(SEQUENCE_WORDS)):
        even, odd = data_bits(value, background, address)
        cycle = FIRST_OPERATION + index
        drive[cycle] = descriptor(background, element, address, write, even, odd)
        if not write:
            compared.add(cycle + 2)
        for number, (_, words, bits) in enumerate(MEMORIES):
            if not enabled(words, element, address):
                continue
            memory = models[number]
            local = address % words
            if write:
                memory.write(local, expand(even, odd, bits))
                continue
            expected = expand(even, odd, bits) ^ ((1 << bits) - 1 if (checks >> number) & 1 else 0)
            results[number].compares += 1
            if memory.read(local) != expected:
                mismatch[cycle + 2] = mismatch.get(cycle + 2, 0) | (1 << number)
                results[number].mismatches += 1
                results[number].fail = 1

    # the signature takes the operation driven and the mismatch bits of the reads compared in each cycle
    signature = SEED
    last = max(compared)
    for cycle in range(FIRST_OPERATION, last + 1):
        if cycle not in drive and cycle not in compared:
            continue
        signature = misr(signature, drive.get(cycle, 0) ^ (mismatch.get(cycle, 0) << MISMATCH_SHIFT))
    fail = 0
    for number, result in enumerate(results):
        fail |= result.fail << number
    return signature, fail, last + 1, results


def test_cycles():
    """Cycle counts of one test at 256 words: start to status, and take to the first fe_sof accepted again."""
    sequencer = sequencer_cycles(SEQUENCE_WORDS)
    start_to_status = sequencer + DONE_TO_STATUS
    take_to_open = TAKE_TO_START + start_to_status + STATUS_TO_OPEN
    return sequencer, start_to_status, take_to_open


def settings():
    rows = [("none", 0)]
    for index, (name, _, _) in enumerate(MEMORIES):
        rows.append((name, 1 << index))
    rows.append(("all five", 0x1F))
    return rows


def main():
    parser = argparse.ArgumentParser(description="memory self-test signatures and cycle counts")
    parser.add_argument("--check", type=lambda text: int(text, 0), action="append",
                        help="compare-check bits (MBIST_CONTROL bits 5:1 shifted down); default: every table row")
    arguments = parser.parse_args()

    rows = settings() if arguments.check is None else [(f"0x{value:02X}", value) for value in arguments.check]
    print(f"{'compare check':<14} {'bits 5:1':>8} {'MBIST_SIGNATURE':>15} {'fail':>6}  compares")
    for name, checks in rows:
        signature, fail, _, results = run_test(checks)
        compares = " ".join(str(result.compares) for result in results)
        print(f"{name:<14} {checks:>8} {'0x%04X' % signature:>15} {'0x%02X' % fail:>6}  {compares}")

    sequencer, start_to_status, take_to_open = test_cycles()
    print(f"sequencer {sequencer} cycles, start to status {start_to_status}, take to open {take_to_open}"
          f" ({take_to_open / CLOCK_MHZ:.2f} us at {CLOCK_MHZ:.0f} MHz)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
