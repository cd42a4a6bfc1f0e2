#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# force_busy_gates.py  Tie busy-group gate enables high in a netlist
# ----------------------------------------------------------------------------
"""Usage: force_busy_gates.py NETLIST COPY [--groups N]

Writes COPY with the enable pin of every busy-group clock gate tied to 1.
Fails unless exactly N gates (64 by default) are found and tied.
"""

import argparse
import re
import sys

GATE = re.compile(
    r"(sg13g2_slgcp_\d+\s+\\(?:\S+\.)?gen_busy_group\[(\d+)\]\.u_gate\.u_cell\s*\((?:(?!\);).)*?\.GATE\()([^()]*)(\))",
    re.S,
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--groups", type=int, default=64)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    groups = []

    def tie(match):
        groups.append(int(match.group(2)))
        return match.group(1) + "1'b1" + match.group(4)

    forced = GATE.sub(tie, text)
    if sorted(groups) != list(range(args.groups)):
        print(f"force_busy_gates: found {len(groups)} busy-group gates, expected {args.groups}", file=sys.stderr)
        return 1

    with open(args.copy, "w") as copy:
        copy.write(forced)
    print(f"force_busy_gates: tied the enables of {len(groups)} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
