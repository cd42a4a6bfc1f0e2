#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grid_report.py  Power grid, supply taps and IR and EM summary
# ----------------------------------------------------------------------------
"""Writes the grid report of the hand-off from the final DEF and the IR and EM figures."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_tm2_spacing import TOKEN, Cursor, InputError, read_lef  # noqa: E402
from ir_em_report import MACRO_LEFS, NETS, TECH_LEF, read_limits, read_macros, table  # noqa: E402

RAIL_LAYER = "Metal1"
CORE_LAYERS = ("TopMetal1", "TopMetal2")
MACRO_LAYER = "Metal5"
MACRO_CUTS = ("Via4", "TopVia1")
TAPS_PER_NET = 5
SNAP_UM = 0.01
# Straps are snapped to the 1 nm grid one by one, so a pitch that is not on
# the grid wanders by a few nanometres from strap to strap.
PITCH_BIN_UM = 0.05
PITCH_TOLERANCE_UM = 0.02


# ----------------------------------------------------------------------------
# Special nets of the DEF
# ----------------------------------------------------------------------------
class Grid:
    def __init__(self):
        self.design = None
        self.scale = None
        self.die = None
        self.via_rules = {}
        self.wires = []
        self.vias = []


def read_via_rule(grid, cursor):
    cursor.expect("-")
    name = cursor.take()
    rule = {"rowcol": (1, 1)}
    while not cursor.done():
        cursor.expect("+")
        key = cursor.take()
        if key == "LAYERS":
            rule["layers"] = (cursor.take(), cursor.take(), cursor.take())
        elif key == "CUTSIZE":
            rule["cut"] = (cursor.number() / grid.scale, cursor.number() / grid.scale)
        elif key == "CUTSPACING":
            rule["spacing"] = (cursor.number() / grid.scale, cursor.number() / grid.scale)
        elif key == "ROWCOL":
            rule["rowcol"] = (int(cursor.number()), int(cursor.number()))
        elif key in ("ENCLOSURE", "OFFSET", "ORIGIN"):
            for _ in range(4 if key != "ORIGIN" else 2):
                cursor.number()
        elif key in ("VIARULE", "PATTERN"):
            cursor.take()
        else:
            raise InputError(f"{cursor.where}: via {name} is drawn by shapes ({key}), which is not read")
    if "layers" not in rule or "cut" not in rule:
        raise InputError(f"{cursor.where}: via {name} has no layers or cut size")
    grid.via_rules[name] = rule


def read_special_net(grid, cursor):
    cursor.expect("-")
    net = cursor.take()
    while not cursor.done() and cursor.peek() != "+":
        cursor.take()
    while not cursor.done():
        cursor.expect("+")
        key = cursor.take()
        if key in ("ROUTED", "FIXED", "COVER"):
            read_wiring(grid, cursor, net)
        elif key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE"):
            cursor.take()
        else:
            raise InputError(f"{cursor.where}: net {net} has + {key}, which is not read")


def read_wiring(grid, cursor, net):
    while True:
        layer = cursor.take()
        width = cursor.number() / grid.scale
        shape = None
        while cursor.peek() == "+" and cursor.peek(1) in ("SHAPE", "MASK"):
            cursor.take()
            if cursor.take() == "SHAPE":
                shape = cursor.take()
            else:
                cursor.take()
        last = None
        while not cursor.done() and cursor.peek() not in ("NEW", "+"):
            if cursor.peek() == "(":
                cursor.take()
                x, y = cursor.take(), cursor.take()
                if cursor.peek() != ")":
                    cursor.number()
                cursor.expect(")")
                x = last[0] if x == "*" else float(x) / grid.scale
                y = last[1] if y == "*" else float(y) / grid.scale
                if last is not None:
                    grid.wires.append({"net": net, "layer": layer, "width": width, "shape": shape,
                                       "start": last, "end": (x, y)})
                last = (x, y)
                continue
            name = cursor.take()
            if last is None or name not in grid.via_rules:
                raise InputError(f"{cursor.where}: '{name}' on {net} is no via of the VIAS section at a point")
            columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
            if cursor.peek() == "DO":
                cursor.take()
                columns = int(cursor.number())
                cursor.expect("BY")
                rows = int(cursor.number())
                cursor.expect("STEP")
                step_x, step_y = cursor.number() / grid.scale, cursor.number() / grid.scale
            for column in range(columns):
                for row in range(rows):
                    grid.vias.append({"net": net, "via": name,
                                      "x": last[0] + column * step_x, "y": last[1] + row * step_y})
        if cursor.peek() != "NEW":
            return
        cursor.take()


def read_grid(path):
    grid = Grid()
    section = None
    buffer = []
    start = 0
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) >= 2:
                    grid.design = words[1]
                elif words[0] == "UNITS" and len(words) >= 4:
                    grid.scale = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) / grid.scale for word in words if re.fullmatch(r"-?\d+", word)]
                    grid.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] in ("VIAS", "SPECIALNETS"):
                    if grid.scale is None:
                        raise InputError(f"{path}: no UNITS before {words[0]}")
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section] and not buffer:
                section = None
                continue
            if not buffer:
                start = number
            buffer.append(line)
            if words[-1] != ";":
                continue
            cursor = Cursor(TOKEN.findall("".join(buffer)), f"{path}:{start}")
            buffer = []
            cursor.tokens.pop()
            if section == "VIAS":
                read_via_rule(grid, cursor)
            else:
                read_special_net(grid, cursor)
    if section is not None:
        raise InputError(f"{path}: section {section} is not closed")
    if grid.design is None or grid.die is None or not grid.wires:
        raise InputError(f"{path}: no design name, die area or special wiring")
    return grid


# ----------------------------------------------------------------------------
# Strap sets and cut arrays
# ----------------------------------------------------------------------------
def direction(wire):
    (x0, y0), (x1, y1) = wire["start"], wire["end"]
    if abs(y1 - y0) < SNAP_UM and abs(x1 - x0) >= SNAP_UM:
        return "horizontal"
    if abs(x1 - x0) < SNAP_UM and abs(y1 - y0) >= SNAP_UM:
        return "vertical"
    raise InputError(f"{wire['net']} {wire['layer']} wire {wire['start']} to {wire['end']} is not a straight strap")


def macro_of(footprints, x, y):
    for instance, master, box in footprints:
        if box[0] - SNAP_UM <= x <= box[2] + SNAP_UM and box[1] - SNAP_UM <= y <= box[3] + SNAP_UM:
            return instance, master, box
    return None


def pitch_of(centres):
    """Most common step between neighbouring straps, and the straps off it.

    Two strap sets of one pitch, one beside the other, give two steps in
    turn, and the pitch is then their sum.
    """
    if len(centres) < 2:
        return None, [], None
    steps = defaultdict(list)
    for low, high in zip(centres, centres[1:]):
        steps[round((high - low) / PITCH_BIN_UM)].append(high - low)
    common = max(steps.values(), key=lambda values: (len(values), -values[0]))
    pitch = sum(common) / len(common)
    phases = [centres[0]]
    pair = None
    if len(steps) == 2 and min(len(values) for values in steps.values()) >= len(centres) // 2 - 1:
        pitch = sum(sum(values) / len(values) for values in steps.values())
        phases.append(centres[1])
        pair = centres[1] - centres[0]
    off = [centre for centre in centres
           if min(abs((centre - phase) / pitch - round((centre - phase) / pitch)) * pitch for phase in phases)
           > PITCH_TOLERANCE_UM]
    return pitch, off, pair


def strap_sets(grid, footprints):
    """Core sets by layer, and macro sets by layer, master and orientation."""
    core = defaultdict(lambda: defaultdict(set))
    macro = defaultdict(lambda: defaultdict(lambda: defaultdict(set)))
    patches = Counter()
    for wire in grid.wires:
        if wire["shape"] == "DRCFILL":
            patches[(wire["net"], wire["layer"], wire["width"])] += 1
            continue
        way = direction(wire)
        centre = wire["start"][1] if way == "horizontal" else wire["start"][0]
        middle = ((wire["start"][0] + wire["end"][0]) / 2, (wire["start"][1] + wire["end"][1]) / 2)
        inside = macro_of(footprints, *middle) if wire["layer"] == MACRO_LAYER else None
        key = (wire["layer"], way, wire["width"], wire["shape"])
        if inside:
            instance, master, box = inside
            origin = box[1] if way == "horizontal" else box[0]
            macro[(master,) + key][instance][wire["net"]].add(round(centre - origin, 3))
        else:
            core[key][wire["net"]].add(round(centre, 3))
    return core, macro, patches


def cut_arrays(grid, footprints, cut_layers):
    arrays = defaultdict(lambda: {"VDD": 0, "VSS": 0, "where": Counter(), "instances": defaultdict(set)})
    for via in grid.vias:
        rule = grid.via_rules[via["via"]]
        if rule["layers"][1] not in cut_layers:
            raise InputError(f"via {via['via']} has the cut layer {rule['layers'][1]}, which the LEF does not list")
        entry = arrays[via["via"]]
        entry[via["net"]] += 1
        inside = macro_of(footprints, via["x"], via["y"])
        entry["where"][inside[1] if inside else "core"] += 1
        if inside:
            entry["instances"][via["net"]].add(inside[0])
    return arrays


# ----------------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------------
def completeness(grid, core, macro, arrays, footprints, cut_layers):
    """Every strap set and cut array that the grid must hold, by what is missing."""
    missing = []
    for layer, shape in ((RAIL_LAYER, "FOLLOWPIN"),) + tuple((name, "STRIPE") for name in CORE_LAYERS):
        for net in NETS:
            if not any(key[0] == layer and key[3] == shape and core[key].get(net) for key in core):
                missing.append(f"no {net} {layer} {shape.lower()} straps")
    for instance, master, _ in footprints:
        for net in NETS:
            if not any(key[0] == master and instance in sets and sets[instance].get(net)
                       for key, sets in macro.items()):
                missing.append(f"no {net} {MACRO_LAYER} straps over {instance}")
    for cut in cut_layers:
        for net in NETS:
            if not any(grid.via_rules[name]["layers"][1] == cut and entry["where"].get("core") and entry[net]
                       for name, entry in arrays.items()):
                missing.append(f"no {net} {cut} arrays in the core grid")
    for instance, master, _ in footprints:
        for net in NETS:
            found = {grid.via_rules[name]["layers"][1] for name, entry in arrays.items()
                     if instance in entry["instances"][net]}
            for cut in MACRO_CUTS:
                if cut not in found:
                    missing.append(f"no {net} {cut} arrays over {instance}")
    return missing


def tap_currents(config, summary, corner, grid):
    sources = config.get("power", {}).get("sources", {})
    figures = summary["figures"][corner]["rails"]
    rows = []
    missing = []
    for net in NETS:
        taps = sources.get(net, [])
        if len(taps) != TAPS_PER_NET:
            missing.append(f"{len(taps)} {net} taps in power.sources, not {TAPS_PER_NET}")
        for layer, x, y in taps:
            current = next((entry[2] for entry in figures.get(net, {}).get("taps", [])
                            if abs(entry[0] - x) < SNAP_UM and abs(entry[1] - y) < SNAP_UM), None)
            if not isinstance(current, (int, float)) or current <= 0:
                missing.append(f"{net} tap at ({x:.2f}, {y:.2f}) has no current at {corner}")
            strap = any(wire["net"] == net and wire["layer"] == layer and on_wire(wire, x, y) for wire in grid.wires)
            if not strap:
                missing.append(f"{net} tap at ({x:.2f}, {y:.2f}) lies on no {layer} strap of the DEF")
            rows.append((net, layer, x, y, current))
    return rows, missing


def on_wire(wire, x, y):
    half = wire["width"] / 2
    (x0, y0), (x1, y1) = wire["start"], wire["end"]
    return (min(x0, x1) - half - SNAP_UM <= x <= max(x0, x1) + half + SNAP_UM
            and min(y0, y1) - half - SNAP_UM <= y <= max(y0, y1) + half + SNAP_UM)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def length(value):
    return f"{value:,.2f}"


def core_rows(core):
    rows, notes = [], []
    order = {name: index for index, name in enumerate((RAIL_LAYER,) + CORE_LAYERS)}
    for key in sorted(core, key=lambda key: (order.get(key[0], 99), key[2])):
        layer, way, width, shape = key
        cells = []
        for net in NETS:
            centres = sorted(core[key].get(net, ()))
            pitch, off, _ = pitch_of(centres)
            cells.append((centres, pitch, off))
            if off:
                shown = ", ".join(length(centre) for centre in off[:4]) + (" and more" if len(off) > 4 else "")
                notes.append(f"The {net} {layer} strap{'s' if len(off) > 1 else ''} at {shown} um "
                             f"li{'e' if len(off) > 1 else 'es'} off that pitch.")
        pitches = {round(cell[1], 2) for cell in cells if cell[1]}
        pitch = pitches.pop() if len(pitches) == 1 and all(cell[1] for cell in cells) else None
        rows.append((layer, way, f"{width:.2f}",
                     length(pitch) if pitch else " / ".join(length(cell[1]) if cell[1] else "-" for cell in cells),
                     length(cells[0][0][0]) if cells[0][0] else "-",
                     length(cells[1][0][0]) if cells[1][0] else "-",
                     f"{len(cells[0][0])} / {len(cells[1][0])}",
                     "rails" if shape == "FOLLOWPIN" else "straps"))
    return rows, notes


def macro_rows(macro):
    rows, notes = [], []
    for key in sorted(macro):
        master, layer, way, width, shape = key
        by_offsets = defaultdict(list)
        for instance, nets in macro[key].items():
            firsts = []
            pitches = []
            for net in NETS:
                centres = sorted(nets.get(net, ()))
                pitch, off, pair = pitch_of(centres)
                if pair:
                    notes.append(f"Over {instance} the {net} {layer} straps come in two sets of that pitch, "
                                 f"{length(pair)} um apart.")
                firsts.append(centres[0] if centres else None)
                pitches.append(round(pitch, 2) if pitch else None)
                if off:
                    notes.append(f"Over {instance} the {net} {layer} straps at "
                                 f"{', '.join(length(centre) for centre in off[:4])} um lie off the pitch.")
            counts = tuple(len(nets.get(net, ())) for net in NETS)
            by_offsets[(tuple(firsts), tuple(pitches), counts)].append(instance)
        for (firsts, pitches, counts), instances in sorted(by_offsets.items(), key=lambda item: -len(item[1])):
            pitch = pitches[0] if len(set(pitches)) == 1 else None
            rows.append((f"{layer} over {short(master)}", way, f"{width:.2f}",
                         length(pitch) if pitch else " / ".join(length(value) if value else "-" for value in pitches),
                         " / ".join(length(value) if value is not None else "-" for value in firsts),
                         f"{counts[0]} / {counts[1]}", str(len(instances))))
    return rows, notes


def short(master):
    match = re.match(r"RM_IHPSG13_(\w+?)_c\d", master)
    return match.group(1) if match else master


def array_rows(grid, arrays, cut_layers):
    rows = []
    for name in sorted(arrays, key=lambda name: (cut_layers.index(grid.via_rules[name]["layers"][1]), name)):
        rule = grid.via_rules[name]
        entry = arrays[name]
        rows_count, columns = rule["rowcol"]
        cut_w, cut_h = rule["cut"]
        space_x, space_y = rule.get("spacing", (0.0, 0.0))
        width = columns * cut_w + (columns - 1) * space_x
        height = rows_count * cut_h + (rows_count - 1) * space_y
        where = ", ".join(f"{'core' if place == 'core' else short(place)} {count}"
                          for place, count in sorted(entry["where"].items()))
        rows.append((rule["layers"][1], f"{rule['layers'][0]} to {rule['layers'][2]}",
                     f"{rows_count} x {columns}", f"{rows_count * columns}", f"{cut_w:.2f}",
                     f"{space_x:.2f}", f"{width:.2f} x {height:.2f}", f"{entry['VDD']} / {entry['VSS']}", where))
    return rows


def ir_em_lines(summary, corner, drop_corner):
    figures = summary["figures"][corner]
    drops = summary["figures"][drop_corner]
    share = summary["em_share"]
    scale = summary["scale"]
    lines = []
    rows = []
    for net in NETS:
        rail = drops["rails"][net]
        rows.append((net, f"{rail['drop_mv']:.2f}", f"{rail['drop_pct']:.3f}", f"{summary['drop_limit_pct']:.1f}",
                     f"{rail['pin']} ({rail['x']:.1f}, {rail['y']:.1f})",
                     "met" if rail["drop_pct"] <= summary["drop_limit_pct"] else "MISSED"))
    lines += table(f"The static drop per rail at {scale:.2f} times peak power, at {drop_corner} and in "
                   f"percent of its {drops['supply_v']:.2f} V supply, is given below.",
                   ("Rail", "Drop mV", "Drop %", "Limit %", "Worst pin (um)", "Result"), rows)
    rows = []
    for kind, entries, unit in (("wire", figures["wires"], "mA/um"), ("via", figures["vias"], "mA/um2")):
        for entry in entries:
            rows.append((entry["net"], entry.get("layer") or entry.get("cut"), kind, f"{entry['density']:.4f}",
                         f"{entry['allowed']:.4f}", unit, f"{entry['ratio']:.3f}",
                         "SRAM" if entry["sram"] else "", "met" if entry["ratio"] < 1 else "MISSED"))
    lines += table(f"The worst current density of each supply layer and cut layer at {corner} is given "
                   f"below, against {100 * share:.0f}% of the technology LEF's DCCURRENTDENSITY.",
                   ("Net", "Layer", "Kind", "Density", "Allowed", "Unit", "Ratio", "Over", "Result"), rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Grid report of the hand-off")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--summary", required=True, help="JSON figures written by scripts/ir_em_report.py")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF")
    parser.add_argument("--macro-lef", default=MACRO_LEFS, help="macro LEF files (glob)")
    parser.add_argument("-o", "--output", required=True, help="report file")
    arguments = parser.parse_args()

    try:
        config = tomllib.load(open(arguments.config, "rb"))
        try:
            summary = json.load(open(arguments.summary))
        except (OSError, ValueError) as error:
            raise InputError(f"cannot read {arguments.summary}: {error}")
        if summary.get("generator") != "scripts/ir_em_report.py":
            raise InputError(f"{arguments.summary} was not written by scripts/ir_em_report.py")
        corner = summary["bounding"]["current"]
        drop_corner = summary["bounding"]["drop"]
        _, _, order = read_limits(arguments.lef)
        _, routing = read_lef(arguments.lef)
        cut_layers = [layer for layer in order[order.index(RAIL_LAYER):order.index(CORE_LAYERS[-1])]
                      if layer not in routing]
        grid = read_grid(arguments.def_path)
        footprints, _ = read_macros(arguments.def_path, arguments.macro_lef)
        if not footprints:
            raise InputError(f"{arguments.def_path} places no SRAM macro")
        core, macro, patches = strap_sets(grid, footprints)
        arrays = cut_arrays(grid, footprints, cut_layers)
        missing = completeness(grid, core, macro, arrays, footprints, cut_layers)
        taps, missing_taps = tap_currents(config, summary, corner, grid)
        missing += missing_taps
    except (InputError, OSError, KeyError, ValueError, TypeError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"Grid report: ERROR: {error}")
        print("Grid report: FAIL (input not read)")
        return 2
    if missing:
        for item in missing[:20]:
            print(f"Grid report: missing: {item}")
        print(f"Grid report: FAIL ({len(missing)} item{'s' if len(missing) > 1 else ''} missing)")
        return 1

    figures = summary["figures"][corner]
    width = grid.die[2] - grid.die[0]
    height = grid.die[3] - grid.die[1]
    lines = [".. Generated by scripts/grid_report.py from",
             f".. {arguments.def_path}, {arguments.config} and {arguments.summary}", "",
             "==================================", "Douala-PEQ power grid", "==================================", "",
             "1 Grid", "======", "",
             f"The grid of {grid.design} covers the L-shaped outline of {length(width)} x {length(height)} um. Metal1 "
             f"rails are tied through stacked cut arrays to vertical TopMetal1 straps, which carry horizontal "
             f"TopMetal2 straps with the supply taps. Over each SRAM macro, {MACRO_LAYER} straps cross the macro's "
             f"Metal4 supply pins and are tied up to TopMetal1. Every figure below is read from the special nets "
             f"of the final DEF.", ""]

    rows, notes = core_rows(core)
    lines += table("The table below gives the strap sets of the core grid. The pitch is between straps of one "
                   "net, offsets are the centre of the first strap from the die's origin, and counts are of "
                   "distinct strap centres.",
                   ("Layer", "Direction", "Width um", "Pitch um", "VDD offset um", "VSS offset um",
                    "Count VDD / VSS", "Kind"), rows)
    lines += notes + ([""] if notes else [])
    rows, notes = macro_rows(macro)
    lines += table(f"The macro grid is given below. Offsets are the centre of the first {MACRO_LAYER} strap from "
                   "the macro's lower edge, for VDD and VSS, and counts are per macro.",
                   ("Strap set", "Direction", "Width um", "Pitch um", "Offset VDD / VSS um", "Count VDD / VSS",
                    "Macros"), rows)
    lines += notes + ([""] if notes else [])
    lines += table("Every cut array of the grid is given below, with the number of instances per net and where "
                   "they stand (core, or over the macros named).",
                   ("Cut", "Between", "Rows x columns", "Cuts", "Cut um", "Space um", "Array um",
                    "VDD / VSS", "Where"), array_rows(grid, arrays, cut_layers))
    for (net, layer, patch_width), count in sorted(patches.items()):
        lines.append(f"The {net} stacks also hold {count} {layer} patches of {patch_width:.2f} um.")
    lines.append("")

    lines += ["2 Supply taps", "=============", "",
              f"The chip grid feeds the block at {len(taps)} taps on TopMetal2, which are the grid's only feeds. "
              f"Their currents are those of {corner}, the corner of the highest rail current, at "
              f"{summary['scale']:.2f} times peak power.", ""]
    rows = [(net, layer, f"{x:.2f}", f"{y:.2f}", f"{current:.3f}") for net, layer, x, y, current in taps]
    lines += table("The table below gives each tap and the current it carries.",
                   ("Net", "Layer", "X um", "Y um", "Current mA"), rows)
    for net in NETS:
        rail = figures["rails"][net]
        lines.append(f"The {net} taps carry {rail['tap_total_ma']:.2f} mA in all.")
    lines.append("")

    corners = summary["corners"]
    misses = [f"{miss} at {name}" for name in corners for miss in summary["figures"][name]["misses"]]
    lines += ["3 IR drop and current density", "=============================", "",
              f"The figures come from sign-off's static IR analysis of the workload {summary['workload']} of the "
              f"bench {summary['bench']}, in mode {summary['mode']}, taken as peak and scaled to "
              f"{summary['scale']:.2f} times peak power. The analysis ran at the corners "
              f"{', '.join(corners[:-1])} and {corners[-1]}. "
              + (f"The rail current and the drop in percent of the supply are highest at {corner}. "
                 if corner == drop_corner else
                 f"The rail current is highest at {corner} and the drop in percent of the supply at "
                 f"{drop_corner}. ")
              + "The specification states the targets at the slow corner, and every corner is judged. "
              + ("Every figure meets its limit at every corner." if not misses else
                 f"{'One figure misses its' if len(misses) == 1 else f'{len(misses)} figures miss their'} limit, as listed "
                 f"at the end of this section."), ""]
    lines += ir_em_lines(summary, corner, drop_corner)
    lines += [f"The SRAM macros draw {figures['macro_mw']:.2f} mW of the {figures['power_mw']:.2f} mW at "
              f"{corner} ({100 * figures['macro_share']:.1f}%), from their Liberty power models. Every current "
              f"above includes that share. Rows marked SRAM lie over a macro, where the current includes the "
              f"macro's own, from those models.", ""]
    if misses:
        lines += ["The following figures miss their limits:" if len(misses) > 1 else
                  "The following figure misses its limit:", ""]
        lines += [f"- {miss}" for miss in misses]

    text = "\n".join(lines).rstrip() + "\n"
    try:
        directory = os.path.dirname(arguments.output)
        if directory:
            os.makedirs(directory, exist_ok=True)
        with open(arguments.output, "w") as handle:
            handle.write(text)
    except OSError as error:
        print(f"Grid report: ERROR: cannot write {arguments.output}: {error}")
        return 2
    print(f"Grid report: {sum(len(sets) for sets in core.values())} core and "
          f"{sum(len(sets) for sets in macro.values())} macro strap groups, {len(arrays)} cut arrays, "
          f"{len(taps)} taps, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
