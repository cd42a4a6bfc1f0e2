#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# survivor_copy.py  Mutant and check copies of the RTL
# ----------------------------------------------------------------------------
"""Usage: survivor_copy.py mutant NAME SOURCE COPY [MODULE]
       survivor_copy.py push-check TERM SOURCE COPY
       survivor_copy.py beat-check BIT:VALUE SOURCE COPY
       survivor_copy.py repeat-check NAME SOURCE COPY

mutant      COPY is SOURCE with the edit NAME, one of the mutants below,
            which may replace several texts. With MODULE the module is
            renamed too, so that the copy can sit beside SOURCE.
push-check  COPY is rtl/peq_sequencer.sv with a second push vector, in
            which the term TERM (served or granted) of the request arm is
            stuck at 1, and an assertion that both vectors are equal while
            rst_n is high. With REACH_SERVED defined the assertion is
            instead that no lane is ever marked served.
beat-check  COPY is rtl/peq_post.sv with a second beat counter, whose hold
            arm has bit BIT stuck at VALUE, and assertions that every read
            of the beat counter sees the same value in both.
repeat-check
            COPY is rtl/peq_lane.sv with a second address_repeat, which
            follows the mutant NAME, and an assertion that both flags are
            equal while rst_n is high. memory_repeat must be the flag's only
            reader. With REACH_REPEAT defined the second flag starts low, and
            the assertion is instead that it is never high in reset.

Every edit must match exactly once, or the script exits 1.
"""

import re
import sys

# Text that each mutant replaces, and its replacement
MUTANTS = {
    # Survivor 11, sum_re_q[4] inverted, and bit 15, which rounding keeps
    "mac_sum_bit4": ("assign scaled_re = 27'((sum_re_q + 42'sd16384) >>> 15);",
                     "assign scaled_re = 27'(((sum_re_q ^ 42'd16) + 42'sd16384) >>> 15);"),
    "mac_sum_bit15": ("assign scaled_re = 27'((sum_re_q + 42'sd16384) >>> 15);",
                      "assign scaled_re = 27'(((sum_re_q ^ 42'd32768) + 42'sd16384) >>> 15);"),
    # Survivor 15, bit 1 of the lower limit inverted, and bit 9
    "slicer_limit_bit1": ("end else if (shifted_i < -18'sd1024) begin",
                          "end else if (shifted_i < -18'sd1022) begin"),
    "slicer_limit_bit9": ("end else if (shifted_i < -18'sd1024) begin",
                          "end else if (shifted_i < -18'sd512) begin"),
    # Survivor 28, stage2_data_q[19] inverted where it is read, and bit 21
    "capture_data_bit19": (".value   (stage2_data_q[31:16]),",
                           ".value   (stage2_data_q[31:16] ^ 16'h0008),"),
    "capture_data_bit21": (".value   (stage2_data_q[31:16]),",
                           ".value   (stage2_data_q[31:16] ^ 16'h0020),"),
    # Survivor 103, address_repeat without its reset, loaded at every edge,
    # and the flag stuck at 1 after a reset
    "lane_repeat_unreset": (("      address_repeat <= 1'b0;\n", ""),
                            ("      address_repeat <= start_repeat;\n", ""),
                            ("  // Symbol word beside the buffer\n",
                             "  always_ff @(posedge clk) begin\n"
                             "    address_repeat <= start_repeat;\n"
                             "  end\n\n"
                             "  // Symbol word beside the buffer\n")),
    "lane_repeat_stuck": ("      address_repeat <= start_repeat;\n",
                          "      address_repeat <= 1'b1;\n"),
}

# Request terms of the push arm that push-check can stick at 1
PUSH_TERMS = {
    "served": ("~served_q[l] & ", "1'b1 & "),
    "granted": ("& ~granted[l])", "& 1'b1)"),
}

PUSH_STATEMENT = re.compile(r"\n(\s*)push\[l\](\s*)= (~queued_q\[l\].*?);\n", re.S)
PUSH_DECLARATION = "  logic [NUM_LANES-1:0]                push;\n"

BEAT_BLOCK = re.compile(r"  always_ff @\(posedge clk or negedge rst_n\) begin\n"
                        r"    if \(!rst_n\) begin\n      coef_valid <= 1'b0;\n.*?\n  end\n", re.S)
BEAT_LOAD = "  assign beat_load     = (state_q == STATE_SEND) && (beat_q != 4'd12);\n"
BEAT_STEP = ("        if (beat_load) begin\n"
             "          beat_q <= beat_q + 4'd1;\n"
             "        end\n")


def fail(message):
    sys.exit(f"survivor_copy: {message}")


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        fail(f"{what} found {count} times, expected once")
    return text.replace(old, new)


def insert_before_end(text, block):
    if text.count("\nendmodule") != 1:
        fail("the module end was not found once")
    return text.replace("\nendmodule", "\n" + block + "\nendmodule")


def mutant_copy(source, name):
    if name not in MUTANTS:
        fail(f"no mutant {name}")
    edits = MUTANTS[name]
    if isinstance(edits[0], str):
        edits = (edits,)
    for old, new in edits:
        source = replace_once(source, old, new, f"the text of {name}")
    return source


def push_check(source, term):
    if term not in PUSH_TERMS:
        fail(f"no push term {term}")
    matches = PUSH_STATEMENT.findall(source)
    if len(matches) != 1:
        fail(f"the push statement found {len(matches)} times, expected once")
    indent, space, expression = matches[0]
    old, new = PUSH_TERMS[term]
    mutated = replace_once(expression, old, new, f"the {term} term")
    statement = f"\n{indent}push[l]{space}= {expression};\n"
    copy = replace_once(source, statement,
                        statement.rstrip("\n") + f"\n{indent}push_mutant[l] = {mutated};\n",
                        "the push statement")
    copy = replace_once(copy, PUSH_DECLARATION,
                        PUSH_DECLARATION + "  logic [NUM_LANES-1:0]                push_mutant;\n",
                        "the push declaration")
    check = ("  // Mutant check\n"
             "  always @* begin\n"
             "    if (rst_n) begin\n"
             "`ifdef REACH_SERVED\n"
             "      assert (served_q == '0);\n"
             "`else\n"
             "      assert (push_mutant == push);\n"
             "`endif\n"
             "    end\n"
             "  end\n")
    return insert_before_end(copy, check)


def beat_check(source, stuck):
    match = re.fullmatch(r"([0-3]):([01])", stuck)
    if not match:
        fail(f"BIT:VALUE expected, not {stuck}")
    bit, value = match.groups()
    blocks = BEAT_BLOCK.findall(source)
    if len(blocks) != 1:
        fail(f"the beat counter's block found {len(blocks)} times, expected once")
    block = blocks[0]

    # The shadow is the counter's own block with the mutant applied, less
    # coef_valid, on renamed registers
    hold = (BEAT_STEP.rstrip("\n") + " else begin\n"
            f"          beat_q[{bit}] <= 1'b{value};\n"
            "        end\n")
    shadow = replace_once(block, BEAT_STEP, hold, "the beat step")
    shadow = re.sub(r"\n\s*coef_valid <= [^;]*;", "", shadow)
    shadow = re.sub(r"\bbeat_q\b", "beat_shadow_q", shadow)
    shadow = re.sub(r"\bbeat_load\b", "beat_shadow_load", shadow)
    if "coef_valid" in shadow or "beat_shadow_q" not in shadow:
        fail("the shadow block is not as expected")
    if source.count(BEAT_LOAD) != 1:
        fail("the beat load was not found once")
    shadow_load = BEAT_LOAD.replace("beat_load    ", "beat_shadow_load").replace("beat_q", "beat_shadow_q")

    # Every read of beat_q is qualified by STATE_SEND. The lemmas make the
    # relation between the two counters inductive.
    check = ("  // Mutant shadow\n"
             "  logic [3:0] beat_shadow_q;\n"
             "  logic       beat_shadow_load;\n\n"
             + shadow_load + "\n" + shadow +
             "\n  // Mutant check\n"
             "  always @* begin\n"
             "    if (rst_n) begin\n"
             "      assert (beat_shadow_load == beat_load);\n"
             "      if (state_q == STATE_SEND) begin\n"
             "        assert (beat_shadow_q == beat_q);\n"
             "      end\n"
             "      assert (beat_q <= 4'd12);\n"
             "      if (state_q == STATE_SEND && beat_q == 4'd12) begin\n"
             "        assert (coef_valid && coef_last);\n"
             "      end\n"
             "      if (state_q != STATE_IDLE && state_q != STATE_SEND) begin\n"
             "        assert (beat_q == 4'd0);\n"
             "      end\n"
             "      if (state_q != STATE_IDLE) begin\n"
             "        assert (beat_shadow_q == beat_q);\n"
             "      end\n"
             "    end\n"
             "  end\n")
    return insert_before_end(source, check)


def repeat_check(source, name):
    flag = re.compile(r"\baddress_repeat\b")
    reads = [line.strip() for line in source.splitlines()
             if flag.search(line) and not re.match(r"\s*(logic\s+)?address_repeat\b", line)]
    if reads != ["memory_repeat  <= address_repeat;"]:
        fail(f"address_repeat is read by {reads}, expected memory_repeat alone")

    # The shadow is the one block of the mutant copy that writes the flag, with
    # the other registers' lines taken out
    mutant = mutant_copy(source, name)
    blocks = re.findall(r"  always_ff @\(.*?\n  end\n", mutant, re.S)
    blocks = [block for block in blocks if re.search(r"\baddress_repeat\s*<=", block)]
    if len(blocks) != 1:
        fail(f"the flag is written in {len(blocks)} blocks of {name}, expected one")
    shadow = re.sub(r"\n\s*(?!address_repeat\b)\w+\s*<= [^;]*;", "", blocks[0])
    shadow = flag.sub("address_repeat_shadow", shadow)
    if re.findall(r"\w+(?=\s*<=)", shadow) != ["address_repeat_shadow"] * shadow.count("<="):
        fail("the shadow block is not as expected")

    # For the reach the flag starts low, so that it is high in a reset
    # only after a repeated pass
    check = ("  // Mutant shadow\n"
             "`ifdef REACH_REPEAT\n"
             "  logic address_repeat_shadow = 1'b0;\n"
             "`else\n"
             "  logic address_repeat_shadow;\n"
             "`endif\n\n"
             + shadow +
             "\n  // Mutant check\n"
             "  always @* begin\n"
             "`ifdef REACH_REPEAT\n"
             "    assert (rst_n || !address_repeat_shadow);\n"
             "`else\n"
             "    if (rst_n) begin\n"
             "      assert (address_repeat_shadow == address_repeat);\n"
             "    end\n"
             "`endif\n"
             "  end\n")
    return insert_before_end(source, check)


def rename(source, module):
    header = re.compile(r"^module \w+", re.M)
    if len(header.findall(source)) != 1:
        fail("the module header was not found once")
    return header.sub(f"module {module}", source)


def main():
    if len(sys.argv) not in (5, 6) or (len(sys.argv) == 6 and sys.argv[1] != "mutant"):
        sys.exit(__doc__)
    kind, argument, source_name, copy_name = sys.argv[1:5]
    with open(source_name) as source_file:
        source = source_file.read()
    if kind == "mutant":
        copy = mutant_copy(source, argument)
        if len(sys.argv) == 6:
            copy = rename(copy, sys.argv[5])
    elif kind == "push-check":
        copy = push_check(source, argument)
    elif kind == "beat-check":
        copy = beat_check(source, argument)
    elif kind == "repeat-check":
        copy = repeat_check(source, argument)
    else:
        sys.exit(__doc__)
    with open(copy_name, "w") as copy_file:
        copy_file.write(copy)


if __name__ == "__main__":
    main()
