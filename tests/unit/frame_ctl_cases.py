#!/usr/bin/env python3
import argparse
import os
import random

import mbist_sequence

FRAME_WORDS = 304
PILOT_WORDS = 48
TAIL_WORDS = 4
TAIL_BASE = 48
LATE_WINDOW = 64
FRAME_NUMBERS = 128

# self-test control cycles from the first idle cycle to the sequencer start, and from the start to the restart
START_AFTER_IDLE = 2
RESTART_AFTER_START = 5125
# frame_ctl's memories in mbist_check bit order
MEMORIES = 3

# testbench timing, in drive cycles
FIRST_RELEASE = 10
READY_DELAY = 60
PULL_DELAY = 40
PULL_OFFSET = 2
EST_DONE_DELAY = 110
BUSY_LONGEST = 1500
WAIT_MARGIN = 20
BLOCK_READ_CYCLES = 600
GUARD = 3
# Unless the core is idle at the take, the sequencer start is predicted to within a few cycles, so no word of the test
# may come this close to the predicted restart.
TEST_GUARD = 30


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.items = []

    def word(self, gap, sof=False):
        self.items.append(("W", gap, int(sof), self.rng.getrandbits(48)))

    def words(self, count, gap=None):
        for _ in range(count):
            self.word(gap if gap else self.rng.randint(5, 7))

    def frame(self, length=FRAME_WORDS, gap=None, first_gap=None):
        self.word(first_gap if first_gap else (gap if gap else 6), sof=True)
        self.words(length - 1, gap)

    def reset(self, gap, length):
        self.items.append(("R", gap, length, 0))

    def take(self, gap, check, flipped=False):
        self.items.append(("T", gap, check, int(flipped)))

    def resume(self, gap, sof=False):
        """A word timed from the cycle in which the test's restart is high."""
        self.items.append(("S", gap, int(sof), self.rng.getrandbits(48)))


class FrameModel:
    def __init__(self, settings):
        self.settings = settings
        self.pull_next = 0
        self.pilots = []
        self.ests = []
        self.pram_words = []
        self.frames = []
        self.dets = []
        self.counts = {"dropped": 0, "alone": 0, "long": 0, "pulls": 0}
        self.est_count = 0
        self.last_det = -10 ** 9
        self.last_est_done = -10 ** 9
        self.tests = []
        self.test = None
        self.sofs_held = 0
        self.latest_word = 0
        self.restart(FIRST_RELEASE)

    def restart(self, release):
        self.state = "idle"
        self.index = 0
        self.last_word = 0
        self.t303 = 0
        self.extra = False
        self.idle_since = release
        self.restart_attributes()
        self.frame = None
        self.block = None
        self.ready_at = release + READY_DELAY
        self.ready_pull = self.pull_next
        self.pull_next += 1
        self.completions = []

    def restart_attributes(self):
        # the first frame accepted after a core reset or a self-test is frame 0 in slot 0 and buffer 0
        self.stalled = False
        self.stalled_keeps_slot = False
        self.slot = 1
        self.buffer = 1
        self.number = FRAME_NUMBERS - 1

    def held(self, t):
        index = self.ready_pull
        for done, pull in self.completions:
            if abs(t - done) <= GUARD:
                raise ValueError(f"sof at {t} too close to a pull completion at {done}")
            if done <= t:
                index = pull
        return self.settings[index]

    def emit(self, ready):
        block = self.block
        margin = self.last_det + BUSY_LONGEST - ready
        if abs(margin) <= WAIT_MARGIN:
            raise ValueError(f"block ready at {ready} too close to the end of the previous detection")
        start = max(ready + 2, self.last_det + BUSY_LONGEST + 2)
        self.last_det = start
        self.dets.append({
            "buffer": block["buffer"],
            "slot_a": block["slot"],
            "slot_b": block.get("slot_b", block["slot"] ^ 1),
            "alone": int(block["alone"]),
            "h_first": block["h_first"],
            "interp_off": block["interp_off"],
            "scale_adj": block["scale_adj"],
            "tent_enable": block["tent_enable"],
            "frame": block["number"],
            "est_a": block["est_a"],
            "est_b": block.get("est_b", 0),
            "data": block["data"],
            "tail": block.get("tail", 0),
            "time": start,
            "waits": margin > 0,
            "longest": len(self.dets) % 3,
        })
        self.block = None

    def make_alone(self, t):
        self.block["alone"] = True
        self.counts["alone"] += 1
        self.emit(t)

    def check_timeout(self, t):
        if self.state == "late" and t - self.t303 > LATE_WINDOW:
            self.state = "idle"
            self.idle_since = self.t303 + LATE_WINDOW
            if self.block is not None and self.block["state"] == "pilot":
                self.make_alone(self.t303 + LATE_WINDOW)
        elif self.state == "recv" and t - self.last_word > LATE_WINDOW:
            # a stalled frame is dropped as if a sof had come, and the next frame takes its buffer
            self.state = "idle"
            self.idle_since = self.last_word + LATE_WINDOW
            self.counts["dropped"] += 1
            self.stalled = True
            self.stalled_keeps_slot = not self.frame["serves"]
            self.frame["outcome"] = "stalled"
            if self.index < PILOT_WORDS and self.block is not None and self.block["state"] == "pilot":
                self.make_alone(self.last_word + LATE_WINDOW)

    def word(self, t, sof, seq):
        self.check_timeout(t)
        self.latest_word = t
        test = self.test
        if test is not None and test["restart"] is not None and t >= test["restart"]:
            self.test = None
        elif test is not None and t >= test["take"] and sof:
            # the hold lasts from the cycle after the take to the restart, and a sof in it is a plain word
            self.sofs_held += 1
            sof = 0
        if sof and abs(t - self.ready_at) <= GUARD:
            raise ValueError(f"sof at {t} too close to the first pull at {self.ready_at}")
        if sof and t >= self.ready_at:
            self.accept(t, seq)
        elif self.state == "recv":
            self.frame_word(t, seq)
        elif self.state == "late":
            self.extra = True

    def accept(self, t, seq):
        # gorizia-mlsd specification, Memories: the next frame takes the other slot after a frame whose slot serves a
        # block (its data block is complete, or a block waited for its pilot block at its word 47), else the same one
        abandon = self.state == "recv"
        pilot_lost = abandon and self.index < PILOT_WORDS
        keeps_slot = self.stalled_keeps_slot
        if abandon:
            self.counts["dropped"] += 1
            keeps_slot = not self.frame["serves"]
            self.frame["outcome"] = "cut at word %d" % self.index
            if pilot_lost and self.block is not None and self.block["state"] == "pilot":
                self.make_alone(t)
        elif self.state == "late" and self.extra:
            self.counts["long"] += 1
        if not keeps_slot:
            self.slot ^= 1
        if not (abandon or self.stalled):
            self.buffer ^= 1
        self.stalled = False
        self.stalled_keeps_slot = False
        self.number = (self.number + 1) % FRAME_NUMBERS
        control, scale = self.held(t)
        self.frame = {
            "slot": self.slot,
            "buffer": self.buffer,
            "number": self.number % 16,
            "number7": self.number,
            "h_first": (control >> 2) & 1,
            "interp_off": (control >> 1) & 1,
            "tent_enable": control & 1,
            "scale_adj": scale & 15,
            "base": seq,
            "est": None,
            "serves": False,
            "outcome": "complete",
        }
        self.frames.append(self.frame)
        self.pram_words.append((seq, 0, TAIL_BASE + 8 * self.slot, self.number, self.slot))
        self.completions.append((t + PULL_OFFSET + PULL_DELAY, self.pull_next))
        self.pull_next += 1
        self.counts["pulls"] += 1
        self.state = "recv"
        self.index = 1
        self.last_word = t

    def frame_word(self, t, seq):
        frame = self.frame
        index = self.index
        self.last_word = t
        if index < PILOT_WORDS:
            address = TAIL_BASE + 8 * frame["slot"] + index if index < TAIL_WORDS else index
            self.pram_words.append((seq, index, address, frame["number7"], frame["slot"]))
        if 4 <= index < PILOT_WORDS:
            self.pilots.append((index, seq, frame["h_first"], frame["slot"], frame["number7"]))
        if index == PILOT_WORDS - 1:
            frame["est"] = self.est_count
            self.ests.append((frame["h_first"], frame["slot"], frame["base"], frame["number7"]))
            self.est_count += 1
            self.last_est_done = t + EST_DONE_DELAY + 6
            if self.block is not None and self.block["state"] == "pilot":
                frame["serves"] = True
                self.block["est_b"] = frame["est"]
                self.block["tail"] = frame["base"]
                self.block["slot_b"] = frame["slot"]
                self.emit(t + EST_DONE_DELAY + 6)
        if index == FRAME_WORDS - 1:
            if self.block is not None or self.last_det + WAIT_MARGIN > t:
                raise ValueError(f"block complete at {t} while another waits")
            self.block = dict(frame)
            self.block.update(state="pilot", alone=False, est_a=frame["est"], data=frame["base"] + PILOT_WORDS)
            self.state = "late"
            self.t303 = t
            self.extra = False
        self.index += 1

    def take(self, t, check, flipped):
        self.check_timeout(t)
        if self.test is not None:
            raise ValueError(f"take at {t} while a test is in flight")
        self.test = {"take": t, "check": check, "flipped": flipped, "restart": None, "aborted": False}
        self.tests.append(self.test)

    def predict_start(self):
        # the core is idle once the frame has ended, its block has been detected and every unit is idle again
        test = self.test
        take = test["take"]
        busy_until = max(self.idle_since + 2, self.last_det + BUSY_LONGEST + 1, self.last_est_done)
        idle = max(take + 1, busy_until)
        test["exact"] = int(self.state == "idle" and self.block is None and busy_until + TEST_GUARD < take)
        test["wait"] = idle + START_AFTER_IDLE - take

    def end_of_test(self):
        """Predicts the test's start and restart once every word before the restart has come."""
        test = self.test
        self.check_timeout(10 ** 12)
        self.predict_start()
        test["restart"] = test["take"] + test["wait"] + RESTART_AFTER_START
        if not test["exact"] and self.latest_word >= test["restart"] - TEST_GUARD:
            raise ValueError(f"word at {self.latest_word} too close to the predicted restart at {test['restart']}")
        self.restart_attributes()
        return test["restart"]

    def reset(self, start, release):
        self.check_timeout(start)
        if self.test is not None and self.test["restart"] is None:
            self.predict_start()
            if not self.test["exact"] or start <= self.test["take"] + self.test["wait"]:
                raise ValueError(f"reset at {start} is not in the test taken at {self.test['take']} by an idle core")
            self.test["aborted"] = True
            self.test = None
        if self.dets and self.dets[-1]["time"] + BLOCK_READ_CYCLES > start:
            raise ValueError(f"reset at {start} while a block may still be read")
        if self.block is not None and self.block["state"] != "pilot":
            raise ValueError(f"reset at {start} with a block about to start")
        self.restart(release)


def build(rng):
    stim = Stimulus(rng)

    # sof before the first pull completes is ignored
    stim.word(2, sof=True)
    stim.words(10, 6)
    stim.word(6, sof=True)

    # frame 0 ends on time
    stim.words(FRAME_WORDS - 1, 6)
    # frame 1 ends late, after three extra words
    stim.frame(gap=6)
    stim.words(3, 6)
    # frame 2 at the fastest rate, then frame 3 abandoned at word 20
    stim.frame(gap=5, first_gap=6)
    stim.frame(length=20, gap=5, first_gap=5)
    # frame 4 times out: the first word after 65 cycles carries the sof
    stim.frame(gap=5, first_gap=5)
    stim.words(10, 6)
    # frame 5 ends late with its sof exactly 64 cycles after word 303
    stim.frame(gap=6, first_gap=5)
    stim.words(11, 5)
    # frame 6 on time, frame 7 abandoned at word 100 with its pilot block kept
    stim.frame(gap=6, first_gap=9)
    stim.frame(length=100, gap=6)
    # frame 8 followed by a long pause
    stim.frame(gap=6)
    # frames 9 and 10 abandoned at words 1 and 47
    stim.frame(length=1, first_gap=200)
    stim.frame(length=47, gap=6)
    # frame 11 on time, frame 12 abandoned at word 48, frame 13 at word 303
    stim.frame(gap=6)
    stim.frame(length=48, gap=5, first_gap=6)
    stim.frame(length=303, first_gap=5)
    # frames 14 to 19 wrap the frame number
    for _ in range(6):
        stim.frame()
    # frame 20 pauses for exactly 64 cycles before words 30 and 200 and goes on
    stim.frame(length=30)
    stim.word(LATE_WINDOW)
    stim.words(169)
    stim.word(LATE_WINDOW)
    stim.words(103)
    # frame 21 stops after word 46 for 65 cycles, so block 20 is detected alone and words wait for a sof
    stim.frame(length=47)
    stim.word(LATE_WINDOW + 1)
    stim.words(5)
    # frame 22 takes the slot and buffer of frame 21, and frame 23 stops after word 47 with its pilot block kept
    stim.frame(first_gap=30)
    stim.frame(length=48)
    # frame 24 starts just after the timeout, frame 25 is abandoned by a sof 64 cycles after its word 39
    stim.frame(first_gap=LATE_WINDOW + 1)
    stim.frame(length=40)
    stim.frame(first_gap=LATE_WINDOW)
    # Slot rule sequences. Each starts after a core reset, from frame 0 in slot 0, so that a wrong slot shows in the
    # sequence that causes it. All but the last end with a frame that stops after its word 47, whose pilot block
    # completes the block before it.
    # frames 0 and 1 complete, 2 and 3 cut at word 48, 4 and 5 complete: block 1 reads the tail words of frame 2 at
    # step 128, so frame 4 must take frame 3's slot
    stim.reset(2000, 40)
    stim.frame(first_gap=100)
    stim.frame()
    stim.frame(length=48)
    stim.frame(length=48)
    stim.frame()
    stim.frame()
    stim.frame(length=48)
    # a lost pilot block, then a cut at word 48 with no block waiting: the frames after both keep the slot
    stim.reset(2000, 40)
    stim.frame(first_gap=100)
    stim.frame(length=20)
    stim.frame(length=48)
    stim.frame()
    stim.frame()
    stim.frame(length=48)
    # no fe_sof after a complete frame, so its block is detected alone; the next frame stops after word 47 with no
    # block waiting and hands its slot on
    stim.reset(2000, 40)
    stim.frame(first_gap=100)
    stim.frame(first_gap=LATE_WINDOW + 1, length=48)
    stim.frame(first_gap=LATE_WINDOW + 1)
    stim.frame()
    stim.frame(length=48)
    # a late fe_sof after three extra words, then a cut at word 48 with a block waiting: the next frame takes the
    # other slot
    stim.reset(2000, 40)
    stim.frame(first_gap=100)
    stim.words(3, 6)
    stim.frame(first_gap=20, length=48)
    stim.frame()
    stim.frame()
    stim.frame(length=48)
    # a frame cut at word 100 serves the block before it; the next stops after word 302 with no block waiting and
    # hands its slot on, and the one after that stops after word 302 with a block waiting
    stim.reset(2000, 40)
    stim.frame(first_gap=100)
    stim.frame(length=100)
    stim.frame(length=303)
    stim.frame(first_gap=LATE_WINDOW + 1)
    stim.frame(length=303)
    stim.frame(first_gap=LATE_WINDOW + 1)

    # reset in mid-frame, with a sof in the first cycle after it
    stim.frame(length=200)
    stim.reset(6, 40)
    stim.word(0, sof=True)
    stim.words(8, 6)
    stim.frame(first_gap=30)
    stim.frame(gap=5)
    stim.frame(length=10)
    stim.frame(gap=5)
    # 130 short frames, each abandoned by the next sof, carry the frame number past 127
    for _ in range(130):
        stim.frame(length=6, gap=5, first_gap=5)
    stim.frame(first_gap=5)

    # a test taken by an idle core ignores words with and without sof; the first sof after it is frame 0
    stim.take(3000, 0)
    stim.word(1000, sof=True)
    stim.words(3, 7)
    stim.word(2000)
    stim.resume(0, sof=True)
    stim.words(FRAME_WORDS - 1, 6)

    # a test taken in mid-frame: a sof in the hold is the frame's next word, and the block is detected alone
    stim.frame()
    stim.frame(length=100)
    stim.take(6, 0b111)
    stim.word(6, sof=True)
    stim.words(FRAME_WORDS - 101, 5)
    stim.words(2, 6)
    stim.resume(10, sof=True)
    stim.words(FRAME_WORDS - 1, 6)

    # a sof sampled at the edge that starts the take cycle still starts a frame, which is received whole
    stim.word(3000, sof=True)
    stim.take(1, 0b010)
    stim.words(FRAME_WORDS - 1, 6)
    stim.resume(7, sof=True)
    stim.words(FRAME_WORDS - 1, 6)

    # a sof sampled at the edge that ends the take cycle, and one in the cycle of the restart, are held off
    stim.take(3000, 0b101)
    stim.word(0, sof=True)
    stim.words(3, 6)
    stim.resume(-1, sof=True)
    stim.word(5, sof=True)
    stim.words(FRAME_WORDS - 1, 6)

    # a core reset while the sequence runs ends the test, and the next test passes
    stim.take(3000, 0b011)
    stim.reset(2500, 40)
    stim.frame(first_gap=100, gap=6)
    stim.frame(gap=5)
    stim.take(3000, 0)
    stim.resume(5, sof=True)
    stim.words(FRAME_WORDS - 1, 6)

    # each bit of each memory differs once in a read of 0 and once in a read of 1
    stim.take(3000, 0, flipped=True)
    stim.resume(5, sof=True)
    stim.words(FRAME_WORDS - 1, 6)
    return stim


def run_model(stim, settings):
    model = FrameModel(settings)
    end = FIRST_RELEASE
    seq = 0
    for kind, gap, value, data in stim.items:
        if kind == "W":
            end += gap
            model.word(end, value, seq)
            seq += 1
        elif kind == "S":
            end = model.end_of_test() + gap
            model.word(end, value, seq)
            seq += 1
        elif kind == "T":
            end += gap
            model.take(end, value, data)
        else:
            start = end + gap
            end = start + value
            model.reset(start, end)
    model.check_timeout(end + 10 ** 6)
    if model.test is not None:
        raise ValueError("the last test has no restart")

    # the unit that stays busy longest after a block start is the one the next start waits for
    waiting = [index for index, det in enumerate(model.dets) if det["waits"]]
    for turn, index in enumerate(waiting):
        model.dets[index - 1]["longest"] = turn % 3
    if len(waiting) < 3:
        raise ValueError("fewer than three block starts wait for a busy unit")
    return model


def write(directory, stim, settings, model, rng):
    os.makedirs(directory, exist_ok=True)
    kinds = {"W": 0, "R": 1, "T": 2, "S": 3}
    with open(os.path.join(directory, "stimulus.txt"), "w") as out:
        for kind, gap, value, data in stim.items:
            out.write(f"{kinds[kind]} {gap} {value} {data:012x}\n")
    with open(os.path.join(directory, "settings.txt"), "w") as out:
        for control, scale in settings:
            out.write(f"{control:02x} {scale:02x}\n")
    with open(os.path.join(directory, "pilots.txt"), "w") as out:
        for index, seq, h_first, slot, number in model.pilots:
            out.write(f"{index} {seq} {h_first} {slot} {number}\n")
    with open(os.path.join(directory, "estimates.txt"), "w") as out:
        for h_first, slot, base, number in model.ests:
            out.write(f"{h_first} {slot} {base} {number}\n")
    # every word that frame_ctl writes into the pilot RAM, in order: word, index, address, frame number and slot
    with open(os.path.join(directory, "pilot_ram_words.txt"), "w") as out:
        for seq, index, address, number, slot in model.pram_words:
            out.write(f"{seq} {index} {address} {number} {slot}\n")
    with open(os.path.join(directory, "frames.txt"), "w") as out:
        out.write("# frame slot buffer outcome\n")
        for frame in model.frames:
            out.write(f"{frame['number7']} {frame['slot']} {frame['buffer']} {frame['outcome']}\n")
    fields = ["buffer", "slot_a", "slot_b", "alone", "h_first", "interp_off", "scale_adj", "tent_enable", "frame",
              "est_a", "est_b", "data", "tail", "longest"]
    with open(os.path.join(directory, "blocks.txt"), "w") as out:
        for det in model.dets:
            out.write(" ".join(str(det[name]) for name in fields) + "\n")
    with open(os.path.join(directory, "totals.txt"), "w") as out:
        counts = model.counts
        out.write(f"{counts['dropped']} {counts['alone']} {counts['long']} {counts['pulls']}\n")
    # check bits, exact wait, wait from the take to the sequencer start, aborted, fail bits, and for each memory the
    # reads and the mismatches
    with open(os.path.join(directory, "tests.txt"), "w") as tests, \
            open(os.path.join(directory, "flips.txt"), "w") as flips:
        for index, test in enumerate(model.tests):
            chosen = []
            if test["flipped"]:
                for memory in range(MEMORIES):
                    chosen += mbist_sequence.choose_flips(rng, memory)
                chosen.sort()
            _, fail, reads, mismatches = mbist_sequence.run(test["check"], chosen)
            counts = reads[:MEMORIES] + mismatches[:MEMORIES]
            tests.write(f"{test['check']} {test['exact']} {test['wait']} {int(test['aborted'])} "
                        f"{fail & ((1 << MEMORIES) - 1)} " + " ".join(str(count) for count in counts) + "\n")
            for operation, memory, address, bit in chosen:
                flips.write(f"{index} {operation} {memory} {address} {bit}\n")
    mbist_sequence.write_sequence(os.path.join(directory, "sequence.txt"))


def main():
    parser = argparse.ArgumentParser(description="word streams and expected outcomes for the frame_ctl testbench")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stim = build(rng)
    settings = [(rng.getrandbits(8), rng.getrandbits(8)) for _ in range(512)]
    model = run_model(stim, settings)
    write(args.out, stim, settings, model, rng)
    counts = model.counts
    print(f"{sum(1 for item in stim.items if item[0] in 'WS')} words, {len(model.dets)} blocks, "
          f"{len(model.ests)} estimates, dropped {counts['dropped']}, alone {counts['alone']}, "
          f"long {counts['long']}, pulls {counts['pulls']}, self-tests {len(model.tests)} "
          f"({sum(test['exact'] for test in model.tests)} taken by an idle core), sofs held off {model.sofs_held}")


if __name__ == "__main__":
    main()
