# ----------------------------------------------------------------------------
# netsim.py  Netlist parser and bit-parallel cone simulator
# ----------------------------------------------------------------------------
import re

import numpy as np

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "Z", "ZN"}
SEQUENTIAL  = ("dfrbp", "dfrbpq", "sdfrbp", "sdfrbpq", "dllrq", "lgcp", "slgcp", "RM_IHPSG13")


def is_sequential(cell):
    return any(key in cell for key in SEQUENTIAL)


def read_liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return text


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.instances = {}
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*?);", text, re.M):
            direction, high, low, names = match.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
        for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            cell, name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin.group(1)] = value
            self.instances[name.strip().lstrip("\\")] = (cell, pins)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS or (cell.startswith("RM_") and "DOUT" in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net_key(self, net):
        return net.strip().lstrip("\\").strip()


class ConeSimulator:
    """Evaluates nets from random values of registers, macro outputs and ports."""

    def __init__(self, netlist, functions, words, seed):
        self.netlist = netlist
        self.functions = functions
        self.words = words
        self.rng = np.random.default_rng(seed)
        self.leaf_values = {}
        self.values = {}

    def leaf_of(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'h0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1"):
            return ("const", 1)
        if net not in netlist.driver:
            return ("port", netlist.net_key(net))
        name, pin = netlist.driver[net]
        cell = netlist.instances[name][0]
        if "tielo" in cell:
            return ("const", 0)
        if "tiehi" in cell:
            return ("const", 1)
        if is_sequential(cell):
            return ("register", name.split("$")[0] if pin in ("Q", "Q_N") else f"{name}/{pin}", pin)
        return None

    # A third of the words lean to ones and a third to zeros, so that wide
    # ANDs and ORs of leaves, such as a counter at 0xFFFF, are exercised.
    def random_word(self):
        draw = lambda: self.rng.integers(0, 2**64, size=self.words, dtype=np.uint64)
        value = draw()
        third = self.words // 3
        high = draw() | draw() | draw() | draw() | draw()
        low = draw() & draw() & draw() & draw() & draw()
        value[:third] = high[:third]
        value[third:2 * third] = low[third:2 * third]
        return value

    def leaf_value(self, leaf, drawn):
        if leaf[0] == "const":
            return np.full(self.words, ~np.uint64(0) if leaf[1] else np.uint64(0), dtype=np.uint64)
        key = leaf[:2]
        if key not in drawn:
            drawn[key] = self.random_word()
        if leaf[0] == "register" and leaf[2] == "Q_N":
            return ~drawn[key]
        return drawn[key]

    def evaluate(self, net, drawn):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf, drawn)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, pins = self.netlist.instances[name]
            inputs = [net for key, net in pins.items() if key not in OUTPUT_PINS]
            missing = [net for net in inputs if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions[cell][pin]
            bound = {key: self.values[net] for key, net in pins.items() if key not in OUTPUT_PINS}
            self.values[current] = eval(python_expression(function), {}, {"v": bound})
            stack.pop()
        return self.values[net]
