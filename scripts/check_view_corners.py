#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_view_corners.py  Delay order of a block's timing models by corner
# ----------------------------------------------------------------------------
"""Hold every delay of the fast timing model under the typical one's, and
those under the slow one's."""

# A model written with several corners loaded takes the slow corner's delays
# into the fast view, which hides hold misses at the chip's top level.

import argparse
import re
import sys

CORNERS = ("fast", "typ", "slow")
DELAY_TABLES = ("cell_rise", "cell_fall")

PIN_RE = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
BUS_RE = re.compile(r'^\s*bus\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
TIMING_RE = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
ATTRIBUTE_RE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;')
TABLE_RE = re.compile(r"^\s*(\w+)\s*\(\s*[\w.]*\s*\)\s*\{")


class LibertyError(Exception):
    pass


def read_arcs(path):
    """Largest value of every delay table, keyed by pin, arc and table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")

    arcs = {}
    depth = 0
    pin = None
    pin_depth = None
    timing = None
    timing_depth = None
    table = None
    table_depth = None
    values = None
    seen = {}
    for number, line in enumerate(lines, 1):
        match = PIN_RE.match(line) or BUS_RE.match(line)
        if match and timing is None:
            pin = match.group(1)
            pin_depth = depth
        elif TIMING_RE.match(line) and pin is not None:
            timing = {"related_pin": "", "timing_type": "combinational", "tables": {}}
            timing_depth = depth
        elif timing is not None and table is None:
            attribute = ATTRIBUTE_RE.match(line)
            match = TABLE_RE.match(line)
            if attribute:
                timing[attribute.group(1)] = attribute.group(2).strip()
            elif match and match.group(1) in DELAY_TABLES:
                table = match.group(1)
                table_depth = depth
        elif table is not None:
            if values is None and re.match(r"^\s*values\s*\(", line):
                values = ""
            if values is not None:
                values += line
                if ");" in line:
                    text = values[values.index("(") + 1:values.rindex(")")]
                    numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)
                    if not numbers:
                        raise LibertyError(f"{path}:{number}: a values group without numbers")
                    timing["tables"][table] = max(float(value) for value in numbers)
                    values = None

        depth += line.count("{") - line.count("}")

        if table is not None and depth <= table_depth:
            if table not in timing["tables"]:
                raise LibertyError(f"{path}:{number}: {table} has no values")
            table = None
        if timing is not None and depth <= timing_depth:
            for name, value in timing["tables"].items():
                base = (pin, timing["related_pin"], timing["timing_type"], name)
                count = seen.get(base, 0)
                seen[base] = count + 1
                arcs[base + (count,)] = value
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None

    if depth != 0:
        raise LibertyError(f"{path}: braces do not balance")
    if not arcs:
        raise LibertyError(f"{path}: no delay table was found")
    return arcs


def arc_name(key):
    pin, related, kind, table, count = key
    name = f"{related or '-'} -> {pin} {kind} {table}"
    return name if count == 0 else f"{name} #{count + 1}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"{corner} corner Liberty")
    parser.add_argument("--show", type=int, default=5, help="misses to print")
    args = parser.parse_args()

    try:
        models = {corner: read_arcs(getattr(args, corner)) for corner in CORNERS}
    except LibertyError as error:
        print(f"view corners: ERROR {error}")
        return 2

    keys = set(models["slow"])
    failures = []
    for corner in CORNERS:
        missing = keys.symmetric_difference(models[corner])
        for key in sorted(missing):
            failures.append(f"{arc_name(key)} is not in every model")

    ratios = []
    for key in sorted(keys.intersection(models["fast"], models["typ"])):
        fast, typical, slow = (models[corner][key] for corner in CORNERS)
        if not fast < typical < slow:
            failures.append(f"{arc_name(key)}: fast {fast:.4f}, typ {typical:.4f}, slow {slow:.4f} ns")
        elif slow > 0:
            ratios.append((fast / slow, key))

    print(f"view corners: {len(keys)} delay tables in each of {', '.join(CORNERS)}")
    if ratios:
        ratio, key = max(ratios)
        print(f"view corners: the fast delay is at most {ratio:.2f} of the slow one ({arc_name(key)})")
    for failure in failures[:args.show]:
        print(f"  {failure}")
    if failures:
        print(f"view corners: FAIL, {len(failures)} of {len(keys)} tables out of order or missing")
        return 1
    print("view corners: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
