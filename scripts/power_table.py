#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_table.py  Power by cell class, unit and register group
# ----------------------------------------------------------------------------
"""Power of a per-instance report by cell class, unit and register group."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
from collections import defaultdict

CLASSES = ["flops", "clock network", "combinational", "macros", "physical"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNITS = ["gen_lane[0].u_lane", "gen_lane[1].u_lane", "gen_lane[2].u_lane", "u_capture", "u_post",
         "u_store", "u_sequencer", "u_regs", "u_mbist"]
OTHERS = "others"

# Sign-off's figures that each class is held to
FIGURES = {
    "flops": "sequential_power_mw",
    "clock network": "clock_power_mw",
    "combinational": "combinational_power_mw",
    "macros": "macro_power_mw",
}

# A row's total against the sum of its parts, and a table's sum against the
# report's total, in watts
ROW_TOLERANCE = 1e-12
SUM_TOLERANCE = 1e-9

# A class against sign-off's figure, in mW
FIGURE_TOLERANCE = 0.0005

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
SEQUENTIAL = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(")
GATING = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
MEMORY = re.compile(r"^\s*(memory\s*\(|is_macro_cell\s*:\s*true)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class CellKind:
    def __init__(self):
        self.outputs = set()
        self.inputs = set()
        self.sequential = False
        self.gating = False
        self.macro = False


def read_liberty(path, cells):
    """Adds each cell's pin directions and kind from one Liberty file."""
    if not os.path.isfile(path):
        raise InputError(f"no Liberty file {path}")
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    depth = 0
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match and cell is None:
                cell = cells.setdefault(match.group(1), CellKind())
                cell_depth = depth
            elif cell is not None:
                match = PIN.match(line)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                elif pin is not None and DIRECTION.match(line):
                    direction = DIRECTION.match(line).group(1)
                    (cell.outputs if direction in ("output", "inout") else cell.inputs).add(pin)
                if SEQUENTIAL.match(line):
                    cell.sequential = True
                if GATING.match(line):
                    cell.gating = True
                if MEMORY.match(line):
                    cell.macro = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if depth != 0:
        raise InputError(f"{path}: unbalanced braces")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    """Returns the cell of each component and the connections of each net."""
    if not os.path.isfile(path):
        raise InputError(f"no DEF file {path}")
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = [line]
            elif statement:
                statement.append(line)
            if statement and line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                if section == "components":
                    fields = text.split()
                    components[fields[1].replace("\\", "")] = fields[2]
                else:
                    head = text.split("+", 1)[0]
                    name = head.split()[1].replace("\\", "")
                    nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head)]
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def clock_nets(components, nets, cells, clocks):
    """Nets reached from the clock ports through cells that are not registers."""
    sinks = defaultdict(list)
    outputs = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            kind = cells.get(components.get(instance))
            if kind is None:
                continue
            if pin in kind.outputs:
                outputs[instance].append(net)
            else:
                sinks[net].append(instance)
    found = set()
    pending = []
    for clock in clocks:
        roots = [net for net, connections in nets.items() if ("PIN", clock) in connections]
        if not roots:
            raise InputError(f"no net of the clock port {clock}")
        pending.extend(roots)
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for instance in sinks[net]:
            kind = cells[components[instance]]
            if kind.macro or (kind.sequential and not kind.gating):
                continue
            pending.extend(outputs[instance])
    return found, outputs


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"no per-instance report {path}")
    rows = []
    names = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power that is not a number")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: a power that is not finite")
            if fields[0] in names:
                raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
            names.add(fields[0])
            if abs(sum(values[:3]) - values[3]) > ROW_TOLERANCE + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{number}: {fields[0]} parts do not add up to its total")
            rows.append((fields[0], fields[1], values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def unit_of(name, scope):
    if scope:
        if not name.startswith(scope + "."):
            return OTHERS
        name = name[len(scope) + 1:]
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return OTHERS


def register_of(name):
    """Register name of a flop: the instance without its cell suffix and indices."""
    return re.sub(r"\[\d+\]", "[]", name.split("$", 1)[0])


def classify(rows, components, cells, clock, outputs):
    classes = {}
    for name, cell, _ in rows:
        kind = cells.get(cell)
        if kind is None:
            raise InputError(f"no Liberty cell {cell} of {name}")
        if name not in components:
            raise InputError(f"{name} is not in the DEF")
        if kind.macro:
            classes[name] = "macros"
        elif not kind.outputs:
            classes[name] = "physical"
        elif outputs[name] and all(net in clock for net in outputs[name]):
            classes[name] = "clock network"
        elif kind.sequential and not kind.gating:
            classes[name] = "flops"
        else:
            classes[name] = "combinational"
    return classes


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def milliwatts(value):
    return f"{value * 1e3:.3f}" if abs(value) >= 5e-7 else "0.000"


def rst_table(title, header, rows):
    filled = [header] + [row for row in rows if row is not None]
    widths = [max(len(str(row[column])) for row in filled) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule]
    lines.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                           for column, (cell, width) in enumerate(zip(header, widths))))
    lines.append(rule)
    for row in rows:
        if row is None:
            lines.append(rule)
            continue
        lines.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines) + "\n"


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def check_sum(label, parts, total):
    if abs(sum(parts) - total) > SUM_TOLERANCE:
        raise InputError(f"{label} add up to {sum(parts) * 1e3:.6f} mW, not the total of {total * 1e3:.6f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="per-instance report (instances.tsv)")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of cells and macros")
    parser.add_argument("--clock", action="append", default=[], help="clock port (default clk and reg_clk)")
    parser.add_argument("--scope", default="", help="instance of the block inside a wrapper top")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN[,PATTERN]",
                        help="named register group, by glob on register names")
    parser.add_argument("--registers", type=int, default=0, help="list this many registers by power")
    parser.add_argument("--figures", help="sign-off report.json of the run (default: two folders above the report)")
    parser.add_argument("--title", default="", help="title line of the tables")
    parser.add_argument("-o", "--output", help="RST file to write as well as printing")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.lib:
            read_liberty(path, cells)
        rows = read_instances(args.instances)
        components, nets = read_def(args.def_file)
        clock, outputs = clock_nets(components, nets, cells, args.clock or ["clk", "reg_clk"])
        classes = classify(rows, components, cells, clock, outputs)

        # Sums
        total = [0.0] * 4
        by_class = defaultdict(lambda: [0.0] * 4)
        class_cells = defaultdict(int)
        by_unit = defaultdict(lambda: defaultdict(float))
        unit_flops = defaultdict(int)
        registers = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, cell, values in rows:
            kind = classes[name]
            add(total, values)
            add(by_class[kind], values)
            class_cells[kind] += 1
            unit = unit_of(name, args.scope)
            by_unit[unit][kind] += values[3]
            if kind == "flops":
                unit_flops[unit] += 1
                local = name[len(args.scope) + 1:] if args.scope and name.startswith(args.scope + ".") else name
                register = registers[register_of(local)]
                register[0] += 1
                register[1] += values[0]
                register[2] += values[1]
                register[3] += values[3]

        check_sum("Classes", [by_class[kind][3] for kind in CLASSES], total[3])
        check_sum("Units", [sum(by_unit[unit].values()) for unit in by_unit], total[3])

        # Named groups
        groups = []
        for text in args.group:
            if "=" not in text:
                raise InputError(f"group {text} has no NAME=PATTERN")
            label, patterns = text.split("=", 1)
            members = [register for register in registers
                       if any(fnmatch.fnmatchcase(register, pattern) for pattern in patterns.split(","))]
            if not members:
                raise InputError(f"group {label} ({patterns}) matches no register")
            sums = [0, 0.0, 0.0, 0.0]
            for register in members:
                add(sums, registers[register])
            groups.append((label, sums))

        # Class table
        output = []
        if args.title:
            output.append(args.title + "\n" + "=" * len(args.title) + "\n")
        output.append(f"Report: {args.instances}, {len(rows)} instances, DEF {args.def_file}.\n")
        table = []
        for kind in CLASSES:
            values = by_class[kind]
            table.append([kind, class_cells[kind]] + [milliwatts(value) for value in values]
                         + [f"{100.0 * values[3] / total[3]:.1f}"])
        table.append(None)
        table.append(["total", len(rows)] + [milliwatts(value) for value in total] + ["100.0"])
        output.append(rst_table("Power by cell class, in mW.", ["Class", "Cells", "Internal", "Switching",
                                                                  "Leakage", "Total", "Share, %"], table))

        # Unit table
        table = []
        units = [unit for unit in UNITS + [OTHERS] if unit in by_unit]
        for unit in units:
            sums = by_unit[unit]
            table.append([unit, unit_flops[unit]] + [milliwatts(sums[kind]) for kind in CLASSES]
                         + [milliwatts(sum(sums.values()))])
        table.append(None)
        table.append(["total", sum(unit_flops.values())] + [milliwatts(by_class[kind][3]) for kind in CLASSES]
                     + [milliwatts(total[3])])
        output.append(rst_table("Power by unit and class, in mW. Cells named at the top level, the clock tree's "
                                "buffers and most logic among them, count under others.",
                                ["Unit", "Flop cells"] + [kind.capitalize() for kind in CLASSES] + ["Total"], table))

        # Group table
        if groups:
            table = [[label, sums[0], milliwatts(sums[1]), milliwatts(sums[2]), milliwatts(sums[3]),
                      f"{sums[3] / sums[0] * 1e6:.2f}"] for label, sums in groups]
            output.append(rst_table("Named register groups, flops only, in mW and uW per flop.",
                                    ["Group", "Flops", "Internal", "Switching", "Total", "Per flop"], table))

        # Register list
        if args.registers:
            ranked = sorted(registers.items(), key=lambda item: -item[1][3])[:args.registers]
            table = [[register, sums[0], milliwatts(sums[1]), milliwatts(sums[2]), milliwatts(sums[3]),
                      f"{sums[1] / sums[0] * 1e6:.2f}", f"{sums[2] / sums[0] * 1e6:.2f}"]
                     for register, sums in ranked]
            output.append(rst_table(f"The {len(table)} registers of most power, in mW and uW per flop.",
                                    ["Register", "Flops", "Internal", "Switching", "Total", "Internal per flop",
                                     "Switching per flop"], table))

        # Sign-off's figures
        # The classes must add up to sign-off's total of the same run, and each
        # must equal sign-off's figure for it, or the report or the clock
        # network found here differs from the one that sign-off measured.
        figures_path = args.figures or os.path.join(os.path.dirname(os.path.dirname(args.instances)), "report.json")
        if not os.path.isfile(figures_path):
            raise InputError(f"no sign-off report {figures_path}")
        try:
            with open(figures_path) as handle:
                figures = json.load(handle)["figures"]
        except (ValueError, KeyError):
            raise InputError(f"{figures_path} has no figures")
        table = []
        misses = []
        for kind, key in [("total", "power_mw")] + list(FIGURES.items()):
            if key not in figures:
                raise InputError(f"{figures_path} has no {key} figure")
            ours = sum(by_class[name][3] for name in CLASSES) if kind == "total" else by_class[kind][3]
            difference = ours * 1e3 - figures[key]
            table.append([kind, key, f"{figures[key]:.3f}", milliwatts(ours), f"{difference:+.3f}"])
            if abs(difference) > FIGURE_TOLERANCE:
                misses.append(f"{kind} {ours * 1e3:.3f} mW against {key} {figures[key]:.3f} mW")
        output.append(rst_table("The classes beside sign-off's figures of the run, in mW.",
                                ["Class", "Figure", "Sign-off", "Table", "Difference"], table))

        text = "\n".join(output)
        print(text, end="")
        if misses:
            raise InputError("the classes do not add up to sign-off's figures: " + "; ".join(misses))
        if args.output:
            with open(args.output, "w") as handle:
                handle.write(text)
        return 0
    except InputError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
