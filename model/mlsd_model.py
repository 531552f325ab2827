#!/usr/bin/env python3
import argparse
import pathlib
import sys

import constants as c

CONTROL = 0x01
SCALE = 0x02
CONTROL_RESET = 0x01
SCALE_RESET = 0x00

WORDS_BLOCK = c.WORDS_DATA
WORDS_TAIL = 4
STEPS_DATA = c.SYMBOLS_DATA
STEPS_TAIL = 2
METRIC_MODULO = 4096
METRIC_LOW = 3584
LATE_WINDOW = 64

ROTATION = c.rotation()
COS16 = [pair[0] for pair in ROTATION]
SIN16 = [pair[1] for pair in ROTATION]
PILOT_REFERENCE = {h_first: c.pilot_reference(h_first) for h_first in (0, 1)}
RECIPROCAL = {h_first: c.estimate_reciprocal(h_first) for h_first in (0, 1)}
START_STATE = {h_first: c.start_state(h_first) for h_first in (0, 1)}
BRANCH_REFERENCE = [c.branch_reference(parity) for parity in (0, 1)]

# core timing at eight lanes, used only to place blocks against a core reset and to
# reject stimulus whose outcome would depend on cycle-level detail
ESTIMATE_CYCLES = 120
STEP_CYCLES = 10
FLUSH_CYCLES = 160
BLOCK_READ_STEPS = 128
SOF_IGNORED_CYCLES = 8
SOF_ACCEPTED_CYCLES = 300
WRITE_AFTER_PULL_CYCLES = 200
WRITE_BEFORE_PULL_CYCLES = 400
RESET_MARGIN_CYCLES = 60


class StimulusError(Exception):
    pass


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_sat(value, shift, bits):
    if shift == 0:
        return sat(value, bits)
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return sat(magnitude if value >= 0 else -magnitude, bits)


def wrap12(value):
    value &= 0xFFF
    return value - 4096 if value >= 2048 else value


def signed12(field):
    return field - 4096 if field & 0x800 else field


def unpack_word(word):
    parts = [signed12((word >> (12 * index)) & 0xFFF) for index in range(4)]
    return ((parts[0], parts[1]), (parts[2], parts[3]))


def settings_fields(control, scale):
    scale_adj = scale & 0xF
    if scale_adj >= 8:
        scale_adj -= 16
    return {"tent_enable": control & 1, "interp_off": (control >> 1) & 1, "h_first": (control >> 2) & 1,
            "scale_adj": scale_adj, "control": control, "scale": scale}


# channel estimation

class Estimate:
    pass


def estimate(words, h_first):
    reference = PILOT_REFERENCE[h_first]
    reciprocal = RECIPROCAL[h_first]
    samples = [unpack_word(words[m]) for m in range(c.WORDS_PILOT)]
    used = range(c.PILOT_FIRST_USED, c.WORDS_PILOT)
    result = Estimate()
    result.h_first = h_first

    # pass 1
    result.G = []
    result.h = []
    for antenna in (0, 1):
        total_re = 0
        total_im = 0
        for m in used:
            r_re, r_im = samples[m][antenna]
            z_re, z_im = reference[m]
            total_re += r_re * z_re + r_im * z_im
            total_im += r_im * z_re - r_re * z_im
        result.G.append((total_re, total_im))
        result.h.append((sat((total_re * reciprocal) >> c.EST_SHIFT, 16),
                         sat((total_im * reciprocal) >> c.EST_SHIFT, 16)))

    # pass 2
    r00 = 64
    r11 = 64
    r01_re = 0
    r01_im = 0
    for m in used:
        z_re, z_im = reference[m]
        residual = []
        for antenna in (0, 1):
            h_re, h_im = result.h[antenna]
            r_re, r_im = samples[m][antenna]
            p_re = (h_re * z_re - h_im * z_im) >> 10
            p_im = (h_re * z_im + h_im * z_re) >> 10
            residual.append((sat(r_re - p_re, 12), sat(r_im - p_im, 12)))
        (e0_re, e0_im), (e1_re, e1_im) = residual
        r00 += e0_re * e0_re + e0_im * e0_im
        r11 += e1_re * e1_re + e1_im * e1_im
        r01_re += e0_re * e1_re + e0_im * e1_im
        r01_im += e0_im * e1_re - e0_re * e1_im
    result.R = (r00, r11, r01_re, r01_im)

    # covariance exponent
    shift = max(0, max(r00, r11).bit_length() - 15)
    s00 = r00 >> shift
    s11 = r11 >> shift
    s01_re = r01_re >> shift
    s01_im = r01_im >> shift
    result.sR = shift
    result.S = (s00, s11, s01_re, s01_im)

    # adjugate times gains
    (h0_re, h0_im), (h1_re, h1_im) = result.h
    v0_re = s11 * h0_re - (s01_re * h1_re - s01_im * h1_im)
    v0_im = s11 * h0_im - (s01_re * h1_im + s01_im * h1_re)
    v1_re = s00 * h1_re - (s01_re * h0_re + s01_im * h0_im)
    v1_im = s00 * h1_im - (s01_re * h0_im - s01_im * h0_re)
    result.v = [(v0_re, v0_im), (v1_re, v1_im)]

    # weight exponent
    largest = max(abs(part) for pair in result.v for part in pair)
    result.sw = max(0, largest.bit_length() - 10)
    result.w = [(re >> result.sw, im >> result.sw) for re, im in result.v]
    return result


# antenna quality

def log_code(value):
    length = value.bit_length()
    if length == 0:
        return 0
    if length < 4:
        below = (value << (4 - length)) & 7
    else:
        below = (value >> (length - 4)) & 7
    return (length << 3) | below


def gain_magnitude(gain):
    smaller, larger = sorted((abs(gain[0]), abs(gain[1])))
    return larger + (smaller >> 1)


# QFRAME, SIGNAL0, SIGNAL1, NOISE0 and NOISE1 once the estimate of frame `number` has completed
def quality_registers(result, number):
    return [0x80 | (number % 128),
            log_code(gain_magnitude(result.h[0])),
            log_code(gain_magnitude(result.h[1])),
            log_code(result.R[0]),
            log_code(result.R[1])]


# combiner

class BlockResult:
    pass


def combine(block, result):
    est_a = block.frame.estimate
    est_b = block.next.estimate if block.next is not None else None
    settings = block.frame.settings

    # alignment
    result.j = None
    if est_b is not None:
        g_re = 0
        g_im = 0
        for antenna in (0, 1):
            a_re, a_im = est_a.h[antenna]
            b_re, b_im = est_b.h[antenna]
            g_re += a_re * b_re + a_im * b_im
            g_im += a_re * b_im - a_im * b_re
        g_re >>= 12
        g_im >>= 12
        scores = [g_re * COS16[j] + g_im * SIN16[j] for j in range(16)]
        result.j = scores.index(max(scores))
        cos = COS16[result.j]
        sin = SIN16[result.j]
        result.wB = [((re * cos + im * sin) >> 6, (im * cos - re * sin) >> 6) for re, im in est_b.w]

    # common exponent
    if est_b is None:
        result.s = est_a.sw
    else:
        result.s = max(est_a.sw, est_b.sw)
    shift_a = min(result.s - est_a.sw, 15)
    result.A = [(re >> shift_a, im >> shift_a) for re, im in est_a.w]
    if est_b is None or settings["interp_off"]:
        result.B = list(result.A)
    else:
        shift_b = min(result.s - est_b.sw, 15)
        result.B = [(re >> shift_b, im >> shift_b) for re, im in result.wB]
    result.D = [(b[0] - a[0], b[1] - a[1]) for a, b in zip(result.A, result.B)]

    # scale, from the endpoint that combines to the larger signal; the second endpoint's product is taken before its
    # rotation, which turns its weights and the channel alike
    d = sum(a[0] * h[0] + a[1] * h[1] for a, h in zip(result.A, est_a.h))
    if est_b is not None and not settings["interp_off"]:
        d_b = sum(w[0] * h[0] + w[1] * h[1] for w, h in zip(est_b.w, est_b.h)) >> shift_b
        d = max(d, d_b)
    result.t = min(15, max(0, max(d, 0).bit_length() - 11 + settings["scale_adj"]))

    # combining
    words = [unpack_word(word) for word in block.frame.words[c.WORDS_PILOT:c.WORDS_FRAME]]
    if block.next is not None:
        words += [unpack_word(word) for word in block.next.words[0:WORDS_TAIL]]
    result.x = []
    for m, sample in enumerate(words):
        n = m >> 1
        fraction = ((n + 12) * 431) >> 6
        weights = [(a[0] + ((d[0] * fraction) >> 10), a[1] + ((d[1] * fraction) >> 10))
                   for a, d in zip(result.A, result.D)]
        y_re = 0
        y_im = 0
        for (w_re, w_im), (r_re, r_im) in zip(weights, sample):
            y_re += w_re * r_re + w_im * r_im
            y_im += w_re * r_im - w_im * r_re
        result.x.append((round_sat(y_re, result.t, 12), round_sat(y_im, result.t, 12)))


# trellis

def correlate(x0, x1, parity):
    table = BRANCH_REFERENCE[parity]
    values = []
    for a in range(4):
        row = []
        for b in range(4):
            r0_re, r0_im = table[0][a][b]
            r1_re, r1_im = table[1][a][b]
            c_re = x0[0] * r0_re + x0[1] * r0_im + x1[0] * r1_re + x1[1] * r1_im
            c_im = x0[1] * r0_re - x0[0] * r0_im + x1[1] * r1_re - x1[0] * r1_im
            row.append((c_re >> 9, c_im >> 9))
        values.append(row)
    return values


def branch_metric(correlation, phase):
    return sat((correlation[0] * COS16[phase] + correlation[1] * SIN16[phase]) >> 6, 9)


def beats(sums, first, second):
    if first < second:
        return wrap12(sums[first] - sums[second]) >= 0
    return wrap12(sums[second] - sums[first]) < 0


def survivor(sums):
    for u in range(4):
        if all(beats(sums, u, other) for other in range(4) if other != u):
            return u
    return 3


def best_state(metrics, states):
    best = None
    for state in states:
        if best is None or wrap12(metrics[state] - metrics[best]) > 0:
            best = state
    return best


def detect(block, result, tail=True):
    h_first = block.frame.settings["h_first"]
    steps = STEPS_DATA + (STEPS_TAIL if block.next is not None and tail else 0)
    metrics = [METRIC_LOW] * 64
    metrics[START_STATE[h_first]] = 0
    result.correlations = []
    result.decisions = []
    result.best = []
    result.metrics = []

    for n in range(steps):
        parity = (n + h_first) & 1
        k_previous = 5 - parity
        correlations = correlate(result.x[2 * n], result.x[2 * n + 1], parity)
        forced = n == STEPS_DATA + 1
        new_metrics = [0] * 64
        decisions = [0] * 64
        for q in range(16):
            for b in range(4):
                sums = []
                for u in range(4):
                    phase = (q - k_previous * u) % 16
                    metric = branch_metric(correlations[u][b], phase)
                    sums.append((metrics[4 * phase + u] + metric) % METRIC_MODULO)
                chosen = c.PILOT[0] if forced else survivor(sums)
                new_metrics[4 * q + b] = sums[chosen]
                decisions[4 * q + b] = chosen
        states = range(64)
        if forced:
            states = [state for state in range(64) if state & 3 == c.PILOT[1]]
        metrics = new_metrics
        result.correlations.append(correlations)
        result.decisions.append(decisions)
        result.best.append(best_state(metrics, states))
        result.metrics.append(metrics)
    result.steps = steps


# traceback

def trace(result, h_first, state, high, low, symbols=None, saved=None):
    for step in range(high, low - 1, -1):
        if saved is not None and step in saved:
            saved[step] = state
        d = result.decisions[step][state]
        if symbols is not None:
            symbols[step] = state & 3
        k_previous = 5 - ((step + h_first) & 1)
        state = 4 * (((state >> 2) - k_previous * d) % 16) + d
    return state


def traceback(block, result):
    h_first = block.frame.settings["h_first"]
    symbols = [None] * STEPS_DATA

    # regular passes of depth 48
    for end in (63, 79, 95, 111):
        state = trace(result, h_first, result.best[end], end, end - 47)
        trace(result, h_first, state, end - 48, end - 63, symbols)

    # flush
    last = result.steps - 1
    saved = {127: None, 111: None, 95: None}
    state = trace(result, h_first, result.best[last], last, 80, saved=saved)
    trace(result, h_first, state, 79, 64, symbols)
    for high in (95, 111, 127):
        trace(result, h_first, saved[high], high, high - 15, symbols)
    result.symbols = symbols
    result.bytes = [symbols[4 * j] | symbols[4 * j + 1] << 2 | symbols[4 * j + 2] << 4 | symbols[4 * j + 3] << 6
                    for j in range(STEPS_DATA // 4)]
    result.tent = [(result.best[n] & 3, result.best[n] >> 2) for n in range(STEPS_DATA)]


def run_block(block, tail=True):
    result = BlockResult()
    combine(block, result)
    detect(block, result, tail)
    traceback(block, result)
    return result


# frame rules and settings

class Frame:
    pass


class Block:
    pass


class Segment:
    def __init__(self):
        self.frames = []
        self.blocks = []
        self.estimated = []
        self.counters = {"BLOCKS": 0, "DROPPED": 0, "ALONE": 0, "LONG": 0}
        self.reset_time = None


class Core:
    def __init__(self):
        self.bank = {CONTROL: CONTROL_RESET, SCALE: SCALE_RESET}
        self.segments = []
        self.cursor = 0
        self.writes = []
        self.last_pull = None
        self.start_segment(0)

    def start_segment(self, reset_end):
        self.segment = Segment()
        self.segments.append(self.segment)
        self.reset_end = reset_end
        self.held = None
        self.frame = None
        self.pending = None
        self.count = 0
        self.slot = 0
        self.buffer = 0
        self.awaiting_word = reset_end > 0

    # stimulus events

    def word(self, gap, sof, data, line):
        time = self.cursor + gap
        self.cursor = time + 1
        if self.held is None:
            self.held = dict(self.bank)
            self.last_pull = time
        self.awaiting_word = False
        self.expire(time)
        if sof and self.sof_allowed(time, line):
            self.accept(time, data, line)
            return
        frame = self.frame
        if frame is None:
            return
        m = frame.count
        frame.count += 1
        if m >= c.WORDS_FRAME:
            return
        frame.words.append(data)
        frame.last_time = time
        if m == c.WORDS_PILOT:
            frame.data_time = time
        if m == c.WORDS_PILOT - 1:
            self.pilot_done(time)

    def write(self, address, value, line):
        if self.awaiting_word:
            raise StimulusError(f"line {line}: ring write between a core reset and the first word")
        if self.last_pull is not None and self.cursor < self.last_pull + WRITE_AFTER_PULL_CYCLES:
            raise StimulusError(f"line {line}: ring write too close after a settings pull")
        if address in self.bank:
            self.bank[address] = value
        self.writes.append((self.cursor, line))

    def core_reset(self, cycles):
        self.segment.reset_time = self.cursor
        self.cursor += cycles
        self.start_segment(self.cursor)

    def ring_reset(self, line):
        self.bank = {CONTROL: CONTROL_RESET, SCALE: SCALE_RESET}
        self.writes.append((self.cursor, line))

    def finish(self):
        self.expire(None)

    # frame rules

    def sof_allowed(self, time, line):
        since = time - self.reset_end
        if since < SOF_IGNORED_CYCLES:
            return False
        if since < SOF_ACCEPTED_CYCLES:
            raise StimulusError(f"line {line}: fe_sof {since} cycles after a reset may meet the first pull")
        return True

    def expire(self, time):
        frame = self.frame
        if frame is None:
            return
        if time is not None and time <= frame.last_time + LATE_WINDOW:
            return
        self.frame = None
        if frame.count < c.WORDS_FRAME:
            # the words stopped: dropped as if a fe_sof had come
            self.drop(frame, frame.last_time + LATE_WINDOW + 1)
            return
        self.segment.counters["ALONE"] += 1
        self.dispatch(frame, None, frame.last_time + LATE_WINDOW + 1)
        self.buffer ^= 1

    def drop(self, frame, time):
        counters = self.segment.counters
        counters["DROPPED"] += 1
        frame.dropped = True
        if not frame.serves:
            # a slot that serves no block is free for the next frame; the others keep theirs
            self.slot = frame.slot
        if frame.count < c.WORDS_PILOT:
            # the lost pilot block leaves the waiting block with its own estimate
            if self.pending is not None:
                counters["ALONE"] += 1
                self.dispatch(self.pending, None, time)
                self.pending = None

    def accept(self, time, data, line):
        counters = self.segment.counters
        frame = self.frame
        if frame is not None:
            m = frame.count
            if m >= c.WORDS_FRAME:
                if m > c.WORDS_FRAME:
                    counters["LONG"] += 1
                self.pending = frame
                self.buffer ^= 1
            else:
                self.drop(frame, time)

        # settings pull
        for write_time, write_line in self.writes:
            if write_time > time - WRITE_BEFORE_PULL_CYCLES:
                raise StimulusError(f"line {write_line}: ring write too close before the fe_sof on line {line}")
        self.writes = []
        self.last_pull = time

        new = Frame()
        new.number = self.count % 16
        new.quality_number = self.count % 128
        new.settings = settings_fields(self.held[CONTROL], self.held[SCALE])
        new.slot = self.slot
        new.buffer = self.buffer
        new.line = line
        new.start_time = time
        new.last_time = time
        new.data_time = None
        new.words = [data]
        new.count = 1
        new.estimate = None
        new.dropped = False
        new.serves = False
        self.segment.frames.append(new)
        self.count += 1
        self.slot ^= 1
        self.held = dict(self.bank)
        self.frame = new

    def pilot_done(self, time):
        frame = self.frame
        frame.estimate = estimate(frame.words, frame.settings["h_first"])
        frame.estimate_time = time
        frame.quality = quality_registers(frame.estimate, frame.quality_number)
        self.segment.estimated.append(frame)
        if self.pending is not None:
            frame.serves = True
            self.dispatch(self.pending, frame, time + ESTIMATE_CYCLES)
            self.pending = None

    def dispatch(self, frame, next_frame, time):
        block = Block()
        block.frame = frame
        block.next = next_frame
        block.ready_time = time
        self.segment.blocks.append(block)
        self.segment.counters["BLOCKS"] += 1


def parse_stimulus(lines):
    core = Core()
    for number, text in enumerate(lines, start=1):
        fields = text.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "W":
            core.word(int(fields[1]), int(fields[2]), int(fields[3], 16), number)
        elif kind == "C":
            core.write(int(fields[1], 16), int(fields[2], 16), number)
        elif kind == "X" and fields[1] == "core_reset":
            core.core_reset(int(fields[2]))
        elif kind == "X" and fields[1] == "ring_reset":
            core.ring_reset(number)
        elif kind == "X" and fields[1] == "tready":
            continue
        else:
            raise StimulusError(f"line {number}: cannot read '{text}'")
    core.finish()
    return core


# block schedule

def schedule(segment):
    free = 0
    for block in segment.blocks:
        block.start = max(block.ready_time, free)
        steps = STEPS_DATA + (STEPS_TAIL if block.next is not None else 0)
        block.detect_end = block.start + steps * STEP_CYCLES + 2 * STEP_CYCLES
        block.read_end = block.start + BLOCK_READ_STEPS * STEP_CYCLES
        free = block.detect_end + FLUSH_CYCLES

    # a later frame must not write a buffer before its block has been read
    for block in segment.blocks:
        for later in segment.frames:
            if later.start_time <= block.frame.start_time or later.buffer != block.frame.buffer:
                continue
            if later.data_time is None:
                continue
            if later.data_time is not None and later.data_time < block.read_end + RESET_MARGIN_CYCLES:
                raise StimulusError(f"frame {block.frame.number} (line {block.frame.line}): its buffer is "
                                    f"written by the frame on line {later.line} before detection has read it")
            break

    if segment.reset_time is None:
        for block in segment.blocks:
            block.axis = True
            block.tent_out = True
        return
    reset = segment.reset_time
    for block in segment.blocks:
        if abs(block.start - reset) < RESET_MARGIN_CYCLES:
            raise StimulusError(f"block of frame {block.frame.number}: starts too close to the core reset")
        block.axis = block.start < reset
        if block.start < reset <= block.detect_end + RESET_MARGIN_CYCLES:
            raise StimulusError(f"block of frame {block.frame.number}: detection overlaps the core reset")
        block.tent_out = block.detect_end + RESET_MARGIN_CYCLES < reset


def run_stimulus(lines):
    core = parse_stimulus(lines)
    for segment in core.segments:
        schedule(segment)
        for block in segment.blocks:
            block.result = run_block(block) if block.axis else None
    return core


# expected files

def expected_texts(core):
    axis = []
    tent = []
    for index, segment in enumerate(core.segments):
        if index > 0:
            axis.append("segment")
            tent.append("segment")
        for block in segment.blocks:
            if not block.axis:
                continue
            result = block.result
            axis.append(f"{block.frame.number} " + "".join(f"{value:02x}" for value in result.bytes))
            if block.tent_out and block.frame.settings["tent_enable"]:
                symbols = "".join(str(symbol) for symbol, _ in result.tent)
                phases = "".join(f"{phase:x}" for _, phase in result.tent)
                tent.append(f"{block.frame.number} {symbols} {phases}")
    counters = core.segments[-1].counters
    status = [f"{name} {counters[name] % 256}" for name in ("BLOCKS", "DROPPED", "ALONE", "LONG")]
    return {"expected_axis.txt": "\n".join(axis) + "\n" if axis else "",
            "expected_tent.txt": "\n".join(tent) + "\n" if tent else "",
            "expected_status.txt": "\n".join(status) + "\n"}


# one line per completed estimate: the segment, then QFRAME, SIGNAL0, SIGNAL1, NOISE0 and NOISE1 in hex
def quality_texts(core):
    lines = []
    for index, segment in enumerate(core.segments):
        reset = segment.reset_time
        for frame in segment.estimated:
            done = frame.estimate_time + ESTIMATE_CYCLES + RESET_MARGIN_CYCLES
            if reset is not None and frame.estimate_time <= reset < done:
                raise StimulusError(f"frame {frame.quality_number} (line {frame.line}): the core reset may meet "
                                    f"its estimate")
            lines.append(f"{index} " + " ".join(f"{value:02x}" for value in frame.quality))
    return "\n".join(lines) + "\n" if lines else ""


# debug dumps

def pairs(values):
    return " ".join(f"{re} {im}" for re, im in values)


def write_debug(core, directory):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    estimates = ["# segment frame slot h_first G0.re G0.im G1.re G1.im h0.re h0.im h1.re h1.im "
                 "R00 R11 R01.re R01.im sR S00 S11 S01.re S01.im v0.re v0.im v1.re v1.im sw "
                 "w0.re w0.im w1.re w1.im"]
    blocks = ["# block segment frame alone h_first interp_off scale_adj tent_enable slot_a slot_b j s "
              "A0.re A0.im A1.re A1.im B0.re B0.im B1.re B1.im D0.re D0.im D1.re D1.im t "
              "(j and slot_b are - for a block detected alone)"]
    combined = ["# block m x.re x.im (m = 256 to 259 are the tail words)"]
    correlations = ["# block step parity C'[a][b].re C'[a][b].im for a = 0..3 and b = 0..3, b fastest"]
    decisions = ["# block step vector (hex, bits 2s+1:2s hold the decision of state s)"]
    best = ["# block step state phase symbol metric"]
    metrics = ["# block step metrics of states 0..63"]
    symbols = ["# block segment frame symbols"]
    index = 0
    for segment_index, segment in enumerate(core.segments):
        for frame in segment.frames:
            est = frame.estimate
            if est is None:
                continue
            estimates.append(f"{segment_index} {frame.number} {frame.slot} {est.h_first} {pairs(est.G)} "
                             f"{pairs(est.h)} {est.R[0]} {est.R[1]} {est.R[2]} {est.R[3]} {est.sR} "
                             f"{est.S[0]} {est.S[1]} {est.S[2]} {est.S[3]} {pairs(est.v)} {est.sw} "
                             f"{pairs(est.w)}")
        for block in segment.blocks:
            result = block.result
            if result is None:
                continue
            settings = block.frame.settings
            alone = int(block.next is None)
            slot_b = block.next.slot if block.next is not None else "-"
            j = result.j if result.j is not None else "-"
            blocks.append(f"{index} {segment_index} {block.frame.number} {alone} {settings['h_first']} "
                          f"{settings['interp_off']} {settings['scale_adj']} {settings['tent_enable']} "
                          f"{block.frame.slot} {slot_b} {j} {result.s} {pairs(result.A)} {pairs(result.B)} "
                          f"{pairs(result.D)} {result.t}")
            for m, x in enumerate(result.x):
                combined.append(f"{index} {m} {x[0]} {x[1]}")
            for step in range(result.steps):
                parity = (step + settings["h_first"]) & 1
                flat = [value for row in result.correlations[step] for value in row]
                correlations.append(f"{index} {step} {parity} {pairs(flat)}")
                vector = sum(decision << (2 * state) for state, decision in enumerate(result.decisions[step]))
                decisions.append(f"{index} {step} {vector:032x}")
                state = result.best[step]
                best.append(f"{index} {step} {state} {state >> 2} {state & 3} {result.metrics[step][state]}")
                metrics.append(f"{index} {step} " + " ".join(str(value) for value in result.metrics[step]))
            symbols.append(f"{index} {segment_index} {block.frame.number} "
                           + "".join(str(symbol) for symbol in result.symbols))
            index += 1
    files = {"estimates.txt": estimates, "blocks.txt": blocks, "combined.txt": combined,
             "correlations.txt": correlations, "decisions.txt": decisions, "best.txt": best,
             "metrics.txt": metrics, "symbols.txt": symbols}
    for name, lines in files.items():
        (directory / name).write_text("\n".join(lines) + "\n")


def compare(case, texts):
    same = True
    for name, text in texts.items():
        path = pathlib.Path(case) / name
        if not path.exists():
            print(f"{path}: missing")
            same = False
            continue
        have = path.read_text().splitlines()
        want = text.splitlines()
        for number, (line_have, line_want) in enumerate(zip(have, want), start=1):
            if line_have != line_want:
                print(f"{path}:{number}: differs\n  file:  {line_have}\n  model: {line_want}")
                same = False
                break
        else:
            if len(have) != len(want):
                print(f"{path}: {len(have)} lines, model gives {len(want)}")
                same = False
    return same


def main():
    parser = argparse.ArgumentParser(description="bit-exact reference model of mlsd")
    parser.add_argument("--case", required=True, help="case folder holding stimulus.txt and expected_*.txt")
    parser.add_argument("--debug", help="folder for per-frame, per-block and per-step dumps")
    parser.add_argument("--quality", help="file for the quality registers after every estimate")
    arguments = parser.parse_args()
    try:
        lines = (pathlib.Path(arguments.case) / "stimulus.txt").read_text().splitlines()
        core = run_stimulus(lines)
    except StimulusError as error:
        print(f"{arguments.case}: {error}")
        return 1
    if arguments.debug:
        write_debug(core, arguments.debug)
    texts = expected_texts(core)
    try:
        if arguments.quality:
            pathlib.Path(arguments.quality).write_text(quality_texts(core))
        if (pathlib.Path(arguments.case) / "expected_quality.txt").exists():
            texts["expected_quality.txt"] = quality_texts(core)
    except StimulusError as error:
        print(f"{arguments.case}: {error}")
        return 1
    if not compare(arguments.case, texts):
        print(f"FAIL {arguments.case}")
        return 1
    print(f"PASS {arguments.case}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
