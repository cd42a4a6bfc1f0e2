#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py  Pin order table of the routed block
# ----------------------------------------------------------------------------
"""Writes the pin order of a routed DEF, with each pin's clock domain from the SDC."""

import argparse
import os
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}

# Edges of the L with the notch at the north-east corner, in table order
EDGE_NAMES = ("west", "west leg north", "notch west", "notch south", "south leg east", "south")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def read_setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"set\s+{name}\s+(\S+)\s*$", line)
            if match:
                return match.group(1)
    raise InputError(f"{path} has no setting {name}")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def transform(rect, x, y, orient):
    x0, y0, x1, y1 = rect
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0),
        "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0),
        "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
        "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0),
    }
    if orient not in turned:
        raise InputError(f"pin orientation {orient} is not a DEF orientation")
    a, b, c, d = turned[orient]
    return (x + a, y + b, x + c, y + d)


def read_def(path):
    """Reads the die, the placement blockages and the pins, and stops after them."""
    design = {"pins": {}, "blockages": [], "declared": None}
    section, entry = None, ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                    if section == "PINS":
                        design["declared"] = int(words[1])
                continue
            if words[0] == "END" and words[1] == section:
                if section == "PINS" and entry.strip():
                    raise InputError("PINS section ends inside a pin")
                section = None
                if design["blockages"] and design["declared"] is not None:
                    break
                continue
            entry += line
            if ";" in line:
                if section == "PINS":
                    read_pin(entry, design)
                else:
                    read_blockage(entry, design)
                entry = ""
    for key in ("name", "dbu", "die"):
        if key not in design:
            raise InputError(f"{path} has no {key.upper() if key != 'name' else 'DESIGN'} line")
    if design["declared"] is None:
        raise InputError(f"{path} has no PINS section")
    if len(design["pins"]) != design["declared"]:
        raise InputError(f"{path} declares {design['declared']} pins and {len(design['pins'])} were read")
    if len(design["die"]) != 4:
        raise InputError(f"{path}: the die area is not a rectangle")
    return design


def read_pin(entry, design):
    name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
    if not name or not direction:
        raise InputError(f"pin entry without name or direction: {entry.strip()[:80]}")
    layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
    if not layers or not place:
        raise InputError(f"pin {name.group(1)} has no shape or is not placed")
    use = re.search(r"\+\s+USE\s+(\w+)", entry)
    design["pins"][name.group(1)] = {
        "direction": direction.group(1),
        "use": use.group(1) if use else "SIGNAL",
        "shapes": [(layer, transform([int(v) for v in box], int(place.group(1)), int(place.group(2)), place.group(3)))
                   for layer, *box in layers],
    }


def read_blockage(entry, design):
    match = re.search(r"-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
    if match:
        design["blockages"].append([int(value) for value in match.groups()])


def outline_of(design):
    """Returns the L's edges from the die and the placement blockage at its north-east corner."""
    scale = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    notches = [box for box in design["blockages"] if box[2] == die_x1 and box[3] == die_y1]
    if not notches:
        raise InputError("no placement blockage at the north-east corner of the die")
    notch_x, notch_y = [value / scale for value in min(notches, key=lambda box: (box[0], box[1]))[:2]]
    west, south, east, north = die_x0 / scale, die_y0 / scale, die_x1 / scale, die_y1 / scale
    edges = {
        "west":           ("vertical",   west,    (south, north)),
        "west leg north": ("horizontal", north,   (west, notch_x)),
        "notch west":     ("vertical",   notch_x, (notch_y, north)),
        "notch south":    ("horizontal", notch_y, (notch_x, east)),
        "south leg east": ("vertical",   east,    (south, notch_y)),
        "south":          ("horizontal", south,   (west, east)),
    }
    return {"die": (west, south, east, north), "notch": (notch_x, notch_y), "edges": edges}


def edge_of(name, box, outline, reach):
    x0, y0, x1, y1 = box
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    notch_x, notch_y = outline["notch"]
    if centre[0] > notch_x and centre[1] > notch_y:
        raise InputError(f"pin {name} lies in the notch at ({centre[0]:.3f}, {centre[1]:.3f})")
    best = None
    for edge, (kind, position, (low, high)) in outline["edges"].items():
        along, across = (centre[1], (x0, x1)) if kind == "vertical" else (centre[0], (y0, y1))
        if not low <= along <= high:
            continue
        distance = 0.0 if across[0] <= position <= across[1] else min(abs(across[0] - position), abs(across[1] - position))
        if best is None or distance < best[0]:
            best = (distance, edge)
    if best is None or best[0] > reach:
        raise InputError(f"pin {name} at ({centre[0]:.3f}, {centre[1]:.3f}) is not within {reach} um of an edge")
    return best[1]


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
def tcl_split(text):
    """Splits a Tcl command into words, keeping braced and bracketed groups whole."""
    words, current, stack = [], "", []
    for char in text:
        if char == "{":
            stack.append(char)
        elif char == "}" and stack and stack[-1] == "{":
            stack.pop()
        elif char == "[" and (not stack or stack[-1] != "{"):
            stack.append(char)
        elif char == "]" and stack and stack[-1] == "[":
            stack.pop()
        if char.isspace() and not stack:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if stack:
        raise InputError(f"unbalanced command: {text[:80]}")
    if current:
        words.append(current)
    return words


def port_patterns(word):
    match = re.fullmatch(r"\[get_ports\s+(.*)\]", word, re.S)
    if not match:
        return None
    return match.group(1).strip().strip("{}").split()


class Constraints:
    """Clock sources, port delays and asynchronous ports of one mode's SDC."""

    def __init__(self, path, root):
        self.root = root
        self.variables = {}
        self.clock_ports = []
        self.delays = defaultdict(set)
        self.asynchronous = []
        self.read(path)

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        # A braced body may span lines, so lines are joined until the
        # braces balance
        pending = ""
        for line in re.sub(r"\\\n", " ", text).splitlines():
            line = line.strip()
            if not pending and (not line or line.startswith("#")):
                continue
            pending = f"{pending}\n{line}" if pending else line
            if pending.count("{") > pending.count("}"):
                continue
            self.run(tcl_split(pending), path)
            pending = ""
        if pending:
            raise InputError(f"{path}: unbalanced command: {pending[:80]}")

    def ports(self, word, path):
        if word.startswith("$"):
            value = self.variables.get(word[1:])
            if not isinstance(value, list):
                raise InputError(f"{path}: {word} holds no ports")
            return value
        patterns = port_patterns(word)
        if patterns is None:
            raise InputError(f"{path}: cannot read ports from {word}")
        return patterns

    def clock(self, words, path):
        for index, word in enumerate(words):
            if word == "-clock":
                return words[index + 1]
            if word.startswith("{*}$"):
                value = self.variables.get(word[4:])
                if isinstance(value, tuple):
                    return value[1]
                raise InputError(f"{path}: {word} names no clock")
        raise InputError(f"{path}: delay without a clock: {' '.join(words)[:80]}")

    def run(self, words, path):
        name = words[0]
        if name == "set" and len(words) == 3:
            patterns = port_patterns(words[2])
            arrival = re.fullmatch(r"\[at_mean_arrival\s+(\w+)\]", words[2])
            if patterns is not None:
                self.variables[words[1]] = patterns
            elif arrival:
                self.variables[words[1]] = ("clock", arrival.group(1))
            else:
                self.variables[words[1]] = words[2]
        elif name == "source":
            # Only the project's own constraint files are followed. The
            # sign-off command's SDC file is not, and the at_mean_arrival
            # calls that it defines are read by name.
            if not os.path.isabs(words[1]):
                self.read(os.path.join(self.root, words[1]))
        elif name == "create_clock":
            self.clock_ports += self.ports(words[-1], path)
        elif name in ("set_input_delay", "set_output_delay"):
            clock = self.clock(words, path)
            for pattern in self.ports(words[-1], path):
                self.delays[pattern].add(clock)
        elif name == "set_max_delay" and "-from" in words:
            source = words[words.index("-from") + 1]
            if source.startswith("[get_ports") or isinstance(self.variables.get(source[1:]), list):
                self.asynchronous += self.ports(source, path)

    def domain(self, port):
        def matches(patterns):
            return any(pattern_regex(pattern).fullmatch(port) for pattern in patterns)

        if matches(self.clock_ports):
            return "none"
        if matches(self.asynchronous):
            return "asynchronous"
        clocks = set()
        for pattern, named in self.delays.items():
            if pattern_regex(pattern).fullmatch(port):
                clocks |= named
        if not clocks:
            return None
        return clocks.pop() if len(clocks) == 1 else "none"


def pattern_regex(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    ruler = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [ruler, line(header), ruler] + [line(row) for row in rows] + [ruler]


def wrap(text, width=76):
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + ([current] if current else [])


def number(value, grouped=False):
    text = f"{value:,.3f}" if grouped else f"{value:.3f}"
    return text.rstrip("0").rstrip(".")


def write_table(path, inputs, design, outline, rows, supplies, differences):
    west, south, east, north = outline["die"]
    notch_x, notch_y = outline["notch"]
    title = f"{design['name']} pin order"
    lines = [f".. {line}" for line in wrap(f"Generated by scripts/pin_order.py from {', '.join(inputs[:-1])}"
                                           f" and {inputs[-1]}. Rebuild it with make pin-order.")]
    lines += ["", "=" * len(title), title, "=" * len(title), ""]
    lines += wrap(f"The block ``{design['name']}`` is an L of {number(east - west, True)} x"
                  f" {number(north - south, True)} um with a notch of {number(east - notch_x, True)} x"
                  f" {number(north - notch_y, True)} um at the north-east corner. Positions are pin centres"
                  " in um from the south-west corner. Pins are counted from the west end of a horizontal"
                  " edge and from the south end of a vertical one.")

    # Edges
    counts = defaultdict(int)
    for row in rows:
        counts[row[3]] += 1
    edge_rows = []
    for edge in EDGE_NAMES:
        kind, position, (low, high) = outline["edges"][edge]
        ends = [(position, low), (position, high)] if kind == "vertical" else [(low, position), (high, position)]
        edge_rows.append([edge, *(f"({number(x)}, {number(y)})" for x, y in ends), counts[edge]])
    lines += ["", "1 Edges", "=======", "", "The table below gives the ends of each edge of the L and its pins.", ""]
    lines += [".. table::", ""] + ["   " + line for line in simple_table(["Edge", "From", "To", "Pins"], edge_rows)]

    # Signal pins
    lines += ["", "2 Signal pins", "=============", ""]
    lines += wrap(f"The table below lists the {len(rows)} signal pins by edge. The domain is the clock"
                  f" that the constraints of mode {differences[0]} time the pin against. It is none for"
                  " the clocks and for a pin timed against both clocks, and asynchronous for a reset"
                  " that enters through its synchronizer.")
    header = ["Pin", "Direction", "Domain", "Edge", "Order", "Layer", "X", "Y"]
    lines += ["", ".. table::", ""] + ["   " + line for line in simple_table(header, rows)]
    lines += [""] + differences[1]

    # Supply pins
    lines += ["", "3 Supply pins", "=============", ""]
    lines += wrap("The table below lists the supply pins, whose TopMetal2 shapes are the straps of the"
                  " power grid. Their taps are given in the grid report.")
    header = ["Pin", "Direction", "Use", "Layer", "Shapes"]
    lines += ["", ".. table::", ""] + ["   " + line for line in simple_table(header, supplies)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="the first mode gives the domain column")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    root = os.getcwd()

    try:
        reach = float(read_setting(arguments.settings, "pin_depth"))
        design = read_def(arguments.def_path)
        outline = outline_of(design)
        modes = []
        for item in arguments.sdc:
            mode, _, path = item.partition("=")
            if not path:
                raise InputError(f"--sdc {item} is not MODE=FILE")
            modes.append((mode, path, Constraints(path, root)))

        # Pins
        scale = design["dbu"]
        rows, supplies = [], []
        other_domains = defaultdict(list)
        for name, pin in design["pins"].items():
            layers = sorted({layer for layer, _ in pin["shapes"]})
            if pin["use"] in ("POWER", "GROUND"):
                supplies.append([name, DIRECTIONS[pin["direction"]], pin["use"].lower(), ", ".join(layers), len(pin["shapes"])])
                continue
            if len(pin["shapes"]) != 1:
                raise InputError(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            layer, box = pin["shapes"][0]
            box = [value / scale for value in box]
            domains = [constraints.domain(name) for _, _, constraints in modes]
            for (mode, path, _), domain in zip(modes, domains):
                if domain is None:
                    raise InputError(f"{path} gives pin {name} neither a clock nor a delay")
            for (mode, _, _), domain in zip(modes[1:], domains[1:]):
                if domain != domains[0]:
                    other_domains[mode].append(f"{name} ({domain})")
            edge = edge_of(name, box, outline, reach)
            rows.append([name, DIRECTIONS[pin["direction"]], domains[0], edge, 0, layer,
                         f"{(box[0] + box[2]) / 2:.3f}", f"{(box[1] + box[3]) / 2:.3f}"])
    except (InputError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"pin order: {error}")
        return 1

    # Order along each edge
    for edge in EDGE_NAMES:
        kind = outline["edges"][edge][0]
        on_edge = [row for row in rows if row[3] == edge]
        on_edge.sort(key=lambda row: float(row[7] if kind == "vertical" else row[6]))
        for order, row in enumerate(on_edge, 1):
            row[4] = order
    rows.sort(key=lambda row: (EDGE_NAMES.index(row[3]), row[4]))

    # Modes that differ from the first
    notes = []
    for mode, _, _ in modes[1:]:
        if other_domains[mode]:
            notes.append(f"In mode {mode} the domain differs for {', '.join(other_domains[mode])}.")
        else:
            notes.append(f"Mode {mode} gives every pin the domain of mode {modes[0][0]}.")
    differences = (modes[0][0], wrap(" ".join(notes)))

    inputs = [arguments.def_path, arguments.settings] + [path for _, path, _ in modes]
    write_table(arguments.output, inputs, design, outline, rows, sorted(supplies), differences)
    on_edges = ", ".join(f"{sum(row[3] == edge for row in rows)} {edge}" for edge in EDGE_NAMES)
    print(f"pin order: {len(rows)} signal and {len(supplies)} supply pins ({on_edges}) written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
