#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cone_diff.py  Changed fan-in cones between two synthesized netlists
# ----------------------------------------------------------------------------
"""Usage: cone_diff.py --old OLD.v --new NEW.v --database START.v --lef LEF... --liberty LIB -o CONES

Endpoints whose fan-in cones differ between the release's and the patched
synthesis, and the records that bring their new cones into the routed start
database, whose own nets serve wherever they carry a cone's signal.
"""

import argparse
import functools
import hashlib
import random
import re
import sys
from collections import defaultdict

NEW_PREFIX = "eco1_"
NEW_NET_PREFIX = "eco1_net_"
INVERTER = "sg13g2_inv_1"
ASSIGN_CELL = "sg13g2_buf_1"


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------
class Library:
    """Pin directions and kinds of the cells, from their LEF views."""

    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.clock_pins = defaultdict(set)
        for path in paths:
            macro = pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    (self.outputs if words[1] == "OUTPUT" else self.inputs)[macro].add(pin)
                elif words[0] == "USE" and pin and words[1].startswith("CLOCK"):
                    self.clock_pins[macro].add(pin)
                elif words[0] == "USE" and pin and words[1].startswith(("POWER", "GROUND")):
                    self.inputs[macro].discard(pin)
                    self.outputs[macro].discard(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def kind(self, cell):
        if cell not in self.outputs and cell not in self.inputs:
            raise InputError(f"cell {cell} is in no LEF given")
        if cell.startswith("RM_"):
            return "macro"
        if re.match(r"sg13g2_s?l?gcp", cell):
            return "clock_gate"
        if re.match(r"sg13g2_s?df|sg13g2_dl", cell):
            return "register"
        if cell.startswith("sg13g2_tie"):
            return "tie"
        if cell.startswith("sg13g2_buf_"):
            return "buffer"
        return "gate"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    """A flat gate-level netlist: ports, instances and the drivers of nets."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.inputs = []
        self.outputs = []
        self.instances = {}          # name: (cell, {pin: net})
        self.drivers = {}            # net: (instance, pin), or ("", port)
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            raise InputError(f"{path}: {len(modules)} modules, a flat netlist has one")
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        buses = {}
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                match = re.match(r"(?:input|output|wire|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                high, low, names = match.groups()
                for name in (plain(n) for n in names.split(",") if n.strip()):
                    bits = [f"{name}[{i}]" for i in bit_range(high, low)] if high is not None else [name]
                    if high is not None:
                        buses[name] = bits
                    if keyword == "input":
                        self.inputs += bits
                    elif keyword == "output":
                        self.outputs += bits
            elif keyword == "assign":
                self.read_assign(statement, buses)
            else:
                self.read_instance(statement, buses)
        for port in self.inputs:
            self.drivers[port] = ("", port)

    def read_assign(self, statement, buses):
        """An assignment joins nets as a buffer would."""
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if not match:
            raise InputError(f"{self.path}: cannot read '{statement[:80]}'")
        targets, sources = expand(match[1], buses), expand(match[2], buses)
        if len(targets) != len(sources):
            raise InputError(f"{self.path}: widths differ in '{statement[:80]}'")
        for target, source in zip(targets, sources):
            name = f"assign {target}"
            self.instances[name] = (ASSIGN_CELL, {"A": source, "X": target})
            self.drivers[target] = (name, "X")
            self.loads[source].append((name, "A"))

    def read_instance(self, statement, buses):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise InputError(f"{self.path}: cannot read '{statement[:80]}'")
        cell, name, body = match.groups()
        name = plain(name)
        kind = self.library.kind(cell)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            nets = expand(expression, buses)
            if len(nets) == 1 and f"{pin}[0]" not in self.library.inputs[cell] | self.library.outputs[cell]:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in self.library.outputs[cell]:
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))
        if kind == "tie":
            for pin, net in pins.items():
                if net is not None:
                    self.drivers[net] = ("", "1" if "HI" in pin else "0")

    def kind(self, name):
        return self.library.kind(self.instances[name][0])

    def inputs_of(self, name):
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if pin not in self.library.outputs[cell]}


def split_statements(body):
    """Statements end at semicolons outside escaped names."""
    statement, statements = [], []
    for token in re.finditer(r"\\\S+\s|[^\\;]+|;|\\", body):
        if token.group() == ";":
            statements.append("".join(statement).strip())
            statement = []
        else:
            statement.append(token.group())
    return statements


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def bit_range(high, low):
    high, low = int(high), int(low)
    return range(high, low - 1, -1) if high >= low else range(high, low + 1)


def expand(expression, buses):
    """Nets of a connection, most significant first; None for an open pin."""
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith("{"):
        nets = []
        for part in re.findall(r"\\\S+\s|[^,\s{}]+(?:\s*\[\d+\])?", expression[1:-1]):
            nets += expand(part, buses)
        return nets
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)$", expression)
    if constant:
        width, base, digits = int(constant[1]), constant[2], constant[3]
        value = int(digits, 2 if base == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    if expression.startswith("\\"):
        return [plain(expression)]
    select = re.match(r"(\S+?)\s*\[(\d+)\]$", expression)
    if select:
        return [f"{select[1]}[{select[2]}]"]
    return buses.get(expression, [expression])


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# Synthesis restructures logic far from the change, so cones are compared by
# function: every net gets the values it takes under a set of random values
# of the cone leaves, the same set for both netlists. Each quarter of the set
# draws its leaves with another probability of a one, so that wide AND and OR
# terms, such as address decodes and counter ends, are exercised too.
PATTERNS = 16384
QUARTER = PATTERNS // 4
ALL_ONES = (1 << PATTERNS) - 1


def leaf_values(key):
    draw = random.Random(hashlib.blake2b(repr(key).encode(), digest_size=16).digest())
    words = []
    for terms, combine in ((1, None), (2, "and"), (2, "or"), (3, "and")):
        value = draw.getrandbits(QUARTER)
        for _ in range(terms - 1):
            other = draw.getrandbits(QUARTER)
            value = value & other if combine == "and" else value | other
        words.append(value)
    return sum(word << (index * QUARTER) for index, word in enumerate(words))


def compile_function(text):
    """A Liberty function as a Python expression over whole bit vectors."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def conjunction():
        terms = [factor()]
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def factor():
        token = take()
        if token == "!":
            value = f"(ones ^ {factor()})"
        elif token == "(":
            value = disjunction()
            take()
        elif token == "1":
            value = "ones"
        elif token == "0":
            value = "0"
        else:
            value = f"pins[{token!r}]"
        while peek() == "'":
            take()
            value = f"(ones ^ {value})"
        return value

    expression = disjunction()
    if position != len(tokens):
        raise InputError(f"cannot read the function '{text}'")
    return eval(f"lambda pins, ones: {expression}")


def read_functions(path):
    """{cell: {output pin: function}} of the combinational cells."""
    functions = defaultdict(dict)
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell, pin = match[1], None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
        if match:
            pin = match[1]
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = compile_function(match[1])
    return functions


def simulate(netlist, functions):
    """{net: values} for every net of a netlist."""
    found = {}
    for net in list(netlist.drivers) + [n for n in netlist.loads if n not in netlist.drivers]:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in found:
                stack.pop()
                continue
            key, pending = leaf_key(netlist, current)
            if key is not None:
                found[current] = ALL_ONES if key == ("constant", "1") else 0 if key[0] in ("constant", "undriven") else leaf_values(key)
                stack.pop()
                continue
            waiting = [n for n in pending if n not in found]
            if waiting:
                if len(stack) > len(netlist.drivers) + 10:
                    raise InputError(f"{netlist.path}: a combinational loop through {current}")
                stack += waiting
                continue
            name, pin = netlist.drivers[current]
            cell = netlist.instances[name][0]
            if pin not in functions.get(cell, {}):
                raise InputError(f"no function for {cell} pin {pin}")
            inputs = {p: found[n] for p, n in netlist.inputs_of(name).items() if n is not None}
            found[current] = functions[cell][pin](inputs, ALL_ONES)
            stack.pop()
    return found


def cone_order(netlist, nets):
    """The nets of the cones behind nets, each after its inputs, and the leaves met."""
    order, seen, leaves = [], set(), {}
    for net in nets:
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            key, pending = leaf_key(netlist, current)
            if key is not None:
                leaves[current] = key
                continue
            stack.append((current, True))
            stack += [(n, False) for n in pending if n not in seen]
    return order, leaves


class LeafIndex:
    """One bit per cone leaf, the same for both netlists."""

    def __init__(self):
        self.bits = {}
        self.keys = []

    def bit(self, key):
        if key not in self.bits:
            self.bits[key] = len(self.keys)
            self.keys.append(key)
        return 1 << self.bits[key]

    def keys_of(self, mask):
        return frozenset(self.keys[index] for index in range(mask.bit_length()) if mask >> index & 1)


def supports(netlist, index):
    """{net: mask of the leaves of its cone}."""
    found = {}
    order, leaves = cone_order(netlist, list(netlist.drivers) + list(netlist.loads))
    for net, key in leaves.items():
        found[net] = 0 if key[0] in ("constant", "undriven") else index.bit(key)
    for net in order:
        name, _ = netlist.drivers[net]
        mask = 0
        for other in netlist.inputs_of(name).values():
            if other is not None:
                mask |= found[other]
        found[net] = mask
    return found


def exhaustive(netlist, functions, net, leaves):
    """Values of a net under every combination of the given leaves."""
    width = 1 << len(leaves)
    ones = (1 << width) - 1
    vectors = {key: counting_pattern(index, len(leaves)) for index, key in enumerate(sorted(leaves))}
    order, cone_leaves = cone_order(netlist, [net])
    values = {}
    for other, key in cone_leaves.items():
        values[other] = ones if key == ("constant", "1") else vectors.get(key, 0)
    for other in order:
        name, pin = netlist.drivers[other]
        cell = netlist.instances[name][0]
        inputs = {p: values[n] for p, n in netlist.inputs_of(name).items() if n is not None}
        values[other] = functions[cell][pin](inputs, ones)
    return values[net]


@functools.lru_cache(maxsize=None)
def counting_pattern(index, count):
    """Bit j is bit index of j, for j below 2 to the power count."""
    period = 2 << index
    pattern = ((1 << (1 << index)) - 1) << (1 << index)
    while period < 1 << count:
        pattern |= pattern << period
        period *= 2
    return pattern


def leaf_key(netlist, net):
    """(key, []) for a cone leaf, or (None, input nets) for a gate output."""
    if net.startswith("1'b"):
        return ("constant", net[-1]), []
    if net not in netlist.drivers:
        return ("undriven", net), []
    name, pin = netlist.drivers[net]
    if name == "":
        return (("constant", pin) if pin in ("0", "1") else ("port", pin)), []
    kind = netlist.kind(name)
    if kind in ("register", "clock_gate", "macro"):
        return ("state", name, pin), []
    return None, [n for n in netlist.inputs_of(name).values() if n is not None]


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
def endpoints(netlist):
    """{(instance, pin) or ("", port): net} for every endpoint."""
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        if netlist.library.kind(cell) in ("register", "clock_gate", "macro"):
            for pin, net in netlist.inputs_of(name).items():
                found[(name, pin)] = net
    for port in netlist.outputs:
        found[("", port)] = port
    return found


def clock_pin(netlist, name, pin):
    cell = netlist.instances[name][0] if name else None
    return bool(cell) and (pin in netlist.library.clock_pins[cell] or pin.endswith("CLK"))


# A cone of up to EXACT_LIMIT leaves is compared under every combination of
# them, and so is one whose leaves differ, up to CHANGED_LEAVES_LIMIT, since
# synthesis may keep a redundant leaf on one side. Larger cones count as
# unchanged only with the same leaves and the same values under the random
# set, and the equivalence check of the final netlist proves them.
EXACT_LIMIT = 20
CHANGED_LEAVES_LIMIT = 24


def same_function(old, new, functions, old_net, new_net, old_values, new_values, old_supports, new_supports, index,
                  judged, inverted=False):
    """Whether the new net carries the old net's function, or its complement where inverted is set."""
    if old_net is None or new_net is None:
        judged["values"] += old_net != new_net
        return old_net == new_net
    if old_values[old_net] ^ (ALL_ONES if inverted else 0) != new_values[new_net]:
        judged["values"] += 1
        return False
    old_mask, new_mask = old_supports[old_net], new_supports[new_net]
    union = old_mask | new_mask
    limit = EXACT_LIMIT if old_mask == new_mask else CHANGED_LEAVES_LIMIT
    if bin(union).count("1") <= limit:
        leaves = index.keys_of(union)
        complement = (1 << (1 << len(leaves))) - 1 if inverted else 0
        if exhaustive(old, functions, old_net, leaves) ^ complement != exhaustive(new, functions, new_net, leaves):
            judged["values"] += 1
            return False
        judged["exhaustive"] += 1
        return True
    if old_mask != new_mask:
        judged["support"] += 1
        return False
    judged["random"] += 1
    return True


# ----------------------------------------------------------------------------
# Database names
# ----------------------------------------------------------------------------
def database_name(name):
    """Name of an instance or net in the database, where brackets in an escaped name are escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def new_name(name, prefix=NEW_PREFIX):
    """Name in the database for a cell or net built from the new netlist."""
    head, dot, leaf = name.rpartition(".")
    return database_name(f"{head}{dot}{prefix}{leaf.lstrip('_')}")


def new_net_name(name):
    """Nets get a prefix of their own, since a netlist reader may refuse a cell and a net of one name."""
    return new_name(name, NEW_NET_PREFIX)


# ----------------------------------------------------------------------------
# Cone records
# ----------------------------------------------------------------------------
class Cones:
    """Builds the records of the changed cones."""

    def __init__(self, new, database, new_values, database_values, added, same):
        self.new, self.database = new, database
        self.new_values = new_values
        self.added = added
        self.same = same
        self.records = []
        self.built = {}
        self.cells = 0
        self.ties = 0
        self.reused = 0
        self.inverters = 0
        self.inverted = {}
        self.sources = defaultdict(list)
        for net, values in database_values.items():
            driver = database.drivers.get(net)
            if driver and driver[0] and not driver[0].startswith("assign ") and database.kind(driver[0]) != "tie":
                self.sources[values].append(driver)

    def source(self, net):
        """A record's net fields for a net of the new netlist."""
        if net.startswith("1'b"):
            return ["tie", net[-1]]
        driver = self.new.drivers.get(net)
        if driver is None:
            raise InputError(f"{self.new.path}: net {net} has no driver")
        name, pin = driver
        if name == "":
            return ["tie", pin] if pin in ("0", "1") else ["port", pin]
        if name in self.added:
            return ["new", self.net_of(name, pin, net)]
        kind = self.new.kind(name)
        if kind in ("register", "clock_gate", "macro"):
            if name not in self.database.instances:
                raise InputError(f"{name} is in both netlists but not in the database")
            return ["database", database_name(name), pin]
        candidates = [(other, other_pin) for other, other_pin in self.sources.get(self.new_values[net], [])
                      if self.same(self.database.instances[other][1][other_pin], net)]
        if candidates:
            self.reused += 1
            fields = ["database"]
            for other, other_pin in sorted(candidates):
                fields += [database_name(other), other_pin]
            return fields
        if kind == "buffer":
            return self.source(self.new.inputs_of(name)["A"])
        complements = [(other, other_pin) for other, other_pin in self.sources.get(ALL_ONES ^ self.new_values[net], [])
                       if self.same(self.database.instances[other][1][other_pin], net, True)]
        if complements:
            return ["new", self.invert(net, complements)]
        return ["new", self.build(name, pin, net)]

    def invert(self, net, candidates):
        """An inverter after a database net stands for a new net that carries its complement."""
        if net not in self.inverted:
            self.inverted[net] = new_net_name(net)
            self.cells += 1
            self.inverters += 1
            name = f"{NEW_PREFIX}inverter_{self.inverters}"
            fields = ["database"]
            for other, other_pin in sorted(candidates):
                fields += [database_name(other), other_pin]
            self.records.append(["cell", name, INVERTER])
            self.records.append(["pin", name, "A"] + fields)
            self.records.append(["pin", name, "Y", "new", self.inverted[net]])
        return self.inverted[net]

    def net_of(self, name, pin, net):
        return new_net_name(net)

    def build(self, name, pin, net):
        """Writes the records of a new cell and its inputs, once, and returns its output net."""
        if name not in self.built:
            cell, pins = self.new.instances[name]
            self.built[name] = new_name(name)
            self.cells += 1
            self.records.append(["cell", self.built[name], cell])
            for other_pin, other_net in sorted(pins.items()):
                if other_net is None:
                    continue
                if other_pin in self.new.library.outputs[cell]:
                    self.records.append(["pin", self.built[name], other_pin, "new", new_net_name(other_net)])
                else:
                    self.records.append(["pin", self.built[name], other_pin] + self.connection(other_net))
        return new_net_name(net)

    def connection(self, net):
        fields = self.source(net)
        if fields[0] == "tie":
            self.ties += 1
        return fields


def clock_source(netlist, net):
    """The port or clock gate behind a clock net, through buffers and inverters."""
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "":
            return ["port", pin]
        if netlist.kind(name) == "clock_gate":
            return ["gate", database_name(name)]
        inputs = netlist.inputs_of(name)
        if len(inputs) != 1:
            return None
        net = next(iter(inputs.values()))
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist of the routed start database")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros")
    parser.add_argument("--liberty", required=True, help="Liberty file of the cells, for their functions")
    parser.add_argument("-o", "--output", required=True, help="cone records for the layout step")
    parser.add_argument("--report", help="list of the changed endpoints")
    args = parser.parse_args()

    library = Library(args.lef)
    old, new, database = (Netlist(path, library) for path in (args.old, args.new, args.database))

    # Registers by name
    def registers(netlist):
        return {name for name in netlist.instances if netlist.kind(name) in ("register", "clock_gate")}

    old_registers, new_registers = registers(old), registers(new)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    macros = {name for name in new.instances if new.kind(name) == "macro"}
    if macros != {name for name in old.instances if old.kind(name) == "macro"}:
        raise InputError("the macros differ between the netlists, which the ECO cannot place")
    missing = sorted(name for name in old_registers if name not in database.instances)
    if missing:
        raise InputError(f"{len(missing)} registers of the old netlist are not in the database, such as {missing[0]}")

    # Simulation
    functions = read_functions(args.liberty)
    old_values = simulate(old, functions)
    new_values = simulate(new, functions)
    index = LeafIndex()
    old_supports = supports(old, index)
    new_supports = supports(new, index)

    # Changed endpoints
    old_ends, new_ends = endpoints(old), endpoints(new)
    changed = []
    judged = defaultdict(int)
    for end in sorted(new_ends):
        name, pin = end
        if name in added:
            continue
        if end not in old_ends:
            raise InputError(f"endpoint {name or 'port'} {pin} is new in a kept cell")
        old_net, new_net = old_ends[end], new_ends[end]
        if same_function(old, new, functions, old_net, new_net, old_values, new_values, old_supports, new_supports, index,
                         judged):
            continue
        changed.append(end)

    # Records
    # Nets of the database are taken for the new netlist's nets by their own
    # function, since the release's repairs changed some gates that kept
    # their synthesized names, for example by moving an inversion.
    reuse_judged = defaultdict(int)
    database_values = simulate(database, functions)
    database_supports = supports(database, index)
    cones = Cones(new, database, new_values, database_values, set(added),
                  lambda database_net, new_net, inverted=False: same_function(
                      database, new, functions, database_net, new_net, database_values, new_values,
                      database_supports, new_supports, index, reuse_judged, inverted))
    records = cones.records
    for name in removed:
        records.append(["remove", database_name(name)])
    for name in added:
        cell, pins = new.instances[name]
        records.append(["register", database_name(name), cell])
    for name in added:
        cell, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if pin in library.outputs[cell]:
                records.append(["pin", database_name(name), pin, "new", new_net_name(net)])
            elif clock_pin(new, name, pin):
                source = clock_source(new, net)
                if source is None:
                    raise InputError(f"no clock source found for {name} {pin}")
                records.append(["clock", database_name(name), pin] + source)
            else:
                records.append(["pin", database_name(name), pin] + cones.connection(net))
    reclocked = 0
    for name, pin in changed:
        net = new_ends[(name, pin)]
        if name == "":
            records.append(["output", pin] + cones.connection(net))
        elif clock_pin(new, name, pin):
            source = clock_source(new, net)
            if source is None:
                raise InputError(f"no clock source found for {name} {pin}")
            records.append(["clock", database_name(name), pin] + source)
            reclocked += 1
        elif net is None:
            records.append(["open", database_name(name), pin])
        else:
            records.append(["endpoint", database_name(name), pin] + cones.connection(net))

    with open(args.output, "w") as out:
        out.write("# cone records: cell, register, remove, pin, clock, endpoint, output, open\n")
        for record in records:
            out.write("\t".join(record) + "\n")
    if args.report:
        with open(args.report, "w") as out:
            for name, pin in changed:
                out.write(f"{name or 'port'} {pin}\n")

    print(f"Cones: {len(changed)} changed endpoints ({reclocked} clocks), "
          f"{len(added)} registers added, {len(removed)} removed")
    print(f"Cones: {judged['exhaustive']} kept endpoints proved by every input combination, "
          f"{judged['random']} by {PATTERNS} random ones, {judged['support']} changed in their inputs, "
          f"{judged['values']} in their values")
    print(f"Cones: {cones.cells} cells to build, {cones.inverters} of them inverters after database nets, "
          f"{cones.ties} tie loads, {cones.reused} nets taken from the database")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"cone_diff: {error}", file=sys.stderr)
        sys.exit(1)
