#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# post_cases.py  Merge and store cases for the post-processor test
# ----------------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import peq_model  # noqa: E402

NUM_TAPS = 24
TAGS = 512


# ----------------------------------------------------------------------------
# Set shapes
# ----------------------------------------------------------------------------

def random_part(rng, bits):
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def lane_like_set(rng, main_tap):
    taps = [(random_part(rng, 10), random_part(rng, 10)) for _ in range(NUM_TAPS)]
    taps[main_tap] = (0x2000 + random_part(rng, 11), random_part(rng, 11))
    return taps


def random_set(rng, main_tap):
    return [(random_part(rng, 16), random_part(rng, 16)) for _ in range(NUM_TAPS)]


def zero_main_set(rng, main_tap):
    taps = lane_like_set(rng, main_tap)
    taps[main_tap] = (0, 0)
    return taps


def tiny_main_set(rng, main_tap):
    taps = lane_like_set(rng, main_tap)
    taps[main_tap] = (rng.randint(-40, 40), rng.randint(-40, 40))
    return taps


def huge_main_set(rng, main_tap):
    taps = [(random_part(rng, 16), random_part(rng, 16)) for _ in range(NUM_TAPS)]
    taps[main_tap] = (rng.choice([-32768, 32767]), rng.choice([-32768, 32767, 0]))
    return taps


def edge_main_set(rng, main_tap):
    # P just around 2^22, where the reciprocal reaches the clamp
    taps = lane_like_set(rng, main_tap)
    taps[main_tap] = rng.choice([(2048, 0), (2047, 0), (2048, 1), (0, -2048), (1448, 1449)])
    return taps


SHAPES = [lane_like_set, random_set, zero_main_set, tiny_main_set, huge_main_set, edge_main_set]


# ----------------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------------

class CaseWriter:

    def __init__(self, path):
        self.lines = []
        self.path = path
        self.store = {}
        self.main_tap = 0
        self.merges = 0

    def init(self, main_tap):
        self.main_tap = main_tap
        self.store = {tag: peq_model.unity_words(main_tap) for tag in range(TAGS)}
        self.lines.append(f"I {main_tap:x}")

    def mode(self, ready_mode, gap_mode):
        self.lines.append(f"P {ready_mode:x} {gap_mode:x}")

    def merge(self, tag, taps):
        stored = peq_model.set_taps(self.store[tag])
        merged = peq_model.post_merge(taps, stored, self.main_tap)
        merged_words = peq_model.set_words(merged)
        self.store[tag] = merged_words
        words = " ".join(f"{word:08x}" for word in peq_model.set_words(taps))
        expected = " ".join(f"{word:08x}" for word in merged_words)
        self.lines.append(f"M {tag:x} {words} {expected}")
        self.merges += 1

    def write(self, tag, tap, word):
        if tap < NUM_TAPS:
            self.store[tag] = list(self.store[tag])
            self.store[tag][tap] = word
        self.lines.append(f"W {tag:x} {tap:x} {word:08x}")

    def read(self, tag, tap):
        expected = self.store[tag][tap] if tap < NUM_TAPS else 0
        self.lines.append(f"R {tag:x} {tap:x} {expected:08x}")

    def drain(self):
        self.lines.append("D")

    def rate(self, label):
        self.lines.append(f"T {label:x}")

    def spacing(self, cycles):
        self.lines.append(f"G {cycles:x}")

    def bist(self):
        self.lines.append("B")

    def save(self):
        self.lines.append("E")
        self.path.write_text("\n".join(self.lines) + "\n")


def build(path, seed):
    rng = random.Random(seed)
    cases = CaseWriter(path)

    # Every main tap, with stored sets from earlier merges
    for main_tap in range(NUM_TAPS):
        cases.init(main_tap)
        cases.mode(main_tap % 3, main_tap % 2)
        tags = [rng.randrange(TAGS) for _ in range(3)]
        for index in range(6):
            shape = SHAPES[(main_tap + index) % len(SHAPES)]
            cases.merge(tags[index % 3], shape(rng, main_tap))
        cases.drain()
        for tag in tags:
            cases.read(tag, main_tap)
            cases.read(tag, rng.randrange(NUM_TAPS))

    # Register-port writes merged into later sets
    cases.init(7)
    cases.mode(1, 1)
    for _ in range(4):
        tag = rng.randrange(TAGS)
        for tap in rng.sample(range(NUM_TAPS), 3):
            cases.write(tag, tap, rng.getrandbits(32))
        cases.write(tag, 24 + rng.randrange(8), rng.getrandbits(32))
        cases.read(tag, 25)
        cases.merge(tag, lane_like_set(rng, 7))
        cases.drain()
        for tap in range(NUM_TAPS):
            cases.read(tag, tap)

    # Long run with MAC backpressure
    cases.mode(1, 1)
    for _ in range(40):
        cases.merge(rng.randrange(16), rng.choice(SHAPES)(rng, 7))
    cases.drain()

    # Steady traffic at the shortest average set interval of two lanes
    # (48-symbol bursts), in which no lane may wait for the input buffer
    cases.init(11)
    cases.mode(0, 1)
    cases.spacing(48 * 24 // 2)
    for _ in range(8):
        cases.merge(rng.randrange(TAGS), lane_like_set(rng, 11))
    cases.drain()
    cases.spacing(0)

    # Saturated merges for the cycle count
    for main_tap in (7, 11):
        cases.init(main_tap)
        cases.mode(0, 0)
        cases.rate(main_tap)
        for index in range(6):
            cases.merge(100 + index, lane_like_set(rng, main_tap))
        cases.drain()

    # BIST compare and the store afterwards
    cases.bist()
    cases.init(5)
    cases.mode(0, 1)
    cases.merge(3, lane_like_set(rng, 5))
    cases.drain()
    cases.read(3, 5)

    cases.save()
    return cases.merges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    merges = build(arguments.output, arguments.seed)
    print(f"{arguments.output}: {merges} merges")


if __name__ == "__main__":
    main()
