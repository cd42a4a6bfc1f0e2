#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py  Cells of a flat synthesized netlist per unit
# ----------------------------------------------------------------------------
"""Counts the cells of a flat synthesized netlist per unit of the block."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import InputError, read_lef_sizes, read_settings

UNITS = [
    ("capture", "u_capture."),
    ("post-processor", "u_post."),
    ("tap store", "u_store."),
    ("sequencer", "u_sequencer."),
    ("register port", "u_regs."),
    ("memory BIST", "u_mbist."),
]
OTHER = "other"
SEVERAL = "several"
UNLOADED = "unloaded"
LANE = re.compile(r"gen_lane\[(\d+)\]\.")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
KEPT_SYNTHESIS_NAME = re.compile(r".*\._\d+_$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire"}


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"no netlist {path}")
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.cells = {}
        self.pins = defaultdict(list)
        self.ports = set()
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            raise InputError("netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise InputError(f"expected '{wanted}' and read '{token}' at token {self.position}")

    def parse(self):
        modules = self.tokens.count("module")
        if modules != 1:
            raise InputError(f"a flat netlist holds one module, this one {modules}")
        while self.next() != "module":
            pass
        self.module = self.next().lstrip("\\")
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in DECLARATIONS:
                self.declaration(token)
            elif re.match(r"[A-Za-z_]\w*$", token) and token not in ("assign", "module"):
                self.instance(token)
            else:
                raise InputError(f"statement '{token}' at token {self.position} is not read")

    def declaration(self, kind):
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        if kind in ("output", "inout"):
            self.ports.update(word.lstrip("\\") for word in words if word not in ",[]:" and not word.isdigit())

    def instance(self, master):
        name = self.next().lstrip("\\")
        if name in self.cells:
            raise InputError(f"instance {name} appears twice")
        self.cells[name] = master
        self.expect("(")
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise InputError(f"instance {name} has a connection that is not by name")
            pin = self.next()
            self.expect("(")
            nets, depth = [], 1
            while depth:
                token = self.next()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token == "[":
                    index = self.next()
                    self.expect("]")
                    nets[-1] = f"{nets[-1]}[{index}]"
                elif token.startswith("\\") or re.match(r"[A-Za-z_]", token):
                    nets.append(token.lstrip("\\"))
            self.pins[name].append((pin, nets))
        self.expect(";")


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def unit_of_name(name, wrapper):
    if SYNTHESIS_NAME.match(name):
        return None
    if wrapper:
        if not name.startswith(wrapper):
            return OTHER
        name = name[len(wrapper):]
    lane = LANE.match(name)
    if lane:
        return f"lane {lane.group(1)}"
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return OTHER


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# Cells that synthesis named at the top level count with the unit whose
# cells and macros they feed, since their own names tell nothing. One that
# feeds several units counts as other logic.
def reach(netlist, drives, loads, units):
    reached = {}
    for start in netlist.cells:
        if units[start] is not None or start in reached:
            continue
        stack, open_cells = [start], set()
        while stack:
            cell = stack[-1]
            if cell in reached:
                stack.pop()
                continue
            open_cells.add(cell)
            waiting = [load for net in drives[cell] for load in loads[net]
                       if units[load] is None and load not in reached]
            looped = [load for load in waiting if load in open_cells]
            if looped:
                raise InputError(f"combinational loop through {cell} and {looped[0]}")
            if waiting:
                stack.extend(waiting)
                continue
            found = set()
            for net in drives[cell]:
                if base_pin(net) in netlist.ports:
                    found.add(OTHER)
                for load in loads[net]:
                    found |= {units[load]} if units[load] is not None else reached[load]
            reached[cell] = frozenset(found)
            open_cells.discard(cell)
            stack.pop()
    return reached


def connections(netlist, directions):
    output_pins = defaultdict(set)
    for (master, pin), direction in directions.items():
        if direction == "OUTPUT":
            output_pins[master].add(base_pin(pin))
    unknown = sorted({master for master in netlist.cells.values() if master not in output_pins})
    if unknown:
        raise InputError(f"no LEF pin directions for {', '.join(unknown[:5])}")

    drives = defaultdict(list)
    loads = defaultdict(list)
    for name, pins in netlist.pins.items():
        outputs = output_pins[netlist.cells[name]]
        for pin, nets in pins:
            if pin in outputs:
                drives[name].extend(nets)
            else:
                for net in nets:
                    loads[net].append(name)
    return drives, loads


def assign_units(netlist, directions, macros, wrapper, blind=False):
    drives, loads = connections(netlist, directions)

    units = {name: unit_of_name(name, wrapper) for name in netlist.cells}
    if blind:
        for name in netlist.cells:
            if KEPT_SYNTHESIS_NAME.match(name):
                units[name] = None
    reached = reach(netlist, drives, loads, units)
    cell_units = {}
    for name, master in netlist.cells.items():
        if master in macros:
            continue
        if units[name] is not None:
            cell_units[name] = (units[name], "named")
        elif len(reached[name]) == 1:
            cell_units[name] = (next(iter(reached[name])), "fan-out")
        elif not reached[name]:
            cell_units[name] = (OTHER, UNLOADED)
        else:
            cell_units[name] = (OTHER, SEVERAL)
    return units, cell_units, (drives, loads)


def split_unit(netlist, links, cell_units, instance, wrapper):
    drives, loads = links
    prefix = f"{wrapper}{instance}."
    parts = {}
    for name in netlist.cells:
        if SYNTHESIS_NAME.match(name):
            parts[name] = None
        elif name.startswith(prefix):
            parts[name] = re.split(r"[.\[$]", name[len(prefix):])[0]
        else:
            parts[name] = OTHER
    reached = reach(netlist, drives, loads, parts)

    owner = unit_of_name(f"{prefix}cell", wrapper)
    if owner == OTHER or not any(part not in (None, OTHER) for part in parts.values()):
        return None, None
    cells, registers = Counter(), Counter()
    for name, (unit, how) in cell_units.items():
        if unit != owner:
            continue
        if parts[name] is not None:
            part = parts[name]
        elif how == "fan-out" and len(reached[name]) == 1:
            part = next(iter(reached[name]))
        else:
            part = OTHER
        cells[part] += 1
        registers[part] += netlist.cells[name].startswith("sg13g2_dfr")
    return cells, registers


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lanes", type=int, default=1, help="lane count of the netlist")
    parser.add_argument("--wrapper", default="", help="instance of douala_peq in a wrapper top, such as u_peq")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--split", action="append", default=[], metavar="INSTANCE",
                        help="also count one unit's cells by the next part of their names, such as u_post")
    parser.add_argument("--check-rule", action="store_true",
                        help="also place the kept modules' own unnamed cells by fan-out and compare")
    arguments = parser.parse_args()
    wrapper = f"{arguments.wrapper}." if arguments.wrapper else ""

    try:
        settings = read_settings(arguments.settings)
        platform = settings["platform_dir"]
        macros = {settings["bank_master"], settings["buffer_master"]}
        lefs = [f"{platform}/lef/sg13g2_stdcell.lef", f"{platform}/lef/{settings['bank_master']}.lef",
                f"{settings['sram_dir']}/lef/{settings['buffer_master']}.lef"]
        _, directions = read_lef_sizes(lefs)
        netlist = Netlist(arguments.netlist)
        units, cell_units, links = assign_units(netlist, directions, macros, wrapper)
        if arguments.check_rule:
            _, blind_units, _ = assign_units(netlist, directions, macros, wrapper, blind=True)
    except (InputError, KeyError, OSError, UnicodeDecodeError) as error:
        print(f"ERROR  the count could not run: {error}")
        return 2

    expected = [f"lane {lane}" for lane in range(arguments.lanes)] + [unit for unit, _ in UNITS]
    named = Counter(unit for unit in units.values() if unit is not None)
    missing = [unit for unit in expected if named[unit] == 0]
    extra = sorted(unit for unit in named if unit not in expected and unit != OTHER)
    if missing or extra:
        for unit in missing:
            print(f"ERROR  no instance of {arguments.netlist} matches the unit {unit} (wrapper '{arguments.wrapper}')")
        for unit in extra:
            print(f"ERROR  {unit} is beyond the lane count of {arguments.lanes}")
        return 1

    cells = Counter()
    registers = Counter()
    by_fanout = Counter()
    kinds = Counter()
    buffers = Counter()
    for name, (unit, how) in cell_units.items():
        master = netlist.cells[name]
        cells[unit] += 1
        if master.startswith("sg13g2_dfr"):
            registers[unit] += 1
        if how == "fan-out":
            by_fanout[unit] += 1
        kinds[how] += 1
        if how != "named" and master.startswith("sg13g2_buf_"):
            buffers[unit == OTHER] += 1
    macro_count = Counter(units[name] for name, master in netlist.cells.items() if master in macros)

    print(f"Cells per unit of {arguments.netlist} (module {netlist.module})")
    print(f"  {'Unit':<16} {'Cells':>7} {'Registers':>10} {'By fan-out':>11} {'Macros':>7}")
    for unit in expected + [OTHER]:
        print(f"  {unit:<16} {cells[unit]:>7} {registers[unit]:>10} {by_fanout[unit]:>11} {macro_count[unit]:>7}")
    total = sum(cells.values())
    print(f"  {'total':<16} {total:>7} {sum(registers.values()):>10} {sum(by_fanout.values()):>11} "
          f"{sum(macro_count.values()):>7}")
    print(f"  other holds {kinds[SEVERAL]} top-level cells that feed more than one unit "
          f"and {kinds[UNLOADED]} that feed nothing")
    print(f"  top-level buffers: {buffers[False]} with the unit that they feed, {buffers[True]} with other logic")

    for instance in arguments.split:
        cells, registers = split_unit(netlist, links, cell_units, instance, wrapper)
        if cells is None:
            print(f"ERROR  {instance} is no unit instance with cells in {netlist.module}")
            return 1
        several = cells.pop(OTHER, 0)
        unit_total = sum(cells.values()) + several
        print(f"Cells of {instance} by the next part of their names")
        print(f"  {'Part':<24} {'Cells':>7} {'Registers':>10}")
        small = Counter()
        for part, count in cells.most_common():
            if count < unit_total / 100:
                small["cells"] += count
                small["registers"] += registers[part]
                small["parts"] += 1
                continue
            print(f"  {part:<24} {count:>7} {registers[part]:>10}")
        if small:
            print(f"  {str(small['parts']) + ' parts under 1%':<24} {small['cells']:>7} {small['registers']:>10}")
        print(f"  {'more than one part':<24} {several:>7} {registers[OTHER]:>10}")
        print(f"  {'total':<24} {unit_total:>7} {sum(registers.values()):>10}")

    # Cells that synthesis named inside a kept module are placed by fan-out as
    # if unnamed, which shows how often the rule finds the right unit.
    if arguments.check_rule:
        trials = Counter()
        for name, (unit, how) in cell_units.items():
            if KEPT_SYNTHESIS_NAME.match(name):
                trials[(unit, blind_units[name][0] == unit)] += 1
        if not trials:
            print("ERROR  no unnamed cell of a kept module to check the rule on")
            return 1
        for unit in sorted({unit for unit, _ in trials}):
            right, wrong = trials[(unit, True)], trials[(unit, False)]
            print(f"  rule check: {right} of {right + wrong} unnamed cells of {unit} placed in it by fan-out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
