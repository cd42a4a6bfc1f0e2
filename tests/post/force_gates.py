#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# force_gates.py  Tie named clock gate enables high in a netlist
# ----------------------------------------------------------------------------
"""Usage: force_gates.py NETLIST COPY GATE...

Writes COPY with the enable pin of each named clock gate tied to 1. A gate
is named by its instance in the flat netlist, such as u_write_gate.u_cell.
Fails unless every name is found exactly once.
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        print(__doc__, file=sys.stderr)
        return 1
    netlist, copy, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        with open(netlist) as source:
            text = source.read()
    except OSError as error:
        print(f"force_gates: {error}", file=sys.stderr)
        return 1

    for name in names:
        gate = re.compile(r"(sg13g2_slgcp_\d+\s+\\" + re.escape(name) + r"\s*\((?:(?!\);).)*?\.GATE\()([^()]*)(\))",
                          re.S)
        text, count = gate.subn(lambda match: match.group(1) + "1'b1" + match.group(3), text)
        if count != 1:
            print(f"force_gates: gate {name} found {count} times in {netlist}", file=sys.stderr)
            return 1

    with open(copy, "w") as target:
        target.write(text)
    print(f"force_gates: tied the enables of {len(names)} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
