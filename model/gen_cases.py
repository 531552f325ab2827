#!/usr/bin/env python3
import math
import os
import pathlib
import sys

os.environ["OPENBLAS_NUM_THREADS"] = "1"
os.environ["OMP_NUM_THREADS"] = "1"

import numpy as np

import constants as c
import mlsd_model as model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
FIRST_GAP = 400
SAMPLE_LIMIT = 2047
HALF_STEPS = [c.phase_pulse(0.5 * index) for index in range(7)]


class Channel:
    def __init__(self, rng, sigma, turns_per_frame=(0.0, 0.0), amplitude=(450, 700), magnitudes=None):
        if magnitudes is None:
            magnitude = rng.uniform(amplitude[0], amplitude[1], 2)
        else:
            magnitude = np.array(magnitudes, dtype=float)
        angle = rng.uniform(0, 2 * math.pi, 2)
        self.gain = magnitude * np.exp(1j * angle)
        self.rate = np.array(turns_per_frame) / (c.SYMBOLS_PILOT + c.SYMBOLS_DATA)
        self.sigma = sigma
        self.interferer = None
        self.noise_steps = []
        self.gain_steps = []

    def add_interferer(self, first_word, last_word, power, signature):
        self.interferer = (first_word, last_word, power, np.array(signature))

    # from word `word` of frame `frame` on, each antenna's noise sigma
    def add_noise_step(self, frame, sigmas, word=0):
        self.noise_steps.append((frame, word, np.array(sigmas, dtype=float)))

    # from word `word` of frame `frame` on, each antenna's gain magnitude, at the same angle
    def add_gain_step(self, frame, magnitudes, word=0):
        self.gain_steps.append((frame, word, np.array(magnitudes, dtype=float)))

    def per_word(self, starts, count, steps, first):
        values = np.tile(np.array(first, dtype=float)[:, None], (1, count))
        for frame, word, value in sorted(steps, key=lambda step: (step[0], step[1])):
            values[:, starts[frame] + word:] = value[:, None]
        return values


def frame_spec(**fields):
    spec = {"data": c.SYMBOLS_DATA, "guard": 0, "emit": None, "sof": True, "extra_sof": None, "gap": None,
            "first_gap": None, "pauses": {}, "events": {}, "h_first": 0, "zero_phase": False}
    spec.update(fields)
    return spec


def symbol_stream(rng, frames):
    symbols = []
    indices = []
    for spec in frames:
        data = list(rng.integers(0, 4, spec["data"]))
        spec["symbols"] = [int(u) for u in data]
        frame_symbols = list(c.PILOT) + spec["symbols"] + [0] * spec["guard"]
        if spec["zero_phase"]:
            frame_symbols = zero_phase(frame_symbols, spec["h_first"])
            spec["symbols"] = frame_symbols[c.SYMBOLS_PILOT:c.SYMBOLS_PILOT + spec["data"]]
        for index, symbol in enumerate(frame_symbols):
            symbols.append(symbol)
            indices.append(c.index_k(index, spec["h_first"]))
    return symbols, indices


def zero_phase(frame_symbols, h_first):
    # the last two data symbols are chosen so that the frame adds no phase
    last = len(frame_symbols) - 1
    for first in range(4):
        for second in range(4):
            trial = frame_symbols[:last - 1] + [first, second]
            total = sum(c.index_k(index, h_first) * u for index, u in enumerate(trial))
            if total % 16 == 0:
                return trial
    raise ValueError("no zero-phase ending")


def modulate(symbols, indices, channel, rng, frame_words=None):
    count = 2 * len(symbols)
    phase = np.zeros(count)
    complete = 0
    for word in range(count):
        n = word >> 1
        if n >= 3 and word & 1 == 0:
            complete = (complete + indices[n - 3] * symbols[n - 3]) % 16
        partial = 0.0
        for i in range(max(0, n - 2), n + 1):
            partial += 2 * indices[i] * symbols[i] * HALF_STEPS[word - 2 * i]
        phase[word] = complete + partial
    time = np.arange(count) / 2.0
    signal = np.exp(2j * math.pi * phase / 16)
    # gain and noise steps, at word positions of the frames as modulated
    sigma = [channel.sigma, channel.sigma]
    magnitude = [1.0, 1.0]
    if channel.noise_steps or channel.gain_steps:
        starts = np.concatenate(([0], np.cumsum(frame_words)))
        if channel.noise_steps:
            sigma = channel.per_word(starts, count, channel.noise_steps, sigma)
        if channel.gain_steps:
            magnitude = channel.per_word(starts, count, channel.gain_steps, np.abs(channel.gain)) / \
                np.abs(channel.gain)[:, None]
    received = []
    for antenna in (0, 1):
        gain = channel.gain[antenna] * magnitude[antenna] * np.exp(2j * math.pi * channel.rate[antenna] * time)
        noise = sigma[antenna] * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        received.append(gain * signal + noise)
    if channel.interferer is not None:
        first, last, power, signature = channel.interferer
        length = last - first
        burst = math.sqrt(power / 2) * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
        for antenna in (0, 1):
            received[antenna][first:last] += signature[antenna] * burst
    words = []
    for word in range(count):
        parts = []
        for antenna in (0, 1):
            value = received[antenna][word]
            parts.append(int(np.clip(np.rint(value.real), -SAMPLE_LIMIT, SAMPLE_LIMIT)))
            parts.append(int(np.clip(np.rint(value.imag), -SAMPLE_LIMIT, SAMPLE_LIMIT)))
        words.append(sum((part & 0xFFF) << (12 * index) for index, part in enumerate(parts)))
    return words


def stimulus_lines(header, settings, frames, words, gap):
    lines = [f"# {text}" for text in header]
    lines.append("# the ring writes before the first word are the settings of frames 0 and 1")
    lines.append(f"C {model.CONTROL:02x} {settings[0]:02x}")
    lines.append(f"C {model.SCALE:02x} {settings[1]:02x}")
    starts = []
    position = 0
    for index, spec in enumerate(frames):
        length = 2 * (c.SYMBOLS_PILOT + spec["data"] + spec["guard"])
        emit = length if spec["emit"] is None else spec["emit"]
        frame_gap = gap if spec["gap"] is None else spec["gap"]
        for m in range(emit):
            for event in spec["events"].get(m, []):
                lines.append(event)
            if m == 0:
                starts.append(len(lines) + 1)
            word_gap = spec["pauses"].get(m, frame_gap)
            if m == 0 and spec["first_gap"] is not None:
                word_gap = spec["first_gap"]
            if position + m == 0:
                word_gap = FIRST_GAP
            sof = int((m == 0 and spec["sof"]) or m == spec["extra_sof"])
            value = words[position + m] if words is not None else 0
            lines.append(f"W {word_gap} {sof} {value:012x}")
        position += length
    return lines, starts


def build(name, seed, frames, channel_setup, gap=5, settings=(0x01, 0x00), notes=(), decoded=False):
    rng = np.random.default_rng(seed)
    channel = channel_setup(rng)

    # settings that the model gives each transmitted frame, from a pass with empty words
    lines, starts = stimulus_lines([], settings, frames, None, gap)
    core = model.parse_stimulus(lines)
    accepted = {frame.line: frame for segment in core.segments for frame in segment.frames}
    h_first = settings[0] >> 2 & 1
    for spec, start in zip(frames, starts):
        if start in accepted:
            h_first = accepted[start].settings["h_first"]
        spec["h_first"] = h_first

    symbols, indices = symbol_stream(rng, frames)
    frame_words = [2 * (c.SYMBOLS_PILOT + spec["data"] + spec["guard"]) for spec in frames]
    words = modulate(symbols, indices, channel, rng, frame_words)
    header = [f"{name}: seed {seed}, word gap {gap}, noise sigma {channel.sigma} LSB"] + list(notes)
    lines, starts = stimulus_lines(header, settings, frames, words, gap)
    core = model.run_stimulus(lines)

    texts = model.expected_texts(core)
    texts["stimulus.txt"] = "\n".join(lines) + "\n"
    truth = []
    for segment_index, segment in enumerate(core.segments):
        for frame in segment.frames:
            sent = symbols_sent(frame, frames, starts)
            if sent is not None:
                truth.append(f"{segment_index} {frame.number} " + "".join(str(u) for u in sent))
    texts["truth.txt"] = "\n".join(truth) + "\n"
    if decoded:
        check_decoded(name, core, frames, starts)
    return texts


def symbols_sent(frame, frames, starts):
    if frame.line not in starts:
        return None
    spec = frames[starts.index(frame.line)]
    if spec["data"] != c.SYMBOLS_DATA or spec["h_first"] != frame.settings["h_first"]:
        return None
    return spec["symbols"]


# The cases that the testbench checks against truth.txt must decode without error in the model, except that a block
# detected alone may miss its last symbol for lack of tail steps.
def check_decoded(name, core, frames, starts):
    failures = []
    for segment_index, segment in enumerate(core.segments):
        for block in segment.blocks:
            if block.result is None:
                continue
            label = f"segment {segment_index} block of frame {block.frame.number}"
            sent = symbols_sent(block.frame, frames, starts)
            if sent is None:
                failures.append(f"{label}: no symbols sent to compare with")
                continue
            wrong = [n for n, (have, want) in enumerate(zip(block.result.symbols, sent)) if have != want]
            if block.next is None and wrong == [c.SYMBOLS_DATA - 1]:
                continue
            if wrong:
                failures.append(f"{label}: {len(wrong)} symbols wrong, first {wrong[0]}")
    if failures:
        raise SystemExit(f"{name}: the model does not decode every block\n  " + "\n  ".join(failures))


# channels

def static(sigma):
    return lambda rng: Channel(rng, sigma)


def turning(sigma, turns):
    return lambda rng: Channel(rng, sigma, turns)


def interfered(sigma, first_word, last_word, power):
    def setup(rng):
        channel = Channel(rng, sigma)
        channel.add_interferer(first_word, last_word, power, (1.0, 0.9 * np.exp(2.2j)))
        return channel
    return setup


# cases

HIGH_SNR_SIGMA = 10
MIDDLE = 150
FRAME_WORDS = c.WORDS_FRAME
LOST_PILOT_WORDS = 20

# scale steps
NOISE_STEP_FRAMES = 8
NOISE_STEP_MAGNITUDES = (600, 450)
CALM_SIGMA = 3
NOISY_SIGMA = 4.5
GAIN_STEP_SIGMA = 4
GAIN_STEP_MAGNITUDES = ((500, 380), (707, 537))
GAIN_STEP_FRAME = 10
GAIN_STEP_WORD = c.WORDS_PILOT + c.WORDS_DATA // 2


def trailing_pilot(**fields):
    return frame_spec(emit=c.WORDS_PILOT, **fields)


def case_workload():
    frames = [frame_spec() for _ in range(8)] + [trailing_pilot()]
    return build("workload", 3, frames, static(HIGH_SNR_SIGMA), gap=4)


def case_nominal_static():
    frames = [frame_spec() for _ in range(6)] + [trailing_pilot()]
    return build("nominal_static", 1, frames, static(HIGH_SNR_SIGMA))


def case_nominal_turning():
    frames = [frame_spec() for _ in range(6)] + [trailing_pilot()]
    notes = ["antenna gains turn by 1/40 and 1/48 turn a frame"]
    return build("nominal_turning", 2, frames, turning(HIGH_SNR_SIGMA, (1 / 40, 1 / 48)), notes=notes)


def ring_write(control, scale):
    return [f"C {model.CONTROL:02x} {control:02x}", f"C {model.SCALE:02x} {scale:02x}"]


def case_settings_every_frame():
    # CONTROL and SCALE written in frame f apply to frame f + 2
    writes = [(0x05, 0x00), (0x03, 0x0E), (0x04, 0x01), (0x07, 0x0F), (0x01, 0x02), (0x06, 0x0D), (0x03, 0x00)]
    frames = [frame_spec(events={MIDDLE: ring_write(*pair)}) for pair in writes]
    frames.append(trailing_pilot())
    notes = ["CONTROL and SCALE are written in every frame and apply two frames later"]
    return build("settings_every_frame", 4, frames, static(HIGH_SNR_SIGMA), notes=notes)


def case_tready_random():
    frames = [frame_spec() for _ in range(5)] + [trailing_pilot()]
    frames[0]["events"] = {0: ["X tready random 50"]}
    return build("tready_random", 5, frames, static(HIGH_SNR_SIGMA))


def case_backpressure():
    frames = [frame_spec() for _ in range(7)] + [trailing_pilot()]
    frames[2]["events"] = {MIDDLE: ["X tready low 5500"]}
    notes = ["tready is held low for about three frames, so the FIFO drops whole blocks"]
    return build("backpressure", 6, frames, static(HIGH_SNR_SIGMA), notes=notes)


def case_frame_errors():
    frames = [
        frame_spec(guard=3),
        frame_spec(),
        frame_spec(extra_sof=30),
        frame_spec(),
        frame_spec(data=100),
        frame_spec(),
        frame_spec(sof=False),
        frame_spec(pauses={20: 63}),
        frame_spec(emit=20),
        frame_spec(first_gap=200),
        frame_spec(emit=20),
    ]
    notes = ["frame 0 is long (six extra words), an extra fe_sof comes at word 30 of frame 2,",
             "the frame started by it ends early at the next fe_sof, the fifth frame sent is short (248 words),",
             "the seventh frame sent has no fe_sof, the eighth pauses for 64 cycles before word 20,",
             "the ninth stops after word 19 until a fe_sof 201 cycles later, and the stream ends after word 19",
             "of the eleventh, so the block of the tenth is detected alone"]
    return build("frame_errors", 7, frames, static(HIGH_SNR_SIGMA), notes=notes)


def case_core_reset():
    frames = [frame_spec() for _ in range(10)] + [trailing_pilot()]
    # the frame before the reset runs at one word in seven cycles, so that its block is detected well before
    frames[3]["gap"] = 6
    frames[3]["events"] = {100: ["X tready low 2000"], MIDDLE: ring_write(0x04, 0x01)[::-1] + ["C 01 05"]}
    frames[4]["events"] = {0: ["X core_reset 20", "X tready ready"]}
    frames[4]["first_gap"] = 0
    # the fe_sof right after the first reset is ignored, so sent frame 5 is frame 0 again, and the second reset,
    # after word 10 of sent frame 7, comes while the last symbols of block 0 are written into the FIFO
    frames[7]["events"] = {11: ["X core_reset 20"]}
    notes = ["the core reset is held for 20 cycles with tready low and bytes waiting,",
             "after three ring writes, and the word after it, in the first cycle, carries fe_sof;",
             "a second core reset comes while a block is being written into the output FIFO"]
    return build("core_reset", 8, frames, static(HIGH_SNR_SIGMA), notes=notes)


def case_ring_reset():
    frames = [frame_spec() for _ in range(6)] + [trailing_pilot()]
    frames[1]["events"] = {MIDDLE: ring_write(0x07, 0x01)}
    frames[3]["events"] = {MIDDLE: ["X ring_reset 8", f"C {model.CONTROL:02x} {model.CONTROL_RESET:02x}"]}
    notes = ["the ring reset lasts 8 ring_clk cycles, after two ring writes;",
             "the write after it is meant for the first ring_clk cycle after the reset and writes the",
             "reset value, so the outcome is the same whether or not it is served"]
    return build("ring_reset", 9, frames, static(HIGH_SNR_SIGMA), notes=notes)


def case_interferer():
    frames = [frame_spec(zero_phase=True) for _ in range(5)] + [trailing_pilot()]
    first = 2 * FRAME_WORDS
    notes = ["an interferer is present during the pilot block of frame 2 only,",
             "and every frame adds no phase, so the alignment rotation is 0"]
    return build("interferer", 10, frames, interfered(HIGH_SNR_SIGMA, first, first + c.WORDS_PILOT, 300 ** 2),
                 notes=notes)


def case_tail_slots():
    # A cut frame keeps its pilot block. The frame after one cut with no block waiting must not take the slot whose
    # tail words the waiting block reads at step 128.
    frames = [frame_spec() for _ in range(2)]
    frames += [frame_spec(emit=c.WORDS_PILOT), frame_spec(emit=c.WORDS_PILOT)]
    frames += [frame_spec() for _ in range(2)]
    frames += [frame_spec(emit=c.WORDS_PILOT), frame_spec(emit=LOST_PILOT_WORDS), frame_spec(emit=c.WORDS_PILOT)]
    frames += [frame_spec() for _ in range(2)] + [trailing_pilot()]
    notes = ["frames 2 and 3 end after their pilot blocks, so frame 4 starts while block 1 still waits to read",
             "frame 2's pilot words 0 to 3 at step 128; frame 6 ends after its pilot block, frame 7 after word "
             f"{LOST_PILOT_WORDS - 1}",
             "(pilot block lost) and frame 8 after its pilot block, so frame 9 starts while block 5 waits for",
             "frame 6's pilot words 0 to 3"]
    return build("tail_slots", 14, frames, static(HIGH_SNR_SIGMA), gap=4, notes=notes, decoded=True)


def scale_channel(rng):
    channel = Channel(rng, CALM_SIGMA, magnitudes=NOISE_STEP_MAGNITUDES)
    for frame in range(NOISE_STEP_FRAMES):
        channel.add_noise_step(frame, (CALM_SIGMA, CALM_SIGMA if frame % 2 == 0 else NOISY_SIGMA))
    channel.add_noise_step(NOISE_STEP_FRAMES, (GAIN_STEP_SIGMA, GAIN_STEP_SIGMA))
    channel.add_gain_step(NOISE_STEP_FRAMES, GAIN_STEP_MAGNITUDES[0])
    channel.add_gain_step(GAIN_STEP_FRAME, GAIN_STEP_MAGNITUDES[1], GAIN_STEP_WORD)
    return channel


def case_scale_steps():
    frames = [frame_spec() for _ in range(GAIN_STEP_FRAME + 3)] + [trailing_pilot()]
    notes = [f"frames 0 to {NOISE_STEP_FRAMES - 1}: gains {NOISE_STEP_MAGNITUDES[0]} and {NOISE_STEP_MAGNITUDES[1]} "
             f"LSB, noise {CALM_SIGMA} LSB on antenna 0, and on antenna 1 {CALM_SIGMA} LSB in even frames and "
             f"{NOISY_SIGMA} LSB in odd ones;",
             f"from frame {NOISE_STEP_FRAMES}: gains {GAIN_STEP_MAGNITUDES[0][0]} and {GAIN_STEP_MAGNITUDES[0][1]} "
             f"LSB with noise {GAIN_STEP_SIGMA} LSB, and both gains 3 dB up to {GAIN_STEP_MAGNITUDES[1][0]} and "
             f"{GAIN_STEP_MAGNITUDES[1][1]} LSB",
             f"from word {GAIN_STEP_WORD} of frame {GAIN_STEP_FRAME}, in the middle of its data block"]
    return build("scale_steps", 26, frames, scale_channel, notes=notes, decoded=True)


CASE_BUILDERS = {
    "workload": case_workload,
    "nominal_static": case_nominal_static,
    "nominal_turning": case_nominal_turning,
    "settings_every_frame": case_settings_every_frame,
    "tready_random": case_tready_random,
    "backpressure": case_backpressure,
    "frame_errors": case_frame_errors,
    "core_reset": case_core_reset,
    "ring_reset": case_ring_reset,
    "interferer": case_interferer,
    "tail_slots": case_tail_slots,
    "scale_steps": case_scale_steps,
}


def main(names):
    for name in names or CASE_BUILDERS:
        texts = CASE_BUILDERS[name]()
        folder = CASES / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in texts.items():
            (folder / file_name).write_text(text)
        print(f"{name}: {sum(len(text) for text in texts.values())} bytes")


if __name__ == "__main__":
    main(sys.argv[1:])
