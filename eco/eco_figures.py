#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_figures.py  Cells, nets and timing of an ECO against its start
# ----------------------------------------------------------------------------
"""Usage: eco_figures.py --start START.def --final FINAL.def --timing START.txt FINAL.txt

Fill cells are left out of the cell counts, since fill is placed again after
routing. A net counts as rerouted when its routing statements differ.
"""

import argparse
import re
import sys


def fail(message):
    print(f"eco_figures: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF contents
# ----------------------------------------------------------------------------
def section(text, name):
    match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return [statement.strip() for statement in re.split(r"^\s*- ", match.group(1), flags=re.M) if statement.strip()]


def read_def(path):
    """({cell: (master, place)}, {net: (connections, routing)})."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
        if not words[1].startswith("sg13g2_fill_"):
            cells[words[0]] = (words[1], place.groups() if place else None)
    nets = {}
    for statement in section(text, "NETS"):
        name, _, rest = statement.partition(" ")
        connections, _, routing = rest.partition("+ ROUTED")
        nets[name] = (" ".join(connections.split()), " ".join(routing.split()))
    return cells, nets


def read_timing(path):
    """{(corner, check): (wns, tns)} from a routed timing summary."""
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"(\S+)\s+(setup|hold)\s+wns_ns\s+(\S+)\s+tns_ns\s+(\S+)", line)
        if match:
            found[(match[1], match[2])] = (float(match[3]), float(match[4]))
    if not found:
        fail(f"{path} holds no routed timing")
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF of the final database")
    parser.add_argument("--timing", nargs=2, required=True, help="routed timing summaries, start and final")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    kept = start_cells.keys() & final_cells.keys()
    added = final_cells.keys() - start_cells.keys()
    removed = start_cells.keys() - final_cells.keys()
    resized = [name for name in kept if start_cells[name][0] != final_cells[name][0]]
    moved = [name for name in kept if start_cells[name][1] != final_cells[name][1]]
    names = start_nets.keys() | final_nets.keys()
    rerouted = [name for name in names if start_nets.get(name, ("", ""))[1] != final_nets.get(name, ("", ""))[1]]
    rewired = [name for name in start_nets.keys() & final_nets.keys() if start_nets[name][0] != final_nets[name][0]]

    print("ECO figures, fill left out:")
    print(f"  cells added      {len(added):7d}")
    print(f"  cells removed    {len(removed):7d}")
    print(f"  cells resized    {len(resized):7d}")
    print(f"  cells moved      {len(moved):7d}")
    print(f"  nets rerouted    {len(rerouted):7d}")
    print(f"  nets new         {len(final_nets.keys() - start_nets.keys()):7d}")
    print(f"  nets removed     {len(start_nets.keys() - final_nets.keys()):7d}")
    print(f"  nets with other pins {len(rewired):3d}")
    for name in sorted(moved)[:10]:
        print(f"  moved: {name} {start_cells[name][1]} -> {final_cells[name][1]}")

    before, after = (read_timing(path) for path in args.timing)
    print("Routed timing in the functional mode, WNS and TNS in ns:")
    print(f"  {'corner':<18} {'check':<6} {'WNS before':>10} {'WNS after':>10} {'TNS before':>10} {'TNS after':>10}")
    for key in sorted(before.keys() | after.keys()):
        old, new = before.get(key, (float("nan"),) * 2), after.get(key, (float("nan"),) * 2)
        print(f"  {key[0]:<18} {key[1]:<6} {old[0]:10.3f} {new[0]:10.3f} {old[1]:10.3f} {new[1]:10.3f}")
    if moved:
        fail(f"{len(moved)} cells of the start moved")


if __name__ == "__main__":
    main()
