#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tap_ring_copy.py  Variants of the tap ring for the proofs
# ----------------------------------------------------------------------------
"""Usage: tap_ring_copy.py SOURCE COPY [--forced] [--bad-word N] [--module NAME] [--expose]
                        [--open-products]

Writes COPY from SOURCE (rtl/peq_tap_ring.sv) with these edits, each of
which must match exactly once:
  --forced      the word write enables lose their advance term
  --bad-word N  word N is written one ring cycle late (implies --forced)
  --module      the module is renamed, so that two variants can sit in one
                design
  --expose      outputs word_state and other_state carry every register, the
                tap words apart from the rest
  --open-products
                the four update products come from an input products
                (ii, qq, qi, iq from the top), so that a miter can feed both
                copies one value
"""

import argparse
import re
import sys

WRITE_LINE = "word_write[word]    = advance & (ring_cycle == 5'((word + WRITE_LEAD) % 24));"
FORCED_LINE = "word_write[word]    = (ring_cycle == 5'((word + WRITE_LEAD) % 24));"
BAD_LINE = "word_write[word]    = (ring_cycle == 5'((word + WRITE_LEAD + (word == {word} ? 1 : 0)) % 24));"
MODULE_LINE = "module peq_tap_ring ("
LAST_PORT = "  output logic               last_tap_next\n);"
END_LINE = "\nendmodule"

WORDS = 24
WORD_BITS = 40

# Registers other than the words, with their widths
OTHER_REGISTERS = [
    ("delay_i[0]", 10), ("delay_i[1]", 10), ("delay_i[2]", 10),
    ("delay_q[0]", 10), ("delay_q[1]", 10), ("delay_q[2]", 10),
    ("tap23_first_i", 10), ("tap23_first_q", 10), ("tap23_second_i", 10), ("tap23_second_q", 10),
    ("multiplied_zero", 1), ("multiplied_tap", 5), ("multiplied_final", 1), ("multiplied_idle", 1),
    ("multiplied_i", 19), ("multiplied_q", 19), ("multiplied_shift", 4), ("multiplied_tag", 9),
    ("multiplied_unity_tap", 5),
    ("step_tap", 5), ("step_final", 1), ("step_idle", 1), ("step_i", 19), ("step_q", 19),
    ("step_tag", 9), ("step_unity_tap", 5),
    ("head_i_q", 20), ("head_q_q", 20), ("update_i_q", 20), ("update_q_q", 20),
    ("handoff_valid", 1), ("tap_valid", 1), ("handoff_i", 20), ("handoff_q", 20),
    ("handoff_index", 5), ("handoff_tag", 9), ("tap_index", 5), ("tap_data", 32), ("tap_tag", 9),
]
OTHER_BITS = sum(width for _, width in OTHER_REGISTERS)

PRODUCTS = ["ii", "qq", "qi", "iq"]
PRODUCT_BITS = 19


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"tap_ring_copy: {what} found {count} times, expected once")
    return text.replace(old, new)


def exposed_state():
    # Word k sits at bits k*40 and up, I above Q
    words = []
    for word in reversed(range(WORDS)):
        words += [f"tap_i[{word}]", f"tap_q[{word}]"]
    word_lines = ",\n".join(f"    {part}" for part in words)
    other_lines = ",\n".join(f"    {name}" for name, _ in OTHER_REGISTERS)
    return (f"\n  assign word_state = {{\n{word_lines}\n  }};\n"
            f"\n  assign other_state = {{\n{other_lines}\n  }};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--forced", action="store_true")
    parser.add_argument("--bad-word", type=int)
    parser.add_argument("--module")
    parser.add_argument("--expose", action="store_true")
    parser.add_argument("--open-products", action="store_true")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()

    if args.bad_word is not None:
        if not 0 <= args.bad_word < WORDS:
            raise SystemExit(f"tap_ring_copy: no word {args.bad_word}")
        text = replace_once(text, WRITE_LINE, BAD_LINE.format(word=args.bad_word), "the word write enable")
    elif args.forced:
        text = replace_once(text, WRITE_LINE, FORCED_LINE, "the word write enable")

    if args.module:
        text = replace_once(text, MODULE_LINE, f"module {args.module} (", "the module line")

    if args.expose:
        # Every register must be brought out, or the miter starts it apart
        assigned = set(re.findall(r"^\s*(\w+)(?:\[[^\]]*\])?\s*<=", text, re.M))
        listed = {name.split("[")[0] for name, _ in OTHER_REGISTERS} | {"word_i", "word_q"}
        if assigned != listed:
            raise SystemExit(f"tap_ring_copy: registers not listed {sorted(assigned - listed)}, "
                             f"listed but not found {sorted(listed - assigned)}")
        text = replace_once(text, LAST_PORT,
                            f"  output logic               last_tap_next,\n"
                            f"  output logic [{WORDS * WORD_BITS - 1}:0]       word_state,\n"
                            f"  output logic [{OTHER_BITS - 1}:0]       other_state\n);",
                            "the last port")
        position = text.rfind(END_LINE)
        if position < 0:
            raise SystemExit("tap_ring_copy: the end of the module was not found")
        text = text[:position] + exposed_state() + text[position:]

    if args.open_products:
        text = replace_once(text, "  input  logic               advance,",
                            f"  input  logic [{len(PRODUCTS) * PRODUCT_BITS - 1}:0]        products,\n"
                            "  input  logic               advance,", "the advance port")
        for index, product in enumerate(PRODUCTS):
            low = (len(PRODUCTS) - 1 - index) * PRODUCT_BITS
            pattern = re.compile(rf"assign product_{product} = 19'\(\w+\) \* 19'\(\w+\);")
            matches = pattern.findall(text)
            if len(matches) != 1:
                raise SystemExit(f"tap_ring_copy: product_{product} found {len(matches)} times, expected once")
            text = pattern.sub(f"assign product_{product} = products[{low + PRODUCT_BITS - 1}:{low}];", text)

    with open(args.copy, "w") as copy:
        copy.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
