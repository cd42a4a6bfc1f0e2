# ----------------------------------------------------------------------------
# eco2_patch.py  ECO 2 change built from spare gates
# ----------------------------------------------------------------------------
import argparse
import math
import re
import sys

import numpy as np

from netsim import OUTPUT_PINS, ConeSimulator, Netlist, is_sequential, read_liberty_functions

COUNTERS = ["drops_tag", "drops_busy", "drops_cut"]
ID_BIT   = 4

# Spare gates that can serve each role, with the pins that take the role's
# inputs. The pins not named stay on the cluster's low tie, so an A21OI is a
# NAND2 of A1 and A2 or an inverter of B1, and a NOR2 an inverter of A. The
# O21AIs are kept for the hold gates.
ROLE_CELLS = {
    "nand": [("nand2", ["A", "B"]), ("a21oi", ["A1", "A2"])],
    "nor":  [("nor2", ["A", "B"])],
    "oai":  [("o21ai", ["A1", "A2", "B1"])],
    "inv":  [("inv", ["A"]), ("nor2", ["A"]), ("a21oi", ["B1"])],
    "buf":  [("buf", ["A"])],
}


def fail(message):
    print(f"ECO 2 patch: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_def_places(path):
    places = {}
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def spare_inventory(places):
    spares = {}
    for name, (master, x, y) in places.items():
        match = re.fullmatch(r"spare_(\d+)_(nand2|nor2|inv|a21oi|o21ai|buf)_(\d+)", name)
        if match:
            cluster = int(match.group(1))
            spares.setdefault(cluster, []).append((match.group(2), name, x, y))
    for cells in spares.values():
        cells.sort(key=lambda cell: cell[1])
    return spares


class SpareAllocator:
    def __init__(self, spares):
        self.free = {cluster: list(cells) for cluster, cells in spares.items()}

    def take(self, role, x, y):
        best = None
        for cluster, cells in self.free.items():
            for preference, (kind, pins) in enumerate(ROLE_CELLS[role]):
                for cell in cells:
                    if cell[0] != kind:
                        continue
                    distance = abs(cell[2] - x) + abs(cell[3] - y)
                    score = (distance + 30.0 * preference, cell[1])
                    if best is None or score < best[0]:
                        best = (score, cluster, cell, pins)
                    break
        if best is None:
            fail(f"no spare left for a {role} gate")
        _, cluster, cell, pins = best
        self.free[cluster].remove(cell)
        return cell, pins


# ----------------------------------------------------------------------------
# Netlist analysis
# ----------------------------------------------------------------------------
def find_prefix(netlist):
    for name in netlist.instances:
        match = re.fullmatch(r"(.*)u_regs\.drops_tag_q\[0\]\$\S*", name)
        if match:
            return match.group(1)
    fail("drops_tag_q[0] is not in the start netlist")


def register(netlist, prefix, base):
    names = [name for name in netlist.instances if name.split("$")[0] == prefix + base]
    if len(names) != 1:
        fail(f"register {prefix + base} found {len(names)} times")
    return names[0]


def counter_cone(netlist, flops):
    cone = set()
    leaves = set()
    stack = [netlist.instances[flop][1]["D"] for flop in flops]
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None:
            leaves.add(net)
            continue
        name, _ = driver
        cell, pins = netlist.instances[name]
        if is_sequential(cell):
            leaves.add(net)
            continue
        if name in cone:
            continue
        cone.add(name)
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return cone, leaves


# The change must reach the counter's bits alone. Gates of the cone that
# also feed other registers (the buffers of the event that DROP_LAST shares)
# stay as they are, and the counter's own logic begins at the pins of its
# exclusive gates that take any other net than its bits.
def boundary_pins(netlist, flops, cone, bits, event):
    own_pins = {(flop, "D") for flop in flops}
    exclusive = set()
    changed = True
    while changed:
        changed = False
        for name in cone - exclusive:
            cell, pins = netlist.instances[name]
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS and net]
            loads = [load for net in outputs for load in netlist.loads.get(net, [])]
            if loads and all(load in own_pins or load[0] in exclusive for load in loads):
                exclusive.add(name)
                changed = True
    entries = []
    for name in sorted(exclusive):
        for pin, net in netlist.instances[name][1].items():
            if pin in OUTPUT_PINS or net in bits:
                continue
            driver = netlist.driver.get(net)
            if driver and driver[0] in exclusive:
                continue
            entries.append((name, pin, net))
    return entries


# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
class Change:
    def __init__(self, netlist):
        self.netlist = netlist
        self.connections = []
        self.new_nets = []
        self.position = {}
        self.gates = []

    def connect(self, instance, pin, net):
        self.connections.append((instance, pin, net))

    def net(self, name):
        self.new_nets.append(name)
        return name

    def apply(self):
        """Applies the change to the parsed netlist, for the check by simulation."""
        netlist = self.netlist
        for instance, pin, net in self.connections:
            cell, pins = netlist.instances[instance]
            old = pins.get(pin)
            if pin in OUTPUT_PINS:
                if old and netlist.driver.get(old) == (instance, pin):
                    del netlist.driver[old]
                netlist.driver[net] = (instance, pin)
            else:
                if old:
                    netlist.loads[old].remove((instance, pin))
                netlist.loads.setdefault(net, []).append((instance, pin))
            pins[pin] = net


def output_pin(netlist, name):
    pins = [pin for pin in netlist.instances[name][1] if pin in OUTPUT_PINS]
    if len(pins) != 1:
        fail(f"{name} has {len(pins)} outputs")
    return pins[0]


def output_net(netlist, name):
    return netlist.instances[name][1][output_pin(netlist, name)]


def gate(change, allocator, role, inputs, output, x, y, notes):
    known = [change.position[net] for net in inputs if net in change.position]
    if known:
        x = (x + sum(p[0] for p in known)) / (len(known) + 1)
        y = (y + sum(p[1] for p in known)) / (len(known) + 1)
    cell, pins = allocator.take(role, x, y)
    change.position[output] = (cell[2], cell[3])
    change.gates.append({"role": role, "inputs": list(inputs), "output": output, "cell": cell})


# ----------------------------------------------------------------------------
# Placement of the change on the spares
# ----------------------------------------------------------------------------
# The first choice takes the nearest free spare gate by gate, and leaves long
# nets where nearer clusters ran out. Moves and swaps then shorten the nets,
# with a surcharge on every micron of a net past LONG_NET, because the
# spares' weak outputs miss the transition limit on long wires.
LONG_NET = 120.0
SEARCH_REACH = 400.0


def net_length(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Nets count by their driver: the series transistors of NOR2, A21OI and
# O21AI pull up slowly. A net of the start netlist that a spare now drives
# feeds a counter's carry chain or the read register, and counts twice.
KIND_WEIGHT   = {"inv": 1.0, "nand2": 1.5, "nor2": 2.0, "a21oi": 2.0, "o21ai": 2.5, "buf": 0.4}
FIXED_WEIGHT  = 2.0


def net_cost(points, weight=1.0):
    length = net_length(points)
    return weight * (length + 4.0 * max(0.0, length - LONG_NET))


def cluster_of(name):
    return int(name.split("_")[1])


def improve_placement(change, allocator, fixed):
    taken = {entry["cell"][1] for entry in change.gates}
    free = [cell for cells in allocator.free.values() for cell in cells if cell[1] not in taken]
    kinds_of = {role: [kind for kind, _ in options] for role, options in ROLE_CELLS.items()}
    on_net = {}
    for entry in change.gates:
        for net in entry["inputs"] + [entry["output"]]:
            on_net.setdefault(net, []).append(entry)

    driver_of = {entry["output"]: entry for entry in change.gates}
    new_nets = set(change.new_nets)

    def weight(net, entry, cell):
        driver = driver_of.get(net)
        if driver is None:
            return FIXED_WEIGHT
        kind = (cell if driver is entry else driver["cell"])[0]
        return KIND_WEIGHT[kind] * (1.0 if net in new_nets else 2.0)

    def cost_of(net, entry=None, cell=None):
        points = list(fixed.get(net, []))
        for other in on_net[net]:
            place = cell if other is entry else other["cell"]
            points.append((place[2], place[3]))
        return net_cost(points, weight(net, entry, cell)) if len(points) > 1 else 0.0

    moves = 0
    for _ in range(20):
        improved = False
        for entry in change.gates:
            nets = set(entry["inputs"]) | {entry["output"]}
            before = sum(cost_of(net) for net in nets)
            x, y = entry["cell"][2], entry["cell"][3]
            best = (before - 0.5, None)
            for cell in free:
                if cell[0] not in kinds_of[entry["role"]] or abs(cell[2] - x) + abs(cell[3] - y) > SEARCH_REACH:
                    continue
                after = sum(cost_of(net, entry, cell) for net in nets)
                if after < best[0]:
                    best = (after, cell)
            if best[1] is not None:
                free.remove(best[1])
                free.append(entry["cell"])
                entry["cell"] = best[1]
                moves += 1
                improved = True
        for first in change.gates:
            for second in change.gates:
                if first is second or first["cell"][0] not in kinds_of[second["role"]] \
                        or second["cell"][0] not in kinds_of[first["role"]]:
                    continue
                nets = set(first["inputs"]) | {first["output"]} | set(second["inputs"]) | {second["output"]}
                before = sum(cost_of(net) for net in nets)
                first["cell"], second["cell"] = second["cell"], first["cell"]
                after = sum(cost_of(net) for net in nets)
                if after < before - 0.5:
                    moves += 1
                    improved = True
                else:
                    first["cell"], second["cell"] = second["cell"], first["cell"]
        if not improved:
            break
    costs = sorted(((cost_of(net), net) for net in on_net), reverse=True)
    print(f"ECO 2 patch: {moves} spare moves, placement cost {sum(c for c, _ in costs):.0f}")
    long_nets = [net for cost, net in costs if cost > LONG_NET]
    print(f"ECO 2 patch: {len(long_nets)} nets cost more than {LONG_NET:.0f} um: " + " ".join(n.strip() for n in long_nets))


# A net still longer than REPEAT_NET of its driver after the moves gets a
# spare BUF_4, which takes the loads farther than FAR_LOAD from the driver on
# a net of its own. The buffer chosen makes the longer of the two parts
# shortest, where the buffer's own part counts BUFFER_SHARE of its length. The
# lengths are half perimeters, and routes came out up to half as long again,
# so a two-input spare reaches 170 um before its edge passes 0.8 ns.
REPEAT_NET   = {"nand": 170.0, "nor": 170.0, "oai": 170.0, "inv": 300.0, "buf": 1000.0, "flop": 350.0}
FAR_LOAD     = 80.0
BUFFER_SHARE = 0.35


def insert_repeaters(change, allocator, netlist, places, fixed):
    taken = {entry["cell"][1] for entry in change.gates}
    buffers = [cell for cells in allocator.free.values() for cell in cells if cell[0] == "buf" and cell[1] not in taken]
    drivers = {entry["output"]: entry for entry in change.gates}
    inserted = 0
    candidates = []
    for net in sorted({net for entry in change.gates for net in entry["inputs"] + [entry["output"]]}):
        loads = [entry for entry in change.gates if net in entry["inputs"]]
        if net in drivers:
            source = drivers[net]["cell"][2:4]
            reach = REPEAT_NET[drivers[net]["role"]]
        elif net in netlist.driver and netlist.driver[net][0] in places:
            source = places[netlist.driver[net][0]][1:]
            reach = REPEAT_NET["flop" if is_sequential(netlist.instances[netlist.driver[net][0]][0]) else "nand"]
        else:
            continue
        length = net_length([source] + list(fixed.get(net, [])) + [entry["cell"][2:4] for entry in loads])
        if length > reach:
            candidates.append((-length / reach, net, source, loads, length))
    for _, net, source, loads, length in sorted(candidates, key=lambda item: item[:2]):
        if not buffers:
            break
        far = [entry for entry in loads
               if abs(entry["cell"][2] - source[0]) + abs(entry["cell"][3] - source[1]) > FAR_LOAD]
        fixed_far = []
        if net in drivers:
            fixed_far = [point for point in fixed.get(net, [])
                         if abs(point[0] - source[0]) + abs(point[1] - source[1]) > FAR_LOAD]
        if not far and not fixed_far:
            continue
        far_points = [entry["cell"][2:4] for entry in far] + fixed_far

        def split(cell):
            near = abs(cell[2] - source[0]) + abs(cell[3] - source[1])
            return (max(near, BUFFER_SHARE * net_length([cell[2:4]] + far_points)), cell[1])
        buffer = min(buffers, key=split)
        if split(buffer)[0] > 0.8 * length:
            print(f"ECO 2 patch: {net.strip()} has no free buffer that shortens its longest part")
            continue
        buffers.remove(buffer)
        stem = net.lstrip(chr(92)).strip().replace('.', '_').replace('[', '_').replace(']', '')
        inserted += 1
        if fixed_far:
            # Loads of the start netlist stay on their net, which the buffer
            # then drives, and the spare driver moves to a net of its own.
            near = change.net(f"{stem}_near")
            for entry in loads:
                if entry not in far:
                    entry["inputs"] = [near if name == net else name for name in entry["inputs"]]
            drivers[net]["output"] = near
            change.gates.append({"role": "buf", "inputs": [near], "output": net, "cell": buffer})
            print(f"ECO 2 patch: {drivers[net]['cell'][1]} drives {net.strip()} through {buffer[1]}")
            continue
        branch = change.net(f"{stem}_far")
        for entry in far:
            entry["inputs"] = [branch if name == net else name for name in entry["inputs"]]
        change.gates.append({"role": "buf", "inputs": [net], "output": branch, "cell": buffer})
        print(f"ECO 2 patch: {net.strip()} drives {len(far)} far loads through {buffer[1]}")
    print(f"ECO 2 patch: {inserted} spare buffers inserted")


def fixed_points(netlist, change, places):
    """Places of the cells other than spares on each net that the change touches."""
    moved = {(instance, pin): net for instance, pin, net in change.connections}
    nets = {net for entry in change.gates for net in entry["inputs"] + [entry["output"]]}
    points = {}
    for net in nets:
        members = []
        if net in netlist.driver:
            members.append(netlist.driver[net])
        members += netlist.loads.get(net, [])
        members = [m for m in members if moved.get(m, net) == net]
        members += [m for m, target in moved.items() if target == net and m not in members]
        points[net] = [places[name][1:] for name, _ in members if name in places]
    return points


def emit_gates(change, notes):
    for entry in change.gates:
        kind, name, x, y = entry["cell"]
        pins = dict(ROLE_CELLS[entry["role"]])[kind]
        for pin, net in zip(pins, entry["inputs"]):
            change.connect(name, pin, net)
        change.connect(name, "X" if kind == "buf" else "Y", entry["output"])
        notes.append((name, kind, entry["role"], entry["inputs"], entry["output"], x, y))


def plan_counter(change, allocator, netlist, functions, places, prefix, counter, held_nets, notes):
    flops = [register(netlist, prefix, f"u_regs.{counter}_q[{bit}]") for bit in range(16)]
    bits = [netlist.instances[flop][1]["Q"] for flop in flops]
    cone, leaves = counter_cone(netlist, flops)
    events = [net for net in leaves if net not in bits]
    if len(events) != 1:
        fail(f"{counter}: the cone has {len(events)} leaves besides its own bits ({events})")
    event = events[0]
    boundary = sorted({name for name, _, _ in boundary_pins(netlist, flops, cone, bits, event)})
    if not boundary:
        fail(f"{counter}: the event does not enter the counter's own logic")

    # Output of each boundary gate with the bits at 0xFFFF and no event,
    # which is what the gate must give while the counter is full
    held_value = {}
    for name in boundary:
        drawn = {}
        simulator = ConeSimulator(netlist, functions, 1, 0)
        for flop in flops:
            drawn[("register", flop.split("$")[0])] = np.array([~np.uint64(0)], dtype=np.uint64)
        event_leaf = simulator.leaf_of(event)
        drawn[event_leaf[:2]] = np.array([np.uint64(0)], dtype=np.uint64)
        output = output_net(netlist, name)
        value = int(simulator.evaluate(output, drawn)[0])
        if value not in (0, 2**64 - 1):
            fail(f"{counter}: {name} has no single value at 0xFFFF without an event")
        held_value[name] = 1 if value else 0
    x = sum(places[flop][1] for flop in flops) / 16
    y = sum(places[flop][2] for flop in flops) / 16
    stem = f"eco2_{counter}"
    for flop, net in zip(flops, bits):
        change.position[net] = places[flop][1:]
    event_driver = netlist.driver[event][0]
    change.position[event] = places[event_driver][1:]

    # The boundary gates drive new nets, and their old nets are driven by
    # the hold gates below.
    raws = {}
    for index, name in enumerate(boundary):
        raw = change.net(f"{stem}_raw{index}")
        change.connect(name, output_pin(netlist, name), raw)
        change.position[raw] = places[name][1:]
        raws[name] = raw

    # A bit whose net has wiring on a held layer is not tapped. A boundary
    # gate that gives the NAND of that bit and the event stands in for it,
    # through an inverter, so the detection then includes the event. That
    # is enough, because without an event the hold gates pass the boundary
    # gates' outputs as they are.
    sources = list(bits)
    for bit, net in enumerate(bits):
        if net.lstrip("\\").strip() not in held_nets:
            continue
        simulator = ConeSimulator(netlist, functions, 64, 3)
        drawn = {}
        target = ~(simulator.evaluate(net, drawn) & simulator.evaluate(event, drawn))
        stand_in = [name for name in boundary if np.array_equal(simulator.evaluate(output_net(netlist, name), drawn), target)]
        if not stand_in:
            fail(f"{counter}: bit {bit} has wiring on a held layer and no boundary gate gives its NAND with the event")
        tapped = change.net(f"{stem}_bit{bit}_event")
        gate(change, allocator, "inv", [raws[stand_in[0]]], tapped, *places[flops[bit]][1:], notes)
        sources[bit] = tapped
        print(f"ECO 2 patch: {counter} bit {bit} is taken from {stand_in[0]}, since {net.strip()} is on a held layer")

    print(f"ECO 2 patch: {counter} event {event}, {len(boundary)} boundary gates, {len(cone)} cone gates")
    return dict(flops=flops, places=places, sources=sources, x=x, y=y, stem=stem, boundary=boundary,
                held_value=held_value, raws=raws, netlist=netlist)


def build_pairs(change, allocator, state, notes):
    flops, places, sources, stem = state["flops"], state["places"], state["sources"], state["stem"]
    state["pairs"] = []
    for index in range(8):
        a, b = flops[2 * index], flops[2 * index + 1]
        px = (places[a][1] + places[b][1]) / 2
        py = (places[a][2] + places[b][2]) / 2
        net = change.net(f"{stem}_pair_n{index}")
        gate(change, allocator, "nand", [sources[2 * index], sources[2 * index + 1]], net, px, py, notes)
        state["pairs"].append(net)


def build_quads(change, allocator, state, notes):
    state["quads"] = []
    for index in range(4):
        net = change.net(f"{state['stem']}_quad{index}")
        gate(change, allocator, "nor", state["pairs"][2 * index:2 * index + 2], net, state["x"], state["y"], notes)
        state["quads"].append(net)


def build_halves(change, allocator, state, notes):
    state["halves"] = []
    for index in range(2):
        net = change.net(f"{state['stem']}_half_n{index}")
        gate(change, allocator, "nand", state["quads"][2 * index:2 * index + 2], net, state["x"], state["y"], notes)
        state["halves"].append(net)


def build_holds(change, allocator, state, notes):
    netlist, places, stem, halves = state["netlist"], state["places"], state["stem"], state["halves"]
    held_value, raws = state["held_value"], state["raws"]

    # Boundary gates held at their no-event value at 0xFFFF. The event nets
    # themselves are left as they are, since some cross the block on Metal5.
    # A gate that gives 1 there becomes raw | full, a NOR2 and an inverter,
    # so that the inverter drives the carry chain. One that gives 0 becomes
    # raw & ~full, an O21AI of the halves and the raw output and an inverter.
    full = None
    if any(held_value.values()):
        full = change.net(f"{stem}_full")
        gate(change, allocator, "nor", halves, full, state["x"], state["y"], notes)
    for index, name in enumerate(state["boundary"]):
        output = output_net(netlist, name)
        gx, gy = places[name][1], places[name][2]
        raw = raws[name]
        inverted = change.net(f"{stem}_hold_n{index}")
        if held_value[name]:
            gate(change, allocator, "nor", [raw, full], inverted, gx, gy, notes)
        else:
            gate(change, allocator, "oai", [halves[0], halves[1], raw], inverted, gx, gy, notes)
        gate(change, allocator, "inv", [inverted], output, gx, gy, notes)


def find_or_term(netlist, synthesized, functions, prefix, words, seed):
    base = f"u_regs.read_hold_q[{ID_BIT}]"
    flop = register(netlist, prefix, base)
    reference = register(synthesized, prefix, base)
    drawn = {}
    start = ConeSimulator(netlist, functions, words, seed)
    patched = ConeSimulator(synthesized, functions, words, seed)
    old = start.evaluate(netlist.instances[flop][1]["D"], drawn)
    new = patched.evaluate(synthesized.instances[reference][1]["D"], drawn)
    if np.array_equal(old, new):
        fail(f"{base} has the same next state in both netlists")
    candidates = set()
    for bit in range(32):
        stack = [netlist.instances[register(netlist, prefix, f"u_regs.read_hold_q[{bit}]")][1]["D"]]
        while stack:
            net = stack.pop()
            if net in candidates:
                continue
            candidates.add(net)
            driver = netlist.driver.get(net)
            if driver is None or is_sequential(netlist.instances[driver[0]][0]):
                continue
            stack.extend(n for pin, n in netlist.instances[driver[0]][1].items() if pin not in OUTPUT_PINS)
    hits = sorted(net for net in candidates if np.array_equal(old | start.evaluate(net, drawn), new))
    if not hits:
        fail(f"no start net gives {base}'s new next state as an OR with the old one")
    return flop, hits


def build_id(change, allocator, netlist, synthesized, functions, places, prefix, words, seed, notes):
    flop, terms = find_or_term(netlist, synthesized, functions, prefix, words, seed)
    data = netlist.instances[flop][1]["D"]
    x, y = places[flop][1], places[flop][2]

    # Of the nets that carry the decode, the one driven nearest the register
    def distance(net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] not in places:
            return math.inf
        return abs(places[driver[0]][1] - x) + abs(places[driver[0]][2] - y)
    term = min(terms, key=lambda net: (distance(net), net))
    either_n = change.net(f"eco2_id_bit{ID_BIT}_n")
    gate(change, allocator, "nor", [data, term], either_n, x, y, notes)
    either = change.net(f"eco2_id_bit{ID_BIT}")
    gate(change, allocator, "inv", [either_n], either, x, y, notes)
    change.connect(flop, "D", either)
    print(f"ECO 2 patch: ID bit {ID_BIT} takes {term} into {flop}")


# ----------------------------------------------------------------------------
# Check by simulation
# ----------------------------------------------------------------------------
def endpoints(netlist):
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        if not is_sequential(cell):
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or "DOUT" in pin or "CLK" in pin or not net:
                continue
            points[(name.split("$")[0], pin)] = net
    return points


def check(netlist, synthesized, functions, words, seed):
    """Every register and macro input of the patched synthesis against the changed layout netlist."""
    drawn = {}
    layout = ConeSimulator(netlist, functions, words, seed)
    reference = ConeSimulator(synthesized, functions, words, seed)
    layout_points = endpoints(netlist)
    reference_points = endpoints(synthesized)
    compared = 0
    differ = []
    for key, net in reference_points.items():
        if key[1] in ("SCD", "SCE") or key not in layout_points:
            continue
        if not np.array_equal(reference.evaluate(net, drawn), layout.evaluate(layout_points[key], drawn)):
            differ.append(key)
        compared += 1
    return compared, differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="start layout netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="start DEF")
    parser.add_argument("--synthesized", required=True, help="patched RTL's synthesized netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--edits", required=True, help="edit list written for the layout stage")
    parser.add_argument("--nets", required=True, help="changed nets written for routing")
    parser.add_argument("--report", required=True)
    parser.add_argument("--held", required=True, help="nets with wiring on the held layers")
    parser.add_argument("--avoid", help="spares left out, a block and a spare a line")
    parser.add_argument("--block", required=True)
    parser.add_argument("--words", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = read_liberty_functions(args.liberty)
    netlist = Netlist(args.start)
    synthesized = Netlist(args.synthesized)
    places = read_def_places(args.def_file)
    held_nets = {line.strip() for line in open(args.held) if line.strip()}
    prefix = find_prefix(netlist)
    spares = spare_inventory(places)
    if args.avoid:
        avoided = set()
        for line in open(args.avoid):
            fields = line.split("#")[0].split()
            if len(fields) == 2 and fields[0] == args.block:
                avoided.add(fields[1])
        spares = {cluster: [cell for cell in cells if cell[1] not in avoided] for cluster, cells in spares.items()}
    allocator = SpareAllocator(spares)
    change = Change(netlist)
    notes = []

    # Each level of the three detections is allocated before the next, so
    # that no counter is left with only the far clusters.
    states = [plan_counter(change, allocator, netlist, functions, places, prefix, counter, held_nets, notes)
              for counter in COUNTERS]
    for level in (build_pairs, build_quads, build_halves, build_holds):
        for state in states:
            level(change, allocator, state, notes)
    build_id(change, allocator, netlist, synthesized, functions, places, prefix, args.words, args.seed, notes)
    fixed = fixed_points(netlist, change, places)
    improve_placement(change, allocator, fixed)
    insert_repeaters(change, allocator, netlist, places, fixed)
    emit_gates(change, notes)

    # Nets whose pins change, taken before the change is applied
    touched = set(change.new_nets)
    for instance, pin, net in change.connections:
        touched.add(net)
        old = netlist.instances[instance][1].get(pin)
        if old:
            touched.add(old)

    crossing = sorted(net.lstrip("\\").strip() for net in touched - set(change.new_nets)
                      if net.lstrip("\\").strip() in held_nets)
    if crossing:
        fail(f"changed nets with wiring on a held layer: {' '.join(crossing)}")

    change.apply()
    compared, differ = check(netlist, synthesized, functions, args.words, args.seed)
    print(f"ECO 2 patch: {compared} register and macro inputs compared with the patched synthesis, {len(differ)} differ")
    for key in differ[:20]:
        print(f"ECO 2 patch: differs {key[0]}/{key[1]}")

    with open(args.edits, "w") as out:
        out.write("# Generated by eco/eco2_patch.py. Each line: net NAME, or connect INSTANCE PIN NET.\n")
        for net in change.new_nets:
            out.write(f"net {net}\n")
        for instance, pin, net in change.connections:
            out.write(f"connect {instance} {pin} {net.lstrip(chr(92)).strip()}\n")
    with open(args.nets, "w") as out:
        for net in sorted(touched):
            out.write(net.lstrip("\\").strip() + "\n")

    kinds = {}
    for name, kind, role, inputs, output, x, y in notes:
        kinds[kind] = kinds.get(kind, 0) + 1
    clusters = sorted({cluster_of(note[0]) for note in notes})
    with open(args.report, "w") as out:
        out.write("# Generated by eco/eco2_patch.py\n")
        out.write(f"spares used {len(notes)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + "\n")
        out.write(f"clusters used {len(clusters)}: " + " ".join(str(c) for c in clusters) + "\n")
        out.write(f"nets touched {len(touched)}, new {len(change.new_nets)}\n")
        out.write(f"compared {compared}, differ {len(differ)}\n")
        for name, kind, role, inputs, output, x, y in notes:
            out.write(f"{name:22s} {kind:6s} {role:5s} ({x:8.2f}, {y:8.2f})  {output} <= {' '.join(inputs)}\n")
    print(open(args.report).read().split("\n# ")[0][:2000])
    if differ or compared == 0:
        fail("the changed netlist does not equal the patched synthesis")


if __name__ == "__main__":
    main()
