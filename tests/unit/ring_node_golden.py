#!/usr/bin/env python3
import argparse
import random
import sys

BLOCK_ID = 0x4D
CONTROL_RESET = 0x01
SCALE_RESET = 0x00
STATUS_ADDRESSES = [0x10, 0x11, 0x12, 0x13, 0x14]
END_MARK = 0xFF


class RegisterBank:
    def __init__(self):
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.scale = SCALE_RESET
        self.scratch = 0x00

    def read(self, address, status):
        if address == 0x00:
            return BLOCK_ID
        if address == 0x01:
            return self.control
        if address == 0x02:
            return self.scale
        if address == 0x03:
            return self.scratch
        if address in STATUS_ADDRESSES:
            return status[address - 0x10]
        return 0x00

    def write(self, address, value):
        if address == 0x01:
            self.control = value
        elif address == 0x02:
            self.scale = value
        elif address == 0x03:
            self.scratch = value


class RingNode:
    def __init__(self, counts):
        self.bank = RegisterBank()
        self.counts = counts
        self.reset()

    def reset(self):
        self.bank.reset()
        self.position = None
        self.serve = None
        self.address = 0

    def take(self, frame, data, status, next_frame):
        if frame:
            if self.position is not None:
                self.counts["cut frames"] += 1
            command = data >> 6
            hop = data & 0x3F
            self.position = 1
            self.serve = None
            if next_frame:
                self.counts["frames cut after byte 0"] += 1
                return 1, data
            if command in (1, 2) and hop == 0:
                self.serve = command
                return 1, 0xC0
            if command in (1, 2):
                self.counts["hop decrements"] += 1
                return 1, (command << 6) | (hop - 1)
            self.counts["idle or served frames"] += 1
            return 1, data
        if self.position == 1:
            self.address = data
            self.position = 2
            return 0, data
        if self.position == 2:
            self.position = None
            if self.serve == 1:
                self.counts["served writes"] += 1
                if self.address not in (0x01, 0x02, 0x03):
                    self.counts["writes ignored"] += 1
                self.bank.write(self.address, data)
                return 0, data
            if self.serve == 2:
                self.counts["served reads"] += 1
                if self.address in STATUS_ADDRESSES:
                    self.counts["counter reads"] += 1
                if self.address not in [0x00, 0x01, 0x02, 0x03] + STATUS_ADDRESSES:
                    self.counts["unused reads"] += 1
                return 0, self.bank.read(self.address, status)
            return 0, data
        self.counts["bytes outside frames"] += 1
        return 0, data


def random_address(rng):
    choice = rng.random()
    if choice < 0.6:
        return rng.choice([0x00, 0x01, 0x02, 0x03, 0x01, 0x02, 0x03])
    if choice < 0.8:
        return rng.choice(STATUS_ADDRESSES)
    return rng.choice([0x04, 0x0F, 0x15, 0x20, 0x7F, 0x80, 0xFF, rng.randrange(256)])


def build_stimulus(rng, cycles):
    reset_pin = []
    frame = []
    data = []

    def emit(pin, strobe, value):
        reset_pin.append(pin)
        frame.append(strobe)
        data.append(value)

    for _ in range(6):
        emit(0, rng.randrange(2), rng.randrange(256))

    while len(data) < cycles:
        event = rng.random()
        if event < 0.03:
            # reset of 1 to 6 cycles, then a frame in one of the first cycles after it
            for _ in range(rng.randint(1, 6)):
                emit(0, rng.randrange(2), rng.randrange(256))
            for _ in range(rng.choice([0, 1, 2, 2, 2, 3])):
                emit(1, 0, rng.randrange(256))
            continue
        if event < 0.15:
            for _ in range(rng.randint(1, 6)):
                emit(1, 0, rng.randrange(256))
            continue

        command = rng.choices([0, 1, 2, 3], weights=[1, 4, 4, 1])[0]
        hop = 0 if rng.random() < 0.6 else rng.choice([1, 2, 63, rng.randint(1, 63)])
        frame_bytes = [(command << 6) | hop, random_address(rng), rng.randrange(256)]
        length = 3
        if rng.random() < 0.08:
            length = rng.choice([1, 2])
        for index in range(length):
            emit(1, 1 if index == 0 else 0, frame_bytes[index])

    # reset pulses that cut frames in the middle
    for _ in range(cycles // 400):
        start = rng.randrange(20, len(data) - 10)
        for index in range(start, start + rng.randint(1, 3)):
            reset_pin[index] = 0

    return reset_pin, frame, data


def build_status(rng, frame, length):
    # counters change only where no data byte can be read near them
    near_read = [False] * length
    for cycle in range(length):
        if frame[cycle]:
            for offset in range(-2, 7):
                if 0 <= cycle + offset < length:
                    near_read[cycle + offset] = True
    status = []
    current = [0] * 5
    for cycle in range(length):
        if not near_read[cycle] and rng.random() < 0.3:
            current = list(current)
            current[rng.randrange(5)] = rng.randrange(256)
        status.append(current)
    return status


def main():
    parser = argparse.ArgumentParser(description="ring node stimulus and expected pin values")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    reset_pin, frame, data = build_stimulus(rng, arguments.cycles)
    length = len(data)
    status = build_status(rng, frame, length)

    counts = {name: 0 for name in [
        "served writes", "writes ignored", "served reads", "counter reads", "unused reads", "hop decrements",
        "idle or served frames", "cut frames", "frames cut after byte 0", "bytes outside frames", "resets",
        "bytes dropped by reset", "frames at first cycle after reset"]}
    node = RingNode(counts)
    expected_out = [(0, 0)] * (length + 2)
    expected_bank = [(CONTROL_RESET, SCALE_RESET)] * (length + 2)

    def pin(cycle):
        if cycle < 0 or cycle >= length:
            return 0 if cycle < 0 else 1
        return reset_pin[cycle]

    for cycle in range(length):
        if not pin(cycle):
            if pin(cycle - 1):
                counts["resets"] += 1
            node.reset()
        accepted = pin(cycle - 2) and pin(cycle - 1) and pin(cycle) and pin(cycle + 1)
        if accepted:
            if frame[cycle] and not pin(cycle - 3):
                counts["frames at first cycle after reset"] += 1
            next_frame = frame[cycle + 1] if cycle + 1 < length else 0
            output = node.take(frame[cycle], data[cycle], status[cycle], next_frame)
        else:
            if pin(cycle) and (frame[cycle] or data[cycle]):
                counts["bytes dropped by reset"] += 1
            output = (0, 0)
        expected_out[cycle + 2] = output
        if pin(cycle + 1):
            expected_bank[cycle + 2] = (node.bank.control, node.bank.scale)
        else:
            expected_bank[cycle + 2] = (CONTROL_RESET, SCALE_RESET)

    with open(arguments.output, "w") as handle:
        for cycle in range(length):
            fields = [reset_pin[cycle], frame[cycle], data[cycle]] + status[cycle]
            fields += [expected_out[cycle][0], expected_out[cycle][1]]
            fields += [expected_bank[cycle][0], expected_bank[cycle][1]]
            handle.write(" ".join(f"{value:02x}" for value in fields) + "\n")
        handle.write(" ".join([f"{END_MARK:02x}"] + ["00"] * 11) + "\n")

    for name, count in counts.items():
        print(f"{name:36s} {count}")
    missing = [name for name, count in counts.items() if count == 0]
    if missing:
        print("stimulus lacks: " + ", ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
