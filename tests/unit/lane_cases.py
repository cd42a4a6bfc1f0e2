#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_cases.py  Burst cases and expected sets for the lane test
# ----------------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import peq_model  # noqa: E402

NUM_TAPS = 24
MAIN_TAPS = (0, 1, 2, 5, 7, 12, 22, 23)


# ----------------------------------------------------------------------------
# Burst shapes
# ----------------------------------------------------------------------------

def burst_length(rng, mode, main_tap):
    if mode == "rate":
        return rng.randint(2, 80)
    roll = rng.random()
    if roll < 0.15:
        return rng.randint(1, 3)
    if roll < 0.30:
        return rng.randint(1, max(1, main_tap))
    if roll < 0.45:
        return rng.randint(20, 30)
    return rng.randint(1, 80)


def symbol_part(rng, style):
    if style == "edge":
        return rng.choice((-512, -511, 511))
    if style == "full":
        return rng.choice((-512, -511, 511, rng.randint(-512, 511)))
    if style == "large":
        return rng.randint(-512, 511)
    return rng.randint(-160, 160)


def burst_symbols(rng, length, style=None):
    if style is None:
        style = rng.choice(("small", "small", "large", "full"))
    return [(symbol_part(rng, style), symbol_part(rng, style)) for _ in range(length)]


def burst_config(rng):
    main_tap = rng.choice(MAIN_TAPS)
    mu_shift = rng.choice((0, 1, 2, 3, 4, 6, 8, 10, 12, 15))
    ref_level = rng.choice((0, 1, 90, 181, 256, 400, 511, rng.randint(0, 511)))
    return main_tap, mu_shift, ref_level


# ----------------------------------------------------------------------------
# Rounding ties
# ----------------------------------------------------------------------------

# A filter sum exactly half way between two outputs is rare in random bursts,
# so the ties mode keeps only bursts in which the model rounds such a sum.
class TieCounter:

    def __init__(self):
        self.ties = 0
        self.rnd = peq_model.rnd

    def __call__(self, value, shift):
        if shift == 17 and value % (1 << 17) == (1 << 16):
            self.ties += 1
        return self.rnd(value, shift)


def tie_burst(rng, counter):
    while True:
        main_tap = rng.choice((0, 3, 7, 12))
        mu_shift = rng.choice((0, 1, 2, 3, 4, 6))
        ref_level = rng.randint(0, 511)
        symbols = burst_symbols(rng, 80, "large")
        counter.ties = 0
        trace = peq_model.lane_trace(symbols, main_tap, mu_shift, ref_level)
        if counter.ties:
            return main_tap, mu_shift, ref_level, symbols, trace


# ----------------------------------------------------------------------------
# Buffer words
# ----------------------------------------------------------------------------

def buffer_word(symbol, tag, first, last):
    return (first << 31) | (last << 30) | (tag << 21) | ((symbol[0] & 0x3FF) << 10) | (symbol[1] & 0x3FF)


def saturated(trace):
    lane_sat = any(abs(part) >= (1 << 19) - 1 for tap in trace.lane_taps for part in tap)
    set_sat = any(part == 32767 for tap in trace.taps for part in tap)
    output_sat = any(part in (-1024, 1023) for y in trace.outputs for part in y)
    error_sat = any(part in (-128, 127) for e in trace.errors for part in e)
    return lane_sat, set_sat, output_sat, error_sat


# ----------------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write lane test cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bursts", type=int, default=200)
    parser.add_argument("--mode", choices=("stream", "rate", "ties"), default="stream")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    counts = {"short": 0, "lane_sat": 0, "set_sat": 0, "output_sat": 0, "error_sat": 0, "ties": 0}
    counter = TieCounter()
    peq_model.rnd = counter
    lines = [f"{args.bursts}"]

    for _ in range(args.bursts):
        main_tap, mu_shift, ref_level = burst_config(rng)
        length = burst_length(rng, args.mode, main_tap)
        style = None

        # Taps driven into saturation at 20 and 16 bits
        if rng.random() < 0.12:
            mu_shift = rng.choice((0, 1))
            ref_level = rng.choice((400, 511))
            length = rng.randint(30, 80)
            style = "edge"

        symbols = burst_symbols(rng, length, style)
        counter.ties = 0
        trace = peq_model.lane_trace(symbols, main_tap, mu_shift, ref_level)
        if args.mode == "ties":
            main_tap, mu_shift, ref_level, symbols, trace = tie_burst(rng, counter)
            length = len(symbols)
        counts["ties"] += counter.ties
        tag = rng.randint(0, 511)

        if args.mode != "stream":
            gap = 0
            rate = 100
            grant_delay = 0
        else:
            gap = rng.choice((0, 0, 0, 1, 5, 30, 60, 200))
            rate = rng.choice((100, 100, 50, 10, 3))
            grant_delay = rng.choice((0, 0, 1, 3, 20, 60))

        lines.append(f"{length} {main_tap} {mu_shift} {ref_level} {tag} {gap} {rate} {grant_delay}")
        for index, symbol in enumerate(symbols):
            word = buffer_word(symbol, tag, int(index == 0), int(index == length - 1))
            lines.append(f"{word:08x}")
        for word in peq_model.set_words(trace.taps):
            lines.append(f"{word:08x}")

        counts["short"] += length <= main_tap
        for name, hit in zip(("lane_sat", "set_sat", "output_sat", "error_sat"), saturated(trace)):
            counts[name] += hit

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    summary = " ".join(f"{name}={value}" for name, value in counts.items())
    print(f"lane_cases: {args.bursts} bursts, mode {args.mode}, seed {args.seed}, {summary}")


if __name__ == "__main__":
    main()
