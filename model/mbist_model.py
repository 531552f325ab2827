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

# engine cycles counted from the cycle in which the start reaches the engines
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


def lane(bit):
    return bit % 16 if bit < 48 else (2 * bit) % 16


def fold(mismatch, bits):
    lanes = 0
    for bit in range(bits):
        if (mismatch >> bit) & 1:
            lanes ^= 1 << lane(bit)
    return lanes


def descriptor(background, element, address, write, even, odd):
    return address | (write << 8) | (background << 9) | (element << 10) | (even << 13) | (odd << 14)


def misr(state, word):
    feedback = POLYNOMIAL if state & 0x8000 else 0
    return ((state << 1) & 0xFFFF) ^ feedback ^ word


def rotate(value, count):
    count %= 16
    return ((value << count) | (value >> (16 - count))) & 0xFFFF


def engine_cycles(words):
    """Cycles from the engine's start cycle to the first cycle in which its done is high."""
    return FIRST_OPERATION + 10 * len(BACKGROUNDS) * words + TAIL_CYCLES - 1


class EngineResult:
    def __init__(self, signature, fail, cycles, mismatches):
        self.signature = signature
        self.fail = fail
        self.cycles = cycles
        self.mismatches = mismatches


def run_engine(words, bits, check=0, memory=None):
    """One engine's test, cycle by cycle, on a memory model."""
    if memory is None:
        memory = Memory(words, bits)
    sequence = list(operations(words))
    count = len(sequence)
    inverse = (1 << bits) - 1 if check else 0

    # the operations in order, with what each read returned
    drive = {}
    compare = {}
    for index, (background, element, address, write, value) in enumerate(sequence):
        even, odd = data_bits(value, background, address)
        cycle = FIRST_OPERATION + index
        drive[cycle] = descriptor(background, element, address, write, even, odd)
        if write:
            memory.write(address, expand(even, odd, bits))
        else:
            expected = expand(even, odd, bits) ^ inverse
            compare[cycle + 2] = memory.read(address) ^ expected

    # the signature absorbs the driven operation and the compared read of each cycle
    signature = SEED
    fail = 0
    mismatches = 0
    last = FIRST_OPERATION + count - 1 + 2
    for cycle in range(FIRST_OPERATION, last + 1):
        if cycle not in drive and cycle not in compare:
            continue
        word = drive.get(cycle, 0)
        if cycle in compare:
            word ^= fold(compare[cycle], bits)
            if compare[cycle]:
                fail = 1
                mismatches += 1
        signature = misr(signature, word)
    return EngineResult(signature, fail, last + 1, mismatches)


def run_test(checks=0, memories=None):
    """The whole test: MBIST_SIGNATURE, the fail bits and the cycle count from the start of the engines."""
    results = []
    for index, (_, words, bits) in enumerate(MEMORIES):
        memory = memories.get(index) if memories else None
        results.append(run_engine(words, bits, (checks >> index) & 1, memory))
    signature = 0
    fail = 0
    for index, result in enumerate(results):
        signature ^= rotate(result.signature, index)
        fail |= result.fail << index
    cycles = max(result.cycles for result in results)
    return signature, fail, cycles, results


def test_cycles():
    """Cycle counts of one test at 256 words: start to status, and take to the first fe_sof accepted again."""
    engines = engine_cycles(max(words for _, words, _ in MEMORIES))
    start_to_status = engines + DONE_TO_STATUS
    take_to_open = TAKE_TO_START + start_to_status + STATUS_TO_OPEN
    return engines, start_to_status, take_to_open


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
    print(f"{'compare check':<14} {'bits 5:1':>8} {'MBIST_SIGNATURE':>15} {'fail':>6}  engines")
    for name, checks in rows:
        signature, fail, _, results = run_test(checks)
        engines = " ".join(f"{result.signature:04X}" for result in results)
        print(f"{name:<14} {checks:>8} {'0x%04X' % signature:>15} {'0x%02X' % fail:>6}  {engines}")

    engines, start_to_status, take_to_open = test_cycles()
    print(f"engines {engines} cycles, start to status {start_to_status}, take to open {take_to_open}"
          f" ({take_to_open / CLOCK_MHZ:.2f} us at {CLOCK_MHZ:.0f} MHz)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
