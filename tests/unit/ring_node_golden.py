#!/usr/bin/env python3
import argparse
import random
import sys

BLOCK_ID = 0x4D
CONTROL_RESET = 0x01
SCALE_RESET = 0x00
SETTING_ADDRESSES = [0x00, 0x01, 0x02, 0x03]
MBIST_CONTROL = 0x08
MBIST_STATUS = 0x09
MBIST_SIGNATURE0 = 0x0A
MBIST_SIGNATURE1 = 0x0B
MBIST_ADDRESSES = [MBIST_CONTROL, MBIST_STATUS, MBIST_SIGNATURE0, MBIST_SIGNATURE1]
COUNTER_ADDRESSES = [0x10, 0x11, 0x12, 0x13, 0x14]
QUALITY_ADDRESSES = [0x18, 0x19, 0x1A, 0x1B, 0x1C]
STATUS_ADDRESSES = COUNTER_ADDRESSES + QUALITY_ADDRESSES
USED_ADDRESSES = SETTING_ADDRESSES + MBIST_ADDRESSES + STATUS_ADDRESSES
END_MARK = 0xFF

# inputs of one cycle: reset pin, frame, data, ten status bytes, self-test flags, signature low and high;
# self-test flags: bit 0 mbist_request, bit 1 mbist_busy, bit 2 status_mbist_done, bits 7:3 status_mbist_fail
INPUT_FIELDS = 16
# expected: ring_out_frame, ring_out_data, bank_control, bank_scale, mbist_check, mbist_start
EXPECTED_FIELDS = 6


class RegisterBank:
    def __init__(self):
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.scale = SCALE_RESET
        self.scratch = 0x00
        self.check = 0

    def read(self, address, inputs):
        status, flags, signature = inputs
        if address == 0x00:
            return BLOCK_ID
        if address == 0x01:
            return self.control
        if address == 0x02:
            return self.scale
        if address == 0x03:
            return self.scratch
        if address == MBIST_CONTROL:
            return (self.check << 1) | (flags & 1)
        if address == MBIST_STATUS:
            busy = (flags >> 1) & 1
            done = (flags >> 2) & 1
            fail = flags >> 3
            return (fail << 2) | (done << 1) | busy
        if address == MBIST_SIGNATURE0:
            return signature & 0xFF
        if address == MBIST_SIGNATURE1:
            return signature >> 8
        if address in COUNTER_ADDRESSES:
            return status[address - 0x10]
        if address in QUALITY_ADDRESSES:
            return status[5 + address - 0x18]
        return 0x00

    def write(self, address, value, busy):
        """Returns 1 where the write starts a self-test."""
        if address == 0x01:
            self.control = value
        elif address == 0x02:
            self.scale = value
        elif address == 0x03:
            self.scratch = value
        elif address == MBIST_CONTROL and not busy:
            self.check = (value >> 1) & 0x1F
            return value & 1
        return 0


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

    # inputs are those held at the edge at which the byte leaves, which is also the write edge; flags_before are
    # the self-test flags of the cycle before. Returns the byte sent on and the start pulse.
    def take(self, frame, data, inputs, flags_before, next_frame):
        if frame:
            if self.position is not None:
                self.counts["cut frames"] += 1
            command = data >> 6
            hop = data & 0x3F
            self.position = 1
            self.serve = None
            if next_frame:
                self.counts["frames cut after byte 0"] += 1
                return 1, data, 0
            if command in (1, 2) and hop == 0:
                self.serve = command
                return 1, 0xC0, 0
            if command in (1, 2):
                self.counts["hop decrements"] += 1
                return 1, (command << 6) | (hop - 1), 0
            self.counts["idle or served frames"] += 1
            return 1, data, 0
        if self.position == 1:
            self.address = data
            self.position = 2
            return 0, data, 0
        if self.position == 2:
            self.position = None
            if self.serve == 1:
                self.counts["served writes"] += 1
                if self.address not in (0x01, 0x02, 0x03, MBIST_CONTROL):
                    self.counts["writes ignored"] += 1
                busy = (inputs[1] >> 1) & 1
                if self.address == MBIST_CONTROL:
                    if busy:
                        self.counts["self-test writes refused while busy"] += 1
                    elif data & 1:
                        self.counts["self-test starts"] += 1
                    else:
                        self.counts["check-only writes"] += 1
                    if busy != (flags_before >> 1) & 1:
                        self.counts["self-test writes as busy changes"] += 1
                start = self.bank.write(self.address, data, busy)
                return 0, data, start
            if self.serve == 2:
                self.counts["served reads"] += 1
                if self.address in COUNTER_ADDRESSES:
                    self.counts["counter reads"] += 1
                if self.address in QUALITY_ADDRESSES:
                    self.counts["quality reads"] += 1
                if self.address == MBIST_CONTROL:
                    self.counts["self-test control reads"] += 1
                if self.address in (MBIST_STATUS, MBIST_SIGNATURE0, MBIST_SIGNATURE1):
                    self.counts["self-test status reads"] += 1
                if self.address not in USED_ADDRESSES:
                    self.counts["unused reads"] += 1
                return 0, self.bank.read(self.address, inputs), 0
            return 0, data, 0
        self.counts["bytes outside frames"] += 1
        return 0, data, 0


def random_address(rng):
    choice = rng.random()
    if choice < 0.4:
        return rng.choice([0x00, 0x01, 0x02, 0x03, 0x01, 0x02, 0x03])
    if choice < 0.65:
        return rng.choice(MBIST_ADDRESSES + [MBIST_CONTROL, MBIST_CONTROL])
    if choice < 0.85:
        return rng.choice(STATUS_ADDRESSES)
    return rng.choice([0x04, 0x07, 0x0C, 0x0F, 0x15, 0x17, 0x1D, 0x20, 0x7F, 0x80, 0x88, 0xFF, rng.randrange(256)])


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


def build_status(rng, frame, data, length):
    # counters change only where no data byte can be read near them
    near_read = [False] * length
    for cycle in range(length):
        if frame[cycle]:
            for offset in range(-2, 7):
                if 0 <= cycle + offset < length:
                    near_read[cycle + offset] = True

    # the self-test busy flag changes right before or right after some writes of MBIST_CONTROL
    busy_toggle = [False] * (length + 3)
    for cycle in range(length - 2):
        if frame[cycle] and not frame[cycle + 1] and not frame[cycle + 2] and data[cycle + 1] == MBIST_CONTROL:
            choice = rng.randrange(3)
            if choice < 2:
                busy_toggle[cycle + 3 + choice] = True

    # the quality registers and the self-test status change anywhere, so reads see them change at every offset
    status = []
    flags = []
    signatures = []
    current = [0] * 10
    request = 0
    busy = 0
    done = 0
    fail = 0
    signature = 0
    for cycle in range(length):
        if not near_read[cycle] and rng.random() < 0.3:
            current = list(current)
            current[rng.randrange(5)] = rng.randrange(256)
        if rng.random() < 0.1:
            current = list(current)
            current[5 + rng.randrange(5)] = rng.randrange(256)
        if busy_toggle[cycle] or rng.random() < 0.02:
            busy ^= 1
        if rng.random() < 0.03:
            request ^= 1
        if rng.random() < 0.03:
            done = rng.randrange(2)
            fail = rng.randrange(32)
        if rng.random() < 0.05:
            signature = rng.randrange(65536)
        status.append(current)
        flags.append(request | (busy << 1) | (done << 2) | (fail << 3))
        signatures.append(signature)
    return status, flags, signatures


def main():
    parser = argparse.ArgumentParser(description="ring node stimulus and expected pin values")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    reset_pin, frame, data = build_stimulus(rng, arguments.cycles)
    length = len(data)
    status, flags, signatures = build_status(rng, frame, data, length)

    counts = {name: 0 for name in [
        "served writes", "writes ignored", "served reads", "counter reads", "quality reads", "unused reads",
        "self-test starts", "check-only writes", "self-test writes refused while busy",
        "self-test writes as busy changes", "self-test control reads", "self-test status reads", "hop decrements",
        "idle or served frames", "cut frames", "frames cut after byte 0", "bytes outside frames", "resets",
        "bytes dropped by reset", "frames at first cycle after reset"]}
    node = RingNode(counts)
    expected_out = [(0, 0)] * (length + 2)
    expected_bank = [(CONTROL_RESET, SCALE_RESET, 0)] * (length + 2)
    expected_start = [0] * (length + 2)

    def pin(cycle):
        if cycle < 0 or cycle >= length:
            return 0 if cycle < 0 else 1
        return reset_pin[cycle]

    def inputs(cycle):
        cycle = min(cycle, length - 1)
        return status[cycle], flags[cycle], signatures[cycle]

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
            out_frame, out_data, start = node.take(frame[cycle], data[cycle], inputs(cycle + 1), flags[cycle],
                                                   next_frame)
            output = (out_frame, out_data)
            expected_start[cycle + 1] = start
        else:
            if pin(cycle) and (frame[cycle] or data[cycle]):
                counts["bytes dropped by reset"] += 1
            output = (0, 0)
        expected_out[cycle + 2] = output
        if pin(cycle + 1):
            expected_bank[cycle + 2] = (node.bank.control, node.bank.scale, node.bank.check)
        else:
            expected_bank[cycle + 2] = (CONTROL_RESET, SCALE_RESET, 0)

    # mbist_start is compared after the cycle's inputs are driven, the other outputs before
    with open(arguments.output, "w") as handle:
        for cycle in range(length):
            fields = [reset_pin[cycle], frame[cycle], data[cycle]] + status[cycle]
            fields += [flags[cycle], signatures[cycle] & 0xFF, signatures[cycle] >> 8]
            fields += [expected_out[cycle][0], expected_out[cycle][1]]
            fields += list(expected_bank[cycle]) + [expected_start[cycle]]
            handle.write(" ".join(f"{value:02x}" for value in fields) + "\n")
        handle.write(" ".join([f"{END_MARK:02x}"] + ["00"] * (INPUT_FIELDS + EXPECTED_FIELDS - 1)) + "\n")

    for name, count in counts.items():
        print(f"{name:36s} {count}")
    missing = [name for name, count in counts.items() if count == 0]
    if missing:
        print("stimulus lacks: " + ", ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
