#!/usr/bin/env python3
import argparse
import itertools
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from csi_model import CONFIG, FIELD_H, FIELD_M, FIELD_N, FIELD_RESTART, MAX_M, MIN_M, PILOT, CsiModel, pack  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# a reset mark is no beat, and bit 42 of its word tells the testbench to apply a reset
RESET_MARK = 4


def to_word(value):
    return (max(-32768, min(32767, round(value.real * 32768))),
            max(-32768, min(32767, round(value.imag * 32768))))


class Channel:
    """a slowly rotating main path, a weaker second path and estimation noise"""

    def __init__(self, generator):
        self.paths = [
            (generator.uniform(0.25, 0.5), generator.uniform(-0.08, 0.08), generator.uniform(0, 2 * math.pi)),
            (generator.uniform(0.05, 0.2), generator.uniform(-0.15, 0.15), generator.uniform(0, 2 * math.pi)),
        ]
        self.noise = 0.004
        self.generator = generator
        self.instant = 0

    def sample(self):
        n = self.instant
        self.instant += 1
        value = sum(amplitude * complex(math.cos(speed * n + phase), math.sin(speed * n + phase))
                    for amplitude, speed, phase in self.paths)
        value += complex(self.generator.gauss(0, self.noise), self.generator.gauss(0, self.noise))
        return to_word(value)


class Stream:
    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.channels = {}
        self.beats = []

    def pilot(self, link, word=None):
        if word is None:
            if link not in self.channels:
                self.channels[link] = Channel(self.generator)
            word = self.channels[link].sample()
        self.beats.append((PILOT, link, pack(word)))

    def config(self, field, value, link=0):
        self.beats.append((CONFIG, link, (field << 16) | value))

    def reserved(self, kind):
        self.beats.append((kind, self.generator.randrange(256), self.generator.getrandbits(32)))

    def restart(self, value):
        # in_link is ignored, so give it a live link that the restart must not touch
        self.config(FIELD_RESTART, value, link=self.generator.choice(sorted(self.channels) or [0]))

    def reset_mark(self, beats):
        """the next beats are offered with the output held and then cut by a reset"""
        self.beats.append((RESET_MARK, beats, 0))


def workload():
    stream = Stream(101)
    for _ in range(3):
        for link in range(256):
            stream.pilot(link)
    return stream


def clamp_m(value):
    return min(max(value, MIN_M), MAX_M)


def config_queue():
    stream = Stream(102)
    for link in range(96, 104):
        stream.pilot(link)

    # behind queued pilots
    for link in (98, 99, 100, 101):
        stream.pilot(link)
    stream.config(FIELD_H, 2, link=0x5A)
    for link in (102, 103, 98, 99):
        stream.pilot(link)

    # behind a same-link pair
    stream.pilot(100)
    stream.pilot(100)
    stream.config(FIELD_M, 7, link=0xFF)
    stream.pilot(100)
    stream.pilot(101)

    # link count cut under queued pilots at and above it
    for link in (97, 98, 99, 100, 101):
        stream.pilot(link)
    stream.config(FIELD_N, 100, link=100)
    for link in (100, 101, 99, 150, 255, 0, 99, 98):
        stream.pilot(link)
    stream.pilot(98)
    stream.pilot(98)
    stream.config(FIELD_N, 256)
    for link in (100, 101, 255, 99):
        stream.pilot(link)

    # m clamped at every H, each word changing m; m is 7 here
    trained = itertools.cycle(range(96, 104))
    m = 7
    for horizon, large, queued in ((1, 0x8000, 2), (2, 0x0103, 0x8000), (3, 0x7FFF, 0), (4, 0x000B, 9)):
        stream.config(FIELD_H, horizon)
        low = (0, 1, 2)
        high = (8, large, 0xFFFF)
        for value in itertools.chain(*zip(*((low, high) if m == 7 else (high, low)))):
            assert clamp_m(value) != m
            stream.config(FIELD_M, value)
            m = clamp_m(value)
            stream.pilot(next(trained))
            stream.pilot(next(trained))

        # directly behind two queued pilots of one link
        link = next(trained)
        stream.pilot(link)
        stream.pilot(link)
        assert clamp_m(queued) != m
        stream.config(FIELD_M, queued, link=link)
        m = clamp_m(queued)
        stream.pilot(next(trained))
        stream.pilot(link)
    stream.config(FIELD_H, 2)

    # values out of range
    for value in (0, 5, 0x8004):
        stream.config(FIELD_H, value)
    stream.pilot(102)
    for value in (0, 257, 0xFFFF):
        stream.config(FIELD_N, value)
    stream.pilot(255)

    # unknown field codes
    for field, value in ((0, 4), (4, 1), (0xFFFF, 3), (0x0101, 2), (0x8001, 5)):
        stream.config(field, value)
    stream.pilot(96)

    # reserved beats
    for kind in (2, 3, 2, 3):
        stream.reserved(kind)
        stream.pilot(96 + stream.generator.randrange(8))

    # rounds of words between bursts
    settings = [(FIELD_H, 3), (FIELD_M, 3), (FIELD_H, 1), (FIELD_N, 101), (FIELD_M, 5), (FIELD_H, 4),
                (FIELD_N, 256), (FIELD_M, 4)]
    for field, value in settings:
        for _ in range(6):
            stream.pilot(96 + stream.generator.randrange(8))
        stream.config(field, value, link=stream.generator.randrange(256))
        stream.pilot(96 + stream.generator.randrange(8))
    return stream


def modes():
    stream = Stream(103)
    links = (17, 18, 64, 130, 200, 255)
    for m in range(3, 8):
        stream.config(FIELD_M, m)
        for horizon in range(1, 5):
            stream.config(FIELD_H, horizon)
            for _ in range(4):
                for link in links:
                    stream.pilot(link)
    return stream


def links():
    stream = Stream(104)
    plan = [
        (37, (36, 37, 38, 0, 255, 35, 37, 100, 36, 36, 1)),
        (1, (0, 1, 0, 2, 255, 0)),
        (200, (199, 200, 201, 150, 255, 199, 0)),
        (255, (254, 255, 254, 128)),
        (256, (255, 0, 37, 200, 254)),
    ]
    for count, pilots in plan:
        stream.config(FIELD_N, count)
        for link in pilots:
            stream.pilot(link)
    for count in (13, 64, 192):
        stream.config(FIELD_N, count)
        for _ in range(12):
            stream.pilot(stream.generator.choice((count - 1, count, count + 1, stream.generator.randrange(256))))
    return stream


def same_link():
    stream = Stream(105)
    for _ in range(64):
        stream.pilot(7)
    for _ in range(32):
        stream.pilot(3)
        stream.pilot(200)
    stream.config(FIELD_H, 1)
    for _ in range(16):
        stream.pilot(255)
    return stream


def constant():
    stream = Stream(106)
    corners = (-32768, 32767)
    for m, first in ((3, 10), (7, 20)):
        stream.config(FIELD_M, m)
        words = {
            first: to_word(0.5 + 0.5j),
            first + 1: to_word(-0.25 + 0.6j),
            first + 2: (32767, -32768),
            first + 3: (0, 0),
            first + 4: (-32768, -32768),
        }
        for _ in range(256):
            for link, word in words.items():
                stream.pilot(link, word)
    for _ in range(40):
        stream.pilot(30, (stream.generator.choice(corners), stream.generator.choice(corners)))
    return stream


def reset_a():
    stream = Stream(107)
    stream.config(FIELD_M, 5)
    stream.config(FIELD_H, 3)
    for _ in range(2):
        for link in range(8):
            stream.pilot(link)
    stream.config(FIELD_N, 4)
    for link in range(2, 7):
        stream.pilot(link)
    return stream


def reset_b():
    stream = Stream(108)
    for _ in range(3):
        for link in range(8):
            stream.pilot(link)
    return stream


def rounding():
    # Samples on a grid of 2^-7 leave products with their low bits zero, so that exact
    # ties at the narrowing steps are common rather than one in a few thousand.
    stream = Stream(109)
    channels = [Channel(stream.generator) for _ in range(40)]
    for m in (3, 5, 7):
        stream.config(FIELD_M, m)
        for _ in range(6):
            for link, channel in enumerate(channels):
                real, imag = channel.sample()
                stream.pilot(link, (real & ~0xff, imag & ~0xff))
    return stream


def shift():
    # White full-scale corner pilots put the largest energy into every direction of the
    # regressor, which drives P and its exponent E to their floor and the coefficient
    # shift Sw = 30 + sr - E to its largest value. The floor is lowest at m = 7, which
    # also needs the most updates to reach it.
    stream = Stream(110)
    corners = (-32768, 32767)
    for m, rounds in ((3, 24), (4, 24), (5, 24), (6, 32), (7, 40)):
        stream.config(FIELD_M, m)
        links = [32 + 4 * m + k for k in range(4)]
        for horizon in (4, 3, 2, 1):
            stream.config(FIELD_H, horizon)
            for _ in range(rounds):
                for link in links:
                    stream.pilot(link, (stream.generator.choice(corners), stream.generator.choice(corners)))
    return stream


def restart():
    # One block for each pair of m and H. Every block ends with a reset mark that
    # cuts a restart waiting behind an in-flight pilot of its link, and the next
    # block starts with two pilots of that link, so a restart that outlived the
    # reset would show in the second one's predictions.
    stream = Stream(112)
    counts = [1, 256, 2, 100, 255, 7, 256, 64, 3, 200, 128, 16, 254, 256, 31, 129, 192, 5, 99, 256]
    pairs = [(m, horizon) for m in range(3, 8) for horizon in (4, 1, 3, 2)]
    first = [8 + 11 * index for index in range(len(pairs) + 1)]
    for index, ((m, horizon), count) in enumerate(zip(pairs, counts)):
        a = first[index]
        b, c, d = a + 1, a + 2, a + 3
        e = count if count < 256 else a + 4
        assert e not in (a, b, c, d)
        links = (a, b, c, d, e)

        stream.config(FIELD_M, m, link=stream.generator.randrange(256))
        stream.config(FIELD_H, horizon, link=stream.generator.randrange(256))
        for _ in range(2):
            for link in links:
                stream.pilot(link)

        # behind queued pilots of its link, the last in flight when it reaches the head, then a pilot of its link
        stream.pilot(a)
        stream.pilot(a)
        stream.restart(a)
        stream.pilot(a)
        stream.pilot(b)
        stream.pilot(c)

        # back to back on one link and on two links
        stream.restart(b)
        stream.restart(b)
        stream.pilot(b)
        stream.restart(c)
        stream.restart(d)
        stream.pilot(d)
        stream.pilot(c)

        # values at and above N, one of them a live link
        stream.config(FIELD_N, count, link=e)
        stream.restart(count)
        stream.restart(count + 1 if count < 255 else 0xFFFF)
        stream.restart(0xFFFF)
        stream.pilot(0 if count > 1 else 1)
        stream.config(FIELD_N, 256)

        for _ in range(2):
            for link in links:
                stream.pilot(link)

        # cut a restart that waits behind a pilot of its link in flight
        following = first[index + 1]
        stream.reset_mark(2)
        stream.pilot(following)
        stream.restart(following)

    # after the last cut
    following = first[len(pairs)]
    for _ in range(3):
        for link in (following, following + 1):
            stream.pilot(link)

    # Cut a restart that waits for its link in flight with an m word, an H word and a pilot queued
    # behind it. A block that kept its queue across the reset would act on them after the init sweep.
    kept = following + 2
    stream.reset_mark(5)
    stream.pilot(kept)
    stream.restart(kept)
    stream.config(FIELD_M, 0, link=kept)
    stream.config(FIELD_H, 1, link=kept)
    stream.pilot(following + 1)
    for _ in range(3):
        for link in (following + 1, kept):
            stream.pilot(link)
    return stream


# frame and LINK_DONE of the default NUM_MAC = 4 (CSI channel predictor, Schedule)
FRAME = 15
LINK_DONE = 54
INTERLOCK_FRAMES = (LINK_DONE + FRAME - 1) // FRAME - 1
DEPTHS = 5


def occupancy_steps(history):
    """the issue steps open after a history of occupied frames, as (empty frames, windows)"""
    steps = []
    for empty in range(INTERLOCK_FRAMES + 1):
        frame = len(history) + empty
        if empty > 0 and (frame - INTERLOCK_FRAMES - 1 < 0 or not history[frame - INTERLOCK_FRAMES - 1]):
            continue
        trial = history + [False] * empty + [True]
        steps.append((empty, [occupancy_window(trial, index) for index in range(len(history), len(trial))]))
    return steps


def occupancy_window(frames, index):
    """occupied depths in frame index as a number, depth 0 in bit 0"""
    window = 0
    for depth in range(DEPTHS):
        if index - depth >= 0 and frames[index - depth]:
            window |= 1 << depth
    return window


def occupancy_reachable():
    """patterns that the same-link interlock alone can give, with the input queue never empty"""
    windows = set()
    states = {()}
    frontier = [[]]
    while frontier:
        following = []
        for history in frontier:
            for empty, stepped in occupancy_steps(history):
                windows.update(stepped)
                state = (history + [False] * empty + [True])[-DEPTHS:]
                if tuple(state) not in states:
                    states.add(tuple(state))
                    following.append(state)
        frontier = following
    return windows


def occupancy_plan(rounds):
    """issued links frame by frame (None for an empty frame), stepping through the patterns of occupied depths"""
    # With the input queue never empty, a pilot is issued at the first frame start at
    # which its link has been out of flight, so giving it the link issued four frames
    # before its wanted frame leaves one to three empty frames ahead of it. A pattern
    # whose empty depth is closed by an issue whose depth four frames back is empty
    # needs an empty queue instead, and so do four empty frames in a row.
    pool = list(range(128, 144))
    last_issue = {link: -100 for link in pool}
    reachable = occupancy_reachable()
    frames = []
    plans = []
    for _ in range(rounds):
        plan = []
        wanted = {window for window in reachable if "0000" not in f"{window:05b}"}
        while wanted:
            # shortest run of steps that reaches a wanted pattern
            history = [link is not None for link in frames[-DEPTHS:]]
            queue = [(history, [])]
            path = None
            while path is None:
                following = []
                for state, steps in queue:
                    for empty, windows in occupancy_steps(state):
                        if wanted & set(windows):
                            path = steps + [empty]
                            break
                        following.append(((state + [False] * empty + [True])[-DEPTHS:], steps + [empty]))
                    if path is not None:
                        break
                queue = following

            for empty in path:
                frame = len(frames) + empty
                if empty == 0:
                    link = min(pool, key=lambda candidate: last_issue[candidate])
                else:
                    link = frames[frame - INTERLOCK_FRAMES - 1]
                assert frame - last_issue[link] > INTERLOCK_FRAMES
                frames.extend([None] * empty + [link])
                last_issue[link] = frame
                plan.append(link)
                wanted -= {occupancy_window(frames, index) for index in range(frame - empty, frame + 1)}
        plans.append(plan)
    return frames, plans


def occupancy():
    # Same-link stalls alone set which frames issue, so the patterns do not depend on
    # the testbench's gaps as long as the input queue stays filled.
    stream = Stream(111)
    _, plans = occupancy_plan(4)
    for horizon, plan in zip((4, 3, 2, 1), plans):
        stream.config(FIELD_H, horizon)
        for link in plan:
            stream.pilot(link)
    return stream


CASES = [workload, config_queue, modes, links, same_link, constant, reset_a, reset_b, rounding, shift, occupancy,
         restart]


def expected(beats):
    """the input words and the expected output beats"""
    model = CsiModel()
    words = []
    outputs = []
    skip = 0
    for kind, link, data in beats:
        if kind == RESET_MARK:
            # the beats behind a mark are lost in the reset that follows them
            words.append((1 << 42) | (link << 32) | len(outputs))
            skip = link
            continue
        words.append((kind << 40) | (link << 32) | data)
        if skip > 0:
            skip -= 1
            if skip == 0:
                model.reset()
            continue
        outputs.extend(model.beat(kind, link, data))
    return words, outputs, model.largest


def write(path, words):
    with open(path, "w") as file:
        file.write(f"{len(words):011x}\n")
        for word in words:
            file.write(f"{word:011x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    for case in CASES:
        beats = case().beats
        words, outputs, largest = expected(beats)
        write(arguments.out / f"{case.__name__}.in.hex", words)
        write(arguments.out / f"{case.__name__}.out.hex",
              [(link << 34) | (step << 32) | data for link, step, data in outputs])
        print(f"{case.__name__:14s} {len(words):5d} beats in  {len(outputs):6d} beats out"
              f"  largest Sw {largest.get('shift_w', '-'):>2}  SP {largest.get('shift_p', '-'):>2}"
              f"  sr - E {largest.get('sr_minus_e', '-'):>3}")


if __name__ == "__main__":
    main()
