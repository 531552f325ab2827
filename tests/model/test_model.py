#!/usr/bin/env python3
import math
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import constants as c
import gen_cases
import gen_mbist_cases
import mbist_model
import mlsd_model as model

CASES = ROOT / "tests" / "cases"
failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def run_case(name):
    lines = (CASES / name / "stimulus.txt").read_text().splitlines()
    # self-test stimulus has its own reader
    if (CASES / name / "expected_mbist.txt").exists():
        core, _ = gen_mbist_cases.run_stimulus(lines)
        return core
    return model.run_stimulus(lines)


def read_truth(name):
    truth = {}
    for line in (CASES / name / "truth.txt").read_text().splitlines():
        segment, frame, symbols = line.split()
        truth[(int(segment), int(frame))] = [int(symbol) for symbol in symbols]
    return truth


def errors(decoded, sent):
    return sum(1 for have, want in zip(decoded, sent) if have != want)


def case_errors(name):
    core = run_case(name)
    truth = read_truth(name)
    counts = []
    for index, segment in enumerate(core.segments):
        for block in segment.blocks:
            counts.append(errors(block.result.symbols, truth[(index, block.frame.number)]))
    return counts


def stream_blocks(seed, count, channel, tail=True):
    frames = [gen_cases.frame_spec() for _ in range(count)] + [gen_cases.trailing_pilot()]
    texts = gen_cases.build("stream", seed, frames, channel)
    core = model.run_stimulus(texts["stimulus.txt"].splitlines())
    blocks = core.segments[0].blocks
    return [(block, frames[index]["symbols"]) for index, block in enumerate(blocks)]


# decoding at high snr

def test_high_snr():
    for name in ("nominal_static", "nominal_turning"):
        counts = case_errors(name)
        check(f"decoding {name}", sum(counts) == 0, f"errors per block {counts}, sigma {gen_cases.HIGH_SNR_SIGMA}")
    channels = {"static": gen_cases.static(gen_cases.HIGH_SNR_SIGMA),
                "turning": gen_cases.turning(gen_cases.HIGH_SNR_SIGMA, (1 / 36, -1 / 40))}
    for seed, (label, channel) in enumerate(channels.items(), start=21):
        counts = [errors(block.result.symbols, sent) for block, sent in stream_blocks(seed, 12, channel)]
        check(f"decoding {label} stream", sum(counts) == 0, f"errors per block {counts}")


# alignment rotation

def weight_rotation(estimate_a, estimate_b):
    real = sum(a[0] * b[0] + a[1] * b[1] for a, b in zip(estimate_a.w, estimate_b.w))
    imaginary = sum(a[0] * b[1] - a[1] * b[0] for a, b in zip(estimate_a.w, estimate_b.w))
    return round(math.atan2(imaginary, real) / (2 * math.pi) * 16) % 16


def test_alignment():
    core = run_case("interferer")
    blocks = core.segments[0].blocks
    gains = [block.result.j for block in blocks]
    weights = [weight_rotation(block.frame.estimate, block.next.estimate) for block in blocks]
    check("alignment from gains", gains == [0] * len(blocks), f"rotation per block {gains}")
    check("alignment case discriminates", any(weights), f"rotation from weights would be {weights}")


# tail steps

def test_tail_steps():
    sigma = 100
    with_tail = 0
    without_tail = 0
    pairs = stream_blocks(30, 60, gen_cases.static(sigma))
    for block, sent in pairs:
        alone = model.run_block(block, tail=False)
        with_tail += block.result.symbols[-1] != sent[-1]
        without_tail += alone.symbols[-1] != sent[-1]
    check("tail steps", 4 * with_tail <= without_tail,
          f"last symbol wrong in {with_tail} of {len(pairs)} blocks with tail steps, {without_tail} without, "
          f"sigma {sigma}")


# documented ranges

def test_ranges():
    widest_weight = 0
    widest_correlation = 0
    widest_spread = 0
    for folder in sorted(path for path in CASES.iterdir() if path.is_dir()):
        core = run_case(folder.name)
        for segment in core.segments:
            for frame in segment.frames:
                if frame.estimate is not None:
                    widest_weight = max([widest_weight] + [abs(part) for pair in frame.estimate.w for part in pair])
            for block in segment.blocks:
                result = block.result
                if result is None:
                    continue
                for step in range(result.steps):
                    for row in result.correlations[step]:
                        widest_correlation = max([widest_correlation] + [abs(part) for pair in row for part in pair])
                    metrics = result.metrics[step]
                    best = metrics[model.best_state(metrics, range(64))]
                    spread = max(model.wrap12(best - metric) for metric in metrics)
                    widest_spread = max(widest_spread, spread)
    check("weight range", widest_weight <= 1024, f"largest weight part {widest_weight}")
    check("correlation range", widest_correlation <= 2047, f"largest C' part {widest_correlation}")
    check("metric spread", widest_spread < 1533, f"largest spread below the best state {widest_spread}")


# frame rules

def words(count, gap=5, sof_at=0, first_gap=None):
    lines = []
    for m in range(count):
        lines.append(f"W {first_gap if m == 0 and first_gap is not None else gap} {int(m == sof_at)} 000000000000")
    return lines


def frame_rule(name, lines, counters, dispositions):
    core = model.parse_stimulus(["C 01 01", "C 02 00"] + lines)
    segment = core.segments[-1]
    have = [segment.counters[key] for key in ("BLOCKS", "DROPPED", "ALONE", "LONG")]
    blocks = [(block.frame.number, None if block.next is None else block.next.number) for block in segment.blocks]
    check(f"frame rule {name}", have == counters and blocks == dispositions,
          f"counters {have}, blocks (frame, next) {blocks}")


def test_frame_rules():
    full = c.WORDS_FRAME
    pilot = c.WORDS_PILOT
    # the stream stops after the trailing pilot block, which is then dropped
    frame_rule("normal", words(full, first_gap=400) + words(full) + words(pilot), [2, 1, 0, 0], [(0, 1), (1, 2)])
    frame_rule("late with six more words", words(full, first_gap=400) + words(6, sof_at=None) + words(pilot),
               [1, 1, 0, 1], [(0, 1)])
    frame_rule("late by 64 cycles", words(full, first_gap=400) + words(pilot, first_gap=63), [1, 1, 0, 0],
               [(0, 1)])
    frame_rule("late by 65 cycles", words(full, first_gap=400) + words(pilot, first_gap=64), [1, 1, 1, 0],
               [(0, None)])
    frame_rule("missing", words(full, first_gap=400) + words(full, sof_at=None) + words(pilot),
               [1, 1, 1, 0], [(0, None)])
    frame_rule("extra at word 20", words(full, first_gap=400) + words(20) + words(full) + words(pilot),
               [2, 2, 1, 0], [(0, None), (2, 3)])
    frame_rule("early at word 100", words(full, first_gap=400) + words(100) + words(full) + words(pilot),
               [2, 2, 0, 0], [(0, 1), (2, 3)])
    frame_rule("sof in the first cycle after a reset", words(full, first_gap=400) + ["X core_reset 20"]
               + words(full, first_gap=0) + words(full) + words(pilot), [1, 1, 0, 0], [(0, 1)])
    frame_rule("pause of 64 cycles at word 20", words(full, first_gap=400) + words(20)
               + words(full - 20, sof_at=None, first_gap=63) + words(pilot), [2, 1, 0, 0], [(0, 1), (1, 2)])
    frame_rule("stop of 65 cycles at word 20", words(full, first_gap=400) + words(20)
               + words(5, sof_at=None, first_gap=64) + words(full) + words(pilot), [2, 2, 1, 0],
               [(0, None), (2, 3)])
    frame_rule("stop at word 20 for good", words(full, first_gap=400) + words(20), [1, 1, 1, 0], [(0, None)])
    frame_rule("stop of 65 cycles at word 100", words(full, first_gap=400) + words(100) + words(full, first_gap=64)
               + words(pilot), [2, 2, 0, 0], [(0, 1), (2, 3)])

    # a write in frame 0 applies to frame 2
    lines = words(full, first_gap=400)
    lines[150:150] = ["C 01 05"]
    core = model.parse_stimulus(["C 01 01", "C 02 00"] + lines + words(full) + words(full) + words(pilot))
    h_first = [frame.settings["h_first"] for frame in core.segments[0].frames]
    check("settings two frames later", h_first == [0, 0, 1, 1], f"h_first per frame {h_first}")


# pilot RAM slots (gorizia-mlsd specification, Memories)

def frame_slots(name, lines, slots, pairs):
    core = model.parse_stimulus(["C 01 01", "C 02 00"] + lines)
    segment = core.segments[-1]
    have = [frame.slot for frame in segment.frames]
    blocks = [(block.frame.number, None if block.next is None else block.next.number) for block in segment.blocks]
    check(f"slots {name}", have == slots and blocks == pairs, f"slot per frame {have}, blocks (frame, next) {blocks}")
    return segment


def test_slot_rule():
    full = c.WORDS_FRAME
    pilot = c.WORDS_PILOT
    # Frame 2 serves block 1, frame 3 serves none. Block 1 reads frame 2's tail words at step 128, about 1480 cycles
    # after frame 2's pilot block, while frame 4 starts about 300 cycles after it.
    segment = frame_slots("frames 2 and 3 cut at word 48", words(full, first_gap=400) + words(full) + words(pilot)
                          + words(pilot) + words(full) + words(full) + words(pilot), [0, 1, 0, 1, 1, 0, 1],
                          [(0, 1), (1, 2), (4, 5), (5, 6)])
    frames = segment.frames
    check("frame 4 keeps clear of block 1's tail words", frames[4].slot != frames[2].slot,
          f"frame 2 in slot {frames[2].slot}, frame 4 in slot {frames[4].slot}")
    frame_slots("lost pilot block, then a cut at word 48", words(full, first_gap=400) + words(20) + words(pilot)
                + words(full) + words(pilot), [0, 1, 1, 1, 0], [(0, None), (3, 4)])
    frame_slots("cut at word 48 with a block waiting", words(full, first_gap=400) + words(pilot) + words(full)
                + words(pilot), [0, 1, 0, 1], [(0, 1), (2, 3)])
    frame_slots("stop after word 47 with a block waiting", words(full, first_gap=400) + words(pilot)
                + words(full, first_gap=64) + words(pilot), [0, 1, 0, 1], [(0, 1), (2, 3)])
    frame_slots("missing fe_sof, then a stop after word 47", words(full, first_gap=400) + words(pilot, first_gap=64)
                + words(full, first_gap=64) + words(pilot), [0, 1, 1, 0], [(0, None), (2, 3)])
    frame_slots("stop after word 302 with no block waiting", words(full, first_gap=400) + words(100)
                + words(full - 1) + words(full, first_gap=64) + words(pilot), [0, 1, 0, 0, 1],
                [(0, 1), (3, 4)])


# block scale (gorizia-mlsd specification, Combiner, Scale)

def scale_of(first, second, interp_off=0, scale_adj=0):
    def estimate(h, w, sw):
        est = model.Estimate()
        est.h = h
        est.w = w
        est.sw = sw
        return est

    frame = model.Frame()
    frame.estimate = estimate(*first)
    frame.settings = {"interp_off": interp_off, "scale_adj": scale_adj}
    frame.words = [0] * c.WORDS_FRAME
    block = model.Block()
    block.frame = frame
    block.next = None
    if second is not None:
        block.next = model.Frame()
        block.next.estimate = estimate(*second)
        block.next.words = [0] * c.WORDS_PILOT
    result = model.BlockResult()
    model.combine(block, result)
    return result


def test_block_scale():
    # Two frames of a static channel. By hand: s = 13, A = wA >> 1 = (448, 77), (255, -330), so dA = 3,670,821
    # (22 bits); dB = wB . hB = 5,996,094 (23 bits), unshifted, so t = 23 - 11 = 12. Interpolation off leaves dA
    # alone (t = 11); a block detected alone has s = 12 and A = wA, dA = 7,347,704 (23 bits), so t = 12.
    first = ([(4627, 1435), (1644, -3237)], [(897, 155), (510, -660)], 12)
    second = ([(-1427, 4623), (3232, 1645)], [(-278, 809), (473, 201)], 13)
    result = scale_of(first, second)
    check("scale of a static pair", (result.j, result.s, result.t) == (4, 13, 12),
          f"j* {result.j}, s {result.s}, t {result.t}")
    result = scale_of(first, second, interp_off=1)
    check("scale of a static pair, interpolation off", result.t == 11, f"t {result.t}")
    result = scale_of(first, None)
    check("scale of a block detected alone", (result.s, result.t) == (12, 12), f"s {result.s}, t {result.t}")
    limits = [scale_of(first, second, scale_adj=adjust).t for adjust in (-8, 7)]
    check("scale at scale_adj -8 and 7", limits == [4, 15], f"t {limits}")


# memory self-test

def documented_signatures():
    """Rows of the interface's signature table: (MBIST_CONTROL, MBIST_STATUS, MBIST_SIGNATURE)."""
    rows = []
    text = (ROOT / "doc" / "interface.rst").read_text()
    section = text.split("\nSignatures\n~~~~~~~~~~\n", 1)[1].split("\nTester procedure\n", 1)[0]
    for line in section.splitlines():
        fields = line.split()
        if len(fields) >= 3 and all(field.startswith("0x") for field in fields[-3:]):
            rows.append(tuple(int(field, 16) for field in fields[-3:]))
    return rows


def test_self_test():
    clean = {}
    for name, checks in mbist_model.settings():
        signature, fail, _, _ = mbist_model.run_test(checks)
        clean[checks] = signature
        check(f"self-test fail bits, check {name}", fail == checks, f"fail 0x{fail:02X}, check 0x{checks:02X}")
    check("self-test signatures differ by setting", len(set(clean.values())) == len(clean),
          " ".join(f"{value:04X}" for value in clean.values()))

    rows = documented_signatures()
    model_rows = [(1 | (checks << 1), 0x02 | (checks << 2), signature) for checks, signature in clean.items()]
    check("self-test signatures in the interface", rows == model_rows,
          f"{len(rows)} rows, first {' '.join(f'{value:X}' for value in rows[0]) if rows else 'none'}")

    sequencer, start_to_status, take_to_open = mbist_model.test_cycles()
    check("self-test cycles", (sequencer, start_to_status, take_to_open) == (5124, 5125, 5129),
          f"sequencer {sequencer}, start to status {start_to_status}, take to open {take_to_open}")
    _, fail, cycles, results = mbist_model.run_test(0)
    compares = [result.compares for result in results]
    check("self-test run", cycles == 5124 and fail == 0 and compares == [2560, 2560, 640, 2560, 2560]
          and not any(result.mismatches for result in results), f"{cycles} cycles, fail {fail}, compares {compares}")
    _, fail, _, results = mbist_model.run_test(0x04)
    check("self-test pilot check alone", fail == 0x04 and results[2].mismatches == 640,
          f"fail 0x{fail:02X}, pilot mismatches {results[2].mismatches}")

    # every fault flags its own memory and no other
    for index, (name, words, bits) in enumerate(mbist_model.MEMORIES):
        faults = {
            "stuck at 0": mbist_model.StuckAt(words, bits, words // 3, bits - 1, 0),
            "stuck at 1": mbist_model.StuckAt(words, bits, words - 1, 0, 1),
            "no rising transition": mbist_model.Transition(words, bits, 5, 7, True),
            "no falling transition": mbist_model.Transition(words, bits, words - 2, bits // 2, False),
            "coupling": mbist_model.Coupling(words, bits, 3, words - 4, 9),
            "two addresses as one": mbist_model.Alias(words, bits, 1, words // 2 + 1),
        }
        for fault, memory in faults.items():
            signature, fail, _, _ = mbist_model.run_test(0, {index: memory})
            check(f"self-test {fault} in {name}", fail == 1 << index and signature != clean[0],
                  f"fail 0x{fail:02X}, signature {signature:04X}")

    # a weakened sequence keeps the fail bits clear but changes the signature
    saved = mbist_model.ELEMENTS[:], mbist_model.BACKGROUNDS
    mbist_model.ELEMENTS[3] = (+1, 0, 1)
    up, up_fail, _, _ = mbist_model.run_test(0)
    mbist_model.ELEMENTS[:] = saved[0]
    mbist_model.BACKGROUNDS = (0, 0)
    solid, solid_fail, _, _ = mbist_model.run_test(0)
    mbist_model.BACKGROUNDS = saved[1]
    check("self-test element 3 counted up", up_fail == 0 and up != clean[0], f"signature {up:04X}")
    check("self-test solid background twice", solid_fail == 0 and solid != clean[0], f"signature {solid:04X}")

    # One mismatch bit per read: under the compare check a read whose bit 0 matches still mismatches, so the check
    # cannot show one bit's compare (the station's unit testbench does).
    class BitEqual(mbist_model.Memory):
        def read(self, address):
            return super().read(address) ^ 1

    one_bit, one_fail, _, _ = mbist_model.run_test(0x01, {0: BitEqual(256, 48)})
    check("self-test check blind to one bit", one_bit == clean[0x01] and one_fail == 0x01, f"signature {one_bit:04X}")


# committed cases

def test_regenerate():
    for name, builder in gen_cases.CASE_BUILDERS.items():
        texts = builder()
        differing = [file for file, text in texts.items()
                     if not (CASES / name / file).exists() or (CASES / name / file).read_text() != text]
        check(f"regenerate {name}", not differing, f"differing files {differing}" if differing else "identical")


if __name__ == "__main__":
    test_frame_rules()
    test_slot_rule()
    test_block_scale()
    test_high_snr()
    test_alignment()
    test_ranges()
    test_tail_steps()
    test_self_test()
    test_regenerate()
    print(f"{len(failures)} failed: {' '.join(failures)}" if failures else "all checks passed")
    sys.exit(1 if failures else 0)
