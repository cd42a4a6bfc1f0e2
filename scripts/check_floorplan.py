#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
"""Holds a placed DEF and the flow settings to the floorplan and scan targets.

Exits 0 when every check passes, 1 on any miss, and 2 when an input can't be
read or parsed.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
ROUTING_LAYERS = SIGNAL_LAYERS | {"TopMetal1", "TopMetal2"}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def tcl_words(text):
    """Splits a Tcl list of plain words and braced groups."""
    words, depth, current = [], 0, ""
    for char in text.strip():
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def read_settings(path):
    """Values of the settings file, then of the block's own file when the
    environment names one, as the flow's settings file reads them."""
    settings = {}
    paths = [path]
    if os.environ.get("BLOCK_SETTINGS"):
        paths.append(os.environ["BLOCK_SETTINGS"])
    for path in paths:
        with open(path) as handle:
            lines = handle.readlines()
        for line in lines:
            match = re.match(r"set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
            if value.startswith("{") and value.endswith("}"):
                settings[name] = tcl_words(value[1:-1])
            else:
                settings[name] = value
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise InputError(f"setting {name} is missing or not a number")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes, directions, current = {}, {}, None
    pin = None
    for path in paths:
        if not os.path.exists(path):
            raise InputError(f"no LEF {path}")
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = words[1]
                elif words[0] == "SIZE" and current:
                    sizes[current] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and current:
                    pin = words[1]
                elif words[0] == "DIRECTION" and current and pin:
                    directions[(current, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
    return sizes, directions


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        if not os.path.exists(path):
            raise InputError(f"no DEF {path}")
        with open(path) as handle:
            self.text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text)
        if not units or not die:
            raise InputError("DEF has no units or die area")
        self.dbu = float(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = [self.um(m) for m in re.finditer(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", self.text, re.M)]
        self.components = self.parse_components()
        self.pins = self.parse_pins()
        self.nets = self.section_nets("NETS")
        self.special_shapes = self.parse_special()
        self.blockages = self.parse_blockages()
        self.regions, self.groups = self.parse_regions()

    def um(self, match):
        x, y, orient, count, _, step, _ = match.groups()
        x0, y0 = int(x) / self.dbu, int(y) / self.dbu
        return (x0, y0, x0 + int(count) * int(step) / self.dbu, y0)

    def section(self, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", self.text, re.M | re.S)
        return match.group(1) if match else ""

    def parse_components(self):
        components = {}
        for entry in self.section("COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              entry, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
            elif entry.strip().startswith("-"):
                components[entry.split()[1]] = (entry.split()[2], None, None, None)
        return components

    def parse_pins(self):
        pins = {}
        for entry in self.section("PINS").split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not name:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
                continue
            if not layer or not place:
                pins[name.group(1)] = None
                continue
            pins[name.group(1)] = (layer.group(1), int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        return pins

    def section_nets(self, name):
        nets = {}
        for entry in self.section(name).split(";\n"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            wires = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry)
            nets[head.group(1)] = (connections, wires, entry)
        return nets

    def parse_special(self):
        shapes = []
        for entry in self.section("SPECIALNETS").split(";\n"):
            for match in re.finditer(r"(?:ROUTED|NEW)[ \t]+(\w+)[ \t]+(\d+)[ \t]+(?:\+[ \t]+SHAPE[ \t]+\w+[ \t]+)?"
                                     r"\([ \t]*(-?\d+)[ \t]+(-?\d+)[ \t]*\)"
                                     r"(?:[ \t]+\([ \t]*(\S+)[ \t]+(\S+)[ \t]*\))?(?:[ \t]+(\w+))?", entry):
                layer, width, x0, y0, x1, y1, via = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 in (None, "*") else int(x1)
                y1 = y0 if y1 in (None, "*") else int(y1)
                half = int(width) / 2
                if x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                shapes.append((layer, [value / self.dbu for value in box], via is not None and x1 == x0 and y1 == y0))
        return shapes

    def parse_blockages(self):
        blockages = []
        for match in re.finditer(r"-\s+(LAYER\s+(\S+)|PLACEMENT)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 self.section("BLOCKAGES")):
            kind = match.group(2) or "PLACEMENT"
            blockages.append((kind, [int(value) / self.dbu for value in match.groups()[2:]]))
        return blockages

    def parse_regions(self):
        regions = {}
        for entry in self.section("REGIONS").split(";"):
            match = re.search(r"-\s+(\S+)((?:\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+-?\d+\s*\))+)", entry)
            if match:
                values = [int(value) / self.dbu for value in re.findall(r"-?\d+", match.group(2))]
                regions[match.group(1)] = [values[i:i + 4] for i in range(0, len(values), 4)]
        groups = {}
        for entry in self.section("GROUPS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(.*?)\+\s+REGION\s+(\S+)", entry, re.S)
            if match:
                groups[match.group(1)] = (match.group(2).split(), match.group(3))
        return regions, groups


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def inside(a, b, slack=1e-6):
    return a[0] >= b[0] - slack and a[1] >= b[1] - slack and a[2] <= b[2] + slack and a[3] <= b[3] + slack


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.misses = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'MISS'}  {name:<22} {detail}")
        if not ok:
            self.misses += 1


def check(design, settings, sizes, directions, chain_path, report):
    die_width, die_height = design.die[2], design.die[3]
    notch = (die_width - die_width / 3.0, die_height - die_height / 2.0, die_width, die_height)
    halo = number(settings, "macro_halo")
    bank_master, buffer_master = settings["bank_master"], settings["buffer_master"]

    unknown = sorted({master for master, *_ in design.components.values() if master not in sizes})
    if unknown:
        raise InputError(f"no LEF size for {', '.join(unknown[:5])}")
    unplaced = [name for name, component in design.components.items() if component[1] is None]
    report.result("placed", not unplaced, f"{len(design.components)} components, {len(unplaced)} unplaced")
    placed = {name: component for name, component in design.components.items() if component[1] is not None}
    boxes = {name: box_of(component, sizes) for name, component in placed.items()}
    macros = {name for name, component in placed.items() if component[0] in (bank_master, buffer_master)}

    # Utilization of the L
    l_area = die_width * die_height - (notch[2] - notch[0]) * (notch[3] - notch[1])
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    utilization = 100.0 * area / l_area
    target = number(settings, "placed_utilization")
    tolerance = number(settings, "placed_tolerance")
    report.result("utilization", abs(utilization - target) <= tolerance,
                  f"{utilization:.2f}% of the L ({area / 1e6:.3f} of {l_area / 1e6:.3f} mm2), "
                  f"target {target:.1f} +- {tolerance:.1f}")

    # Notch keep-out
    in_notch = [name for name, box in boxes.items() if overlaps(box, notch, -1e-3)]
    rows = [row for row in design.rows if overlaps((row[0], row[1] + 0.01, row[2], row[1] + 1.0), notch, -1e-3)]
    pins = [name for name, pin in design.pins.items() if pin and notch[0] < pin[1] < notch[2] and notch[1] < pin[2] < notch[3]]
    shapes = [shape for shape in design.special_shapes if overlaps(shape[1], notch, -1e-3)]
    wires = [name for name, (connections, wires, entry) in design.nets.items() if wires and any(
        notch[0] * design.dbu < int(x) < notch[2] * design.dbu and notch[1] * design.dbu < int(y) < notch[3] * design.dbu
        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", entry.split("ROUTED", 1)[-1]) if "ROUTED" in entry)]
    report.result("notch empty", not (in_notch or rows or pins or shapes or wires),
                  f"{len(in_notch)} cells, {len(rows)} rows, {len(pins)} pins, {len(shapes)} supply shapes, "
                  f"{len(wires)} signal nets inside")
    blocked = {kind for kind, box in design.blockages if inside(notch, box)}
    missing = sorted((ROUTING_LAYERS | {"PLACEMENT"}) - blocked)
    report.result("notch blockages", not missing, "placement and every routing layer" if not missing
                  else f"no blockage over the notch on {', '.join(missing)}")

    # Pin sides
    corner_reach = number(settings, "notch_pin_reach")
    edge = 2.0
    sides = {
        "west_pins": lambda x, y: x <= edge,
        "south_pins": lambda x, y: y <= edge,
        "notch_pins": lambda x, y: (abs(y - notch[1]) <= edge and notch[0] <= x <= notch[0] + corner_reach)
        or (abs(x - notch[0]) <= edge and notch[1] <= y <= notch[1] + corner_reach),
    }
    for group, test in sides.items():
        patterns = settings[group] if isinstance(settings[group], list) else tcl_words(settings[group])
        members = [name for name in design.pins if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        wrong = [name for name in members if not design.pins[name] or not test(*design.pins[name][1:])]
        report.result(f"pins {group.split('_')[0]}", members and not wrong,
                      f"{len(members)} pins, {len(wrong)} off their edge{': ' + ', '.join(wrong[:4]) if wrong else ''}")
    south = [design.pins[name] for name in design.pins if fnmatch.fnmatchcase(name, "coef_*") and design.pins[name]]
    bank_boxes = sorted((boxes[name] for name in macros if placed[name][0] == bank_master), key=lambda b: b[0])
    west_column = max(box[2] for box in bank_boxes if box[0] < bank_boxes[-1][0])
    east_column = bank_boxes[-1][0]
    report.result("pins below post", all(west_column <= pin[1] <= east_column for pin in south),
                  f"coefficient pins within x {west_column:.1f} to {east_column:.1f}")

    # Macro orientations
    banks = sorted((name for name in macros if placed[name][0] == bank_master), key=lambda n: (placed[n][1], placed[n][2]))
    wrong = []
    columns = defaultdict(list)
    for name in banks:
        columns[round(placed[name][1])].append(name)
    channel = number(settings, "bank_channel_height")
    for column in columns.values():
        column.sort(key=lambda n: placed[n][2])
        if len(column) % 2:
            wrong.append(f"odd column at x {placed[column[0]][1]}")
            continue
        for lower, upper in zip(column[0::2], column[1::2]):
            gap = boxes[upper][1] - boxes[lower][3]
            if placed[lower][3] != "FS" or placed[upper][3] != "N" or abs(gap - channel) > 1.0:
                wrong.append(f"{unescape(lower)} {placed[lower][3]} / {unescape(upper)} {placed[upper][3]} gap {gap:.1f}")
    report.result("bank orientation", len(banks) == 12 and not wrong,
                  f"{len(banks)} banks in {len(columns)} columns, MX below and R0 above each channel"
                  + (f"; {wrong[0]}" if wrong else ""))
    buffers = sorted((name for name in macros if placed[name][0] == buffer_master), key=lambda n: unescape(n))
    facing = []
    for lane, name in enumerate(buffers[:2]):
        region = design.regions.get(f"lane_{lane}")
        box = boxes[name]
        if not region:
            facing.append(f"no region lane_{lane}")
            continue
        pins_up = placed[name][3] == "FS"
        faces = all(r[1] >= box[3] - 1e-6 for r in region) if pins_up else all(r[3] <= box[1] + 1e-6 for r in region)
        if not faces:
            facing.append(f"{unescape(name)} {placed[name][3]} does not face lane_{lane}")
    report.result("buffers face lanes", buffers and not facing,
                  f"{len(buffers)} buffers" + (f"; {facing[0]}" if facing else ", pins toward their lane regions"))

    # Lane regions
    strays = []
    for group, (members, region) in design.groups.items():
        for member in members:
            if member in boxes and not any(inside(boxes[member], r, 0.01) for r in design.regions.get(region, [])):
                strays.append(member)
    lanes = [group for group in design.groups if group.startswith("lane_")]
    report.result("lane regions", len(lanes) == min(len(buffers), 2) and not strays,
                  f"{len(lanes)} lane groups of {len(design.groups)}, "
                  f"{sum(len(m) for m, _ in design.groups.values())} cells in groups, {len(strays)} outside")

    # Halos
    close_cells = []
    for macro in macros:
        grown = (boxes[macro][0] - halo, boxes[macro][1] - halo, boxes[macro][2] + halo, boxes[macro][3] + halo)
        close_cells += [name for name in boxes if name not in macros and overlaps(boxes[name], grown, -1e-3)]
    close_macros = [(a, b) for a in macros for b in macros if a < b and overlaps(boxes[a], boxes[b], 2 * halo - 1e-3)]
    report.result("macro halos", not close_cells and not close_macros,
                  f"{len(close_cells)} cells within {halo:.0f} um of a macro, {len(close_macros)} macro pairs closer than "
                  f"{2 * halo:.0f} um")

    # Routing layers
    pin_layers = {pin[0] for pin in design.pins.values() if pin}
    wire_layers = {layer for connections, wires, entry in design.nets.values() for layer in wires}
    supply_layers = {shape[0] for shape in design.special_shapes if not shape[2]}
    layers_ok = (pin_layers | wire_layers) <= SIGNAL_LAYERS and supply_layers <= SUPPLY_LAYERS \
        and settings.get("signal_layers") == "Metal1-Metal5"
    report.result("routing layers", layers_ok,
                  f"signals on {', '.join(sorted(pin_layers | wire_layers)) or 'none'}, supply straps on "
                  f"{', '.join(sorted(supply_layers))}, flow layers {settings.get('signal_layers')}")

    # Link strip beside a northern bank array
    if settings.get("bank_array_edge") == "north":
        check_link_strip(design, settings, placed, boxes, macros, notch, report)

    check_chains(design, settings, directions, chain_path, report)


def route_segments(entry, dbu):
    """Wire segments of a routed net, in um. A '*' repeats the coordinate of
    the point before it."""
    segments = []
    for part in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
        previous = None
        for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", part):
            point = (previous[0] if x == "*" else int(x) / dbu, previous[1] if y == "*" else int(y) / dbu)
            if previous is not None:
                segments.append((previous, point))
            previous = point
    return segments


def check_link_strip(design, settings, placed, boxes, macros, notch, report):
    """No net of a symbol buffer and no symbol port's net may reach into the
    strip between the bank array's east column and the notch: its pins stay
    clear of the strip and, once routed, so do its wires."""
    halo = number(settings, "macro_halo")
    bank_master, buffer_master = settings["bank_master"], settings["buffer_master"]
    bank_boxes = [boxes[name] for name in macros if placed[name][0] == bank_master]
    strip = (max(box[2] for box in bank_boxes) + halo, min(box[1] for box in bank_boxes) - halo,
             notch[0], design.die[3])
    patterns = settings["notch_pins"] if isinstance(settings["notch_pins"], list) else tcl_words(settings["notch_pins"])
    buffers = {name for name in macros if placed[name][0] == buffer_master}
    clocks = {settings.get("scan_core_clock", "clk"), settings.get("scan_register_clock", "reg_clk")}
    crossing = []
    checked = 0
    for net, (connections, wires, entry) in design.nets.items():
        if re.search(r"\+\s+USE\s+CLOCK", entry) or any(component == "PIN" and pin in clocks for component, pin in connections):
            continue
        if not any(component in buffers or (component == "PIN" and any(fnmatch.fnmatchcase(pin, p) for p in patterns))
                   for component, pin in connections):
            continue
        checked += 1
        points = []
        for component, pin in connections:
            if component == "PIN":
                if design.pins.get(pin):
                    points.append(design.pins[pin][1:])
            elif component in boxes:
                box = boxes[component]
                points.append(((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0))
        segments = [(point, point) for point in points] + route_segments(entry, design.dbu)
        if any(overlaps((min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])), strip, 1e-3)
               for a, b in segments):
            crossing.append(unescape(net))
    report.result("link strip clear", checked > 0 and not crossing,
                  f"{checked} symbol and symbol-buffer nets, {len(crossing)} reaching into x {strip[0]:.1f} to "
                  f"{strip[2]:.1f} above y {strip[1]:.1f}" + (f": {', '.join(crossing[:4])}" if crossing else ""))


def check_chains(design, settings, directions, chain_path, report):
    if not os.path.exists(chain_path):
        raise InputError(f"no chain file {chain_path}")
    chains = defaultdict(list)
    clocks = {}
    with open(chain_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise InputError(f"chain file line not understood: {line.strip()}")
            chain, clock, position, name = int(words[0]), words[1], int(words[2]), words[3]
            if position != len(chains[chain]):
                raise InputError(f"chain {chain} skips position {len(chains[chain])}")
            chains[chain].append(name)
            clocks[chain] = clock

    by_plain = {unescape(name): name for name in design.components}
    pin_net = {}
    for net, (connections, wires, entry) in design.nets.items():
        for owner, pin in connections:
            pin_net[(unescape(owner) if owner != "PIN" else "PIN", pin)] = net

    flops = {unescape(name) for name, component in design.components.items() if component[0].startswith("sg13g2_sdf")}
    chained = [name for chain in chains.values() for name in chain]
    report.result("chain count", len(chains) == int(settings["scan_chain_count"]),
                  f"{len(chains)} chains, {len(chained)} flops of {len(flops)}")
    report.result("every flop chained", set(chained) == flops and len(chained) == len(set(chained)),
                  f"{len(flops - set(chained))} flops outside, {len(chained) - len(set(chained))} twice")

    # A link may pass through buffers, and through inverters in pairs, that
    # repair put on the net
    net_pins = {net: [(unescape(owner) if owner != "PIN" else "PIN", pin) for owner, pin in connections]
                for net, (connections, wires, entry) in design.nets.items()}
    masters = {unescape(name): component[0] for name, component in design.components.items()}

    def reaches(net, sink, inverted=False, seen=frozenset()):
        if net is None or (net, inverted) in seen:
            return False
        if not inverted and sink in net_pins.get(net, []):
            return True
        seen = seen | {(net, inverted)}
        for owner, pin in net_pins.get(net, []):
            master = masters.get(owner, "")
            if pin == "A" and master.startswith("sg13g2_buf"):
                if reaches(pin_net.get((owner, "X")), sink, inverted, seen):
                    return True
            elif pin == "A" and master.startswith("sg13g2_inv"):
                if reaches(pin_net.get((owner, "Y")), sink, not inverted, seen):
                    return True
        return False

    broken = []
    for chain, members in sorted(chains.items()):
        links = [(("PIN", f"{settings['scan_in_port']}[{chain}]"), (members[0], "SCD"))]
        links += [((members[i], "Q"), (members[i + 1], "SCD")) for i in range(len(members) - 1)]
        links.append(((members[-1], "Q"), ("PIN", f"{settings['scan_out_port']}[{chain}]")))
        for source, sink in links:
            if source[0] != "PIN" and source[0] not in by_plain:
                broken.append(f"chain {chain}: no component {source[0]}")
            elif not reaches(pin_net.get(source), sink):
                broken.append(f"chain {chain}: {source[0]}/{source[1]} does not drive {sink[0]}/{sink[1]}")
    report.result("chains connected", not broken, f"{len(broken)} broken links" + (f"; {broken[0]}" if broken else ""))

    core = [len(members) for chain, members in chains.items() if clocks[chain] == settings["scan_core_clock"]]
    register = [len(members) for chain, members in chains.items() if clocks[chain] == settings["scan_register_clock"]]
    report.result("chain lengths", len(core) == int(settings["scan_core_chains"]) and len(register) == 1
                  and max(core) - min(core) <= 1,
                  f"{settings['scan_core_clock']} chains {min(core, default=0)} to {max(core, default=0)} flops, "
                  f"{settings['scan_register_clock']} chain {register[0] if register else 0} flops (its whole domain)")

    patterns = settings["sync_instance_patterns"]
    patterns = [patterns] if isinstance(patterns, str) else patterns

    def owner(name):
        for pattern in patterns:
            match = re.match(pattern, name)
            if match:
                return match.group(1)
        return None

    def first_stage(name):
        if owner(name) is None:
            return False
        net = pin_net.get((name, "D"))
        if net is None:
            return True
        for source, pin in design.nets[net][0]:
            source = unescape(source)
            if source in flops and pin in ("Q", "Q_N") and owner(source) == owner(name):
                return False
        return True

    firsts = sorted(name for name in flops if first_stage(name))
    ends = [members[-1] for members in chains.values()]
    bad_ends = [name for name in ends if name in firsts]
    report.result("chain ends", firsts and not bad_ends,
                  f"{len(firsts)} synchronizer first stages, {len(bad_ends)} at a chain end"
                  + (f": {bad_ends[0]}" if bad_ends else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        platform = settings.get("platform_dir", "")
        lefs = [f"{platform}/lef/sg13g2_stdcell.lef", f"{platform}/lef/{settings['bank_master']}.lef",
                f"{settings['sram_dir']}/lef/{settings['buffer_master']}.lef"]
        sizes, directions = read_lef_sizes(lefs)
        design = Def(arguments.def_path)
        report = Report()
        check(design, settings, sizes, directions, arguments.chains, report)
    except (InputError, KeyError, IndexError, ValueError) as error:
        print(f"ERROR  the check could not run: {error!r}")
        return 2
    print(f"check_floorplan: {'PASS' if report.misses == 0 else 'FAIL'}, {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
