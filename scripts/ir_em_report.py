#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_em_report.py  IR drop and current density at 1.25 times peak
# ----------------------------------------------------------------------------
"""Scales sign-off's static IR results at every corner to 1.25 times peak and judges them."""

import argparse
import csv
import glob
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_tm2_spacing import InputError, placed, read_def, read_lef  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
TECH_LEF = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
MACRO_LEFS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
INSTANCE_COLUMNS = ["instance", "cell", "total_w"]
NETS = ("VDD", "VSS")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
BIN_UM = 20.0
SNAP_UM = 0.002


# ----------------------------------------------------------------------------
# Sign-off results
# ----------------------------------------------------------------------------
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        status = checks.get(name, {}).get("status")
        if status not in ("pass", "fail"):
            raise InputError(f"{path}: the {name} check has no result ({status})")
    total = next((item["text"] for item in checks["power"]["items"] if item["name"] == "total"), None)
    match = total and re.search(r"([\d.]+) mW on the run (.+), mode (\S+), corner (\S+)", total)
    if not match:
        raise InputError(f"{path}: no workload, mode and corner in the power check's total item")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"{path}: no figure {name}")
    corner = match.group(4)
    volts = re.search(r"(\d+)p(\d+)V", corner)
    if not volts:
        raise InputError(f"{path}: no supply voltage in the corner name {corner}")
    return {
        "name": report.get("name"),
        "workload": match.group(2),
        "mode": match.group(3),
        "corner": corner,
        "supply_v": float(f"{volts.group(1)}.{volts.group(2)}"),
        "power_mw": figures["power_mw"],
        "macro_mw": figures["macro_power_mw"],
        "signoff_drop_mv": figures.get("ir_drop_mv"),
        "status": {name: checks[name]["status"] for name in ("power", "ir")},
        "folder": folder,
    }


def read_csv(path, columns):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle, delimiter="\t" if path.endswith(".tsv") else ",")
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path} is empty")
        missing = [column for column in columns if column not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in columns]
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                rows.append([row[position] for position in index])
            except IndexError:
                raise InputError(f"{path}:{number}: short row")
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


def read_currents(path):
    segments = []
    for line, row in enumerate(read_csv(path, CURRENT_COLUMNS), 2):
        where = f"{path}:{line}"
        segments.append((row[0], number(row[1], where), number(row[2], where),
                         row[3], number(row[4], where), number(row[5], where),
                         abs(number(row[6], where))))
    return segments


def read_voltages(path):
    pins = []
    for line, row in enumerate(read_csv(path, VOLTAGE_COLUMNS), 2):
        where = f"{path}:{line}"
        pins.append((row[0], row[1], row[2], number(row[3], where), number(row[4], where),
                     number(row[5], where)))
    return pins


def macro_share(folder, macros):
    path = os.path.join(folder, "power", "instances.tsv")
    total = 0.0
    macro = 0.0
    for line, (_, cell, watts) in enumerate(read_csv(path, INSTANCE_COLUMNS), 2):
        value = number(watts, f"{path}:{line}")
        total += value
        if cell in macros:
            macro += value
    if total <= 0:
        raise InputError(f"{path}: total power is not positive")
    return macro / total


# ----------------------------------------------------------------------------
# Technology limits
# ----------------------------------------------------------------------------
def read_limits(path):
    """Returns routing limits in mA/um of width and cut limits in mA/um2."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    wires, cuts, order = {}, {}, []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if not density:
            continue
        words = density.group(1).split()
        if len(words) != 1:
            raise InputError(f"{path}: layer {name} gives DCCURRENTDENSITY as a table, which is not read")
        (wires if kind.group(1) == "ROUTING" else cuts)[name] = float(words[0])
    return wires, cuts, order


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_macros(def_path, lef_glob):
    """Footprints of the placed macros whose LEF is given, in DEF units."""
    sizes = {}
    for path in glob.glob(lef_glob):
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise InputError(f"no macro LEF in {lef_glob}")
    footprints = []
    scale = None
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    x, y = int(match.group(3)), int(match.group(4))
                    turned = match.group(5) in ("E", "W", "FE", "FW")
                    if turned:
                        width, height = height, width
                    footprints.append((match.group(1), match.group(2),
                                       (x / scale, y / scale, x / scale + width, y / scale + height)))
    return footprints, set(sizes)


class Layout:
    def __init__(self, def_path, tech_lef):
        lef_vias, lef_widths = read_lef(tech_lef)
        _, _, order = read_limits(tech_lef)
        self.order = order
        self.routing = [layer for layer in order if layer in lef_widths]
        self.cut_layers = [layer for layer in order if layer not in lef_widths]
        layers = set(order)
        design = read_def(def_path, lef_vias, lef_widths, layers,
                          ("VIAS", "PINS", "SPECIALNETS", "NONDEFAULTRULES"))
        self.scale = design.scale
        self.wires = defaultdict(list)
        for layer, rect, net in design.shapes:
            if layer in lef_widths:
                self.wires[(net, layer)].append(tuple(value / self.scale for value in rect))
        self.wire_bins = self.binned(self.wires)

        self.vias = defaultdict(list)
        for name, orient, x, y, net in design.via_instances:
            entry = design.vias[name]
            metals = [(layer, placed(rect, orient, x, y)) for layer, rect in entry["shapes"] if layer in lef_widths]
            cut_rects = [(layer, rect) for layer, rect in entry["shapes"] if layer not in lef_widths]
            if not metals or not cut_rects:
                raise InputError(f"via {name} has no metal or no cut")
            cut_layer = cut_rects[0][0]
            areas = [(rect[2] - rect[0]) * (rect[3] - rect[1]) / self.scale ** 2 for _, rect in cut_rects]
            box = (min(rect[0] for _, rect in metals) / self.scale, min(rect[1] for _, rect in metals) / self.scale,
                   max(rect[2] for _, rect in metals) / self.scale, max(rect[3] for _, rect in metals) / self.scale)
            self.vias[(net, cut_layer)].append({"name": name, "box": box, "cuts": len(areas),
                                                "cut_area": min(areas), "resistors": []})
        self.via_bins = self.binned({key: [via["box"] for via in entries] for key, entries in self.vias.items()})

    @staticmethod
    def binned(groups):
        bins = defaultdict(list)
        for key, rects in groups.items():
            for index, rect in enumerate(rects):
                for column in range(int(rect[0] // BIN_UM), int(rect[2] // BIN_UM) + 1):
                    for row in range(int(rect[1] // BIN_UM), int(rect[3] // BIN_UM) + 1):
                        bins[key + (column, row)].append(index)
        return bins

    def candidates(self, bins, key, x0, y0, x1, y1):
        found = set()
        for column in range(int(min(x0, x1) // BIN_UM), int(max(x0, x1) // BIN_UM) + 1):
            for row in range(int(min(y0, y1) // BIN_UM), int(max(y0, y1) // BIN_UM) + 1):
                found.update(bins.get(key + (column, row), ()))
        return found

    def wire_width(self, net, layer, x0, y0, x1, y1):
        """Narrowest supply wire along the segment, or None where it leaves them."""
        key = (net, layer)
        horizontal = abs(x1 - x0) >= abs(y1 - y0)
        along0, along1 = sorted((x0, x1) if horizontal else (y0, y1))
        across0, across1 = (y0, y1) if horizontal else (x0, x1)
        pieces = []
        for index in self.candidates(self.wire_bins, key, x0, y0, x1, y1):
            rect = self.wires[key][index]
            low, high, side_low, side_high = ((rect[0], rect[2], rect[1], rect[3]) if horizontal
                                              else (rect[1], rect[3], rect[0], rect[2]))
            if side_low - SNAP_UM <= min(across0, across1) and max(across0, across1) <= side_high + SNAP_UM \
                    and low <= along1 + SNAP_UM and high >= along0 - SNAP_UM:
                pieces.append((low, high, side_high - side_low))
        if not pieces:
            return None
        reach = along0
        width = None
        for low, high, size in sorted(pieces):
            if low > reach + SNAP_UM:
                return None
            if high >= reach:
                reach = max(reach, high)
            width = size if width is None else min(width, size)
            if reach >= along1 - SNAP_UM:
                break
        if reach < along1 - SNAP_UM:
            return None
        return width

    def via_at(self, net, cut_layer, x0, y0, x1, y1):
        """The via that holds the most nodes of a resistor, else the nearest."""
        key = (net, cut_layer)
        best = None
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        reach = BIN_UM / 2
        for index in self.candidates(self.via_bins, key, middle_x - reach, middle_y - reach,
                                     middle_x + reach, middle_y + reach):
            via = self.vias[key][index]
            box = via["box"]
            held = inside(box, x0, y0) + inside(box, x1, y1)
            distance = math.hypot(max(box[0] - middle_x, 0, middle_x - box[2]),
                                  max(box[1] - middle_y, 0, middle_y - box[3]))
            rank = (-held, distance)
            if distance <= reach and (best is None or rank < best[0]):
                best = (rank, via)
        return best and best[1]


def inside(box, x, y):
    return box[0] - SNAP_UM <= x <= box[2] + SNAP_UM and box[1] - SNAP_UM <= y <= box[3] + SNAP_UM


# ----------------------------------------------------------------------------
# Analysis of one net
# ----------------------------------------------------------------------------
def analyse_net(net, segments, pins, layout, footprints, taps, scale_factor):
    cut_between = {}
    for lower, upper in zip(layout.routing, layout.routing[1:]):
        start, end = layout.order.index(lower), layout.order.index(upper)
        between = [layer for layer in layout.order[start + 1:end] if layer in layout.cut_layers]
        if len(between) == 1:
            cut_between[(lower, upper)] = cut_between[(upper, lower)] = between[0]

    terminals = {(layer, round(x / SNAP_UM), round(y / SNAP_UM)) for _, _, layer, x, y, _ in pins}
    wires = {}
    pin_stubs = defaultdict(float)
    macro_pins = defaultdict(float)
    unexplained = []
    nearest = defaultdict(int)
    for layer0, x0, y0, layer1, x1, y1, amps in segments:
        milliamps = amps * 1000.0 * scale_factor
        if layer0 != layer1:
            cut = cut_between.get((layer0, layer1))
            via = cut and layout.via_at(net, cut, x0, y0, x1, y1)
            if via:
                via["resistors"].append((milliamps, (layer0, x0, y0), (layer1, x1, y1)))
                if not (inside(via["box"], x0, y0) or inside(via["box"], x1, y1)):
                    nearest[cut] += 1
            elif any(inside(box, x0, y0) and inside(box, x1, y1) for _, _, box in footprints):
                macro_pins[cut or f"{layer0}-{layer1}"] = max(macro_pins[cut or f"{layer0}-{layer1}"], milliamps)
            else:
                unexplained.append((layer0, x0, y0, layer1, x1, y1, amps))
            continue
        width = layout.wire_width(net, layer0, x0, y0, x1, y1)
        if width:
            density = milliamps / width
            if layer0 not in wires or density > wires[layer0][0]:
                wires[layer0] = (density, milliamps, width, (x0 + x1) / 2, (y0 + y1) / 2)
        elif any(inside(box, x0, y0) and inside(box, x1, y1) for _, _, box in footprints):
            macro_pins[layer0] = max(macro_pins[layer0], milliamps)
        elif layer0 == layout.routing[0] or (layer0, round(x0 / SNAP_UM), round(y0 / SNAP_UM)) in terminals \
                or (layer0, round(x1 / SNAP_UM), round(y1 / SNAP_UM)) in terminals:
            # The grid's only first-metal shapes besides the rails are the
            # cells' own supply pins.
            pin_stubs[layer0] = max(pin_stubs[layer0], milliamps)
        else:
            unexplained.append((layer0, x0, y0, layer1, x1, y1, amps))

    vias = {}
    for (via_net, cut), entries in layout.vias.items():
        if via_net != net:
            continue
        for via in entries:
            if not via["resistors"]:
                continue
            # The solver joins a via's cuts into a few nodes on one side. Each
            # node is taken to carry an equal share of the cuts, and the sum of
            # the resistors that meet at it.
            sides = []
            for side in (1, 2):
                nodes = defaultdict(float)
                for resistor in via["resistors"]:
                    nodes[resistor[side]] += resistor[0]
                sides.append((len(nodes), nodes))
            count, nodes = min(sides, key=lambda entry: entry[0])
            node, worst = max(nodes.items(), key=lambda entry: entry[1])
            per_cut = worst * count / via["cuts"]
            density = per_cut / via["cut_area"]
            if cut not in vias or density > vias[cut][0]:
                vias[cut] = (density, per_cut, via["cut_area"], via["cuts"], count, node[1], node[2], via["name"])
            via["resistors"] = []

    # A tap is taken to feed its strap over a square of the strap's width, and
    # its current is what leaves that square. The sum over the taps is held to
    # the net's current in the report.
    tap_currents = []
    for layer, x, y in taps:
        width = layout.wire_width(net, layer, x, y, x, y)
        if not width:
            raise InputError(f"{net} tap at ({x}, {y}) lies on no {layer} wire of the net")
        half = width / 2
        box = (x - half, y - half, x + half, y + half)
        total = 0.0
        crossings = 0
        for layer0, x0, y0, layer1, x1, y1, amps in segments:
            first = layer0 == layer and inside(box, x0, y0)
            second = layer1 == layer and inside(box, x1, y1)
            if first != second:
                total += amps
                crossings += 1
        if crossings == 0:
            raise InputError(f"{net} tap at ({x}, {y}) has no grid node in the ir results")
        tap_currents.append((x, y, total * 1000.0 * scale_factor))
    return wires, vias, pin_stubs, macro_pins, unexplained, tap_currents, nearest


def worst_drop(net, pins, supply):
    if net == "VDD":
        pin = min(pins, key=lambda entry: entry[5])
        return supply - pin[5], pin
    pin = max(pins, key=lambda entry: entry[5])
    return pin[5], pin


def over_macro(footprints, x, y):
    for instance, _, box in footprints:
        if inside(box, x, y):
            return instance
    return None


# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
def read_runs(folders, corners):
    runs = {}
    for folder in folders:
        run = read_report(folder)
        corner = run["corner"]
        if corner not in corners:
            raise InputError(f"{folder}: the run is at {corner}, which is not one of {', '.join(corners)}")
        if corner in runs:
            raise InputError(f"{runs[corner]['folder']} and {folder} are both runs at {corner}")
        runs[corner] = run
    missing = [corner for corner in corners if corner not in runs]
    if missing:
        raise InputError(f"no run at {', '.join(missing)}")
    first = runs[corners[0]]
    for corner in corners[1:]:
        for key in ("workload", "mode"):
            if runs[corner][key] != first[key]:
                raise InputError(f"the run at {corner} has the {key} {runs[corner][key]}, "
                                 f"and the run at {corners[0]} {first[key]}")
    return runs


def common_layout(runs, corners):
    """The final DEF that every run exported, which must be one layout."""
    digests = {}
    for corner in corners:
        path = os.path.join(runs[corner]["folder"], "layout", "final.def")
        digest = hashlib.sha1()
        try:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        digests[corner] = (digest.hexdigest(), path)
    if len({value for value, _ in digests.values()}) > 1:
        raise InputError("the runs were made on different layouts: "
                         + ", ".join(f"{path} {value[:10]}" for value, path in digests.values()))
    return digests[corners[0]][1]


def judge_corner(run, results, layout, footprints, limits):
    """Figures of one corner at the scaled power, with its misses."""
    corner = run["corner"]
    supply = run["supply_v"]
    scale = limits["scale"]
    macro_instances = {instance.replace("\\", "") for instance, _, _ in footprints}
    misses = []
    for name, status in run["status"].items():
        if status != "pass":
            misses.append(f"sign-off's {name} check fails")

    signoff_mv = run["signoff_drop_mv"]
    own_mv = 1000.0 * max(results[net][0][0] for net in NETS)
    if not isinstance(signoff_mv, (int, float)) or abs(own_mv - signoff_mv) > 0.01 * signoff_mv + 0.001:
        misses.append(f"the worst drop of {own_mv:.3f} mV differs from sign-off's ir_drop_mv {signoff_mv}")

    rails = {}
    for net in NETS:
        drop, pin = results[net][0]
        percent = 100.0 * drop * scale / supply
        if percent > limits["drop_pct"]:
            misses.append(f"{net} drop {percent:.3f}%")
        taps = [[x, y, current] for x, y, current in results[net][6]]
        rails[net] = {"drop_mv": 1000.0 * drop * scale, "drop_pct": percent,
                      "pin": f"{pin[0]}/{pin[1]}", "x": pin[3], "y": pin[4],
                      "sram": pin[0].replace("\\", "") in macro_instances,
                      "taps": taps, "tap_total_ma": sum(current for _, _, current in taps)}

    wires = []
    for net in NETS:
        for layer in layout.routing:
            if layer not in results[net][1]:
                continue
            if layer not in limits["wires"]:
                misses.append(f"{net} {layer} has no LEF current limit")
                continue
            density, milliamps, width, x, y = results[net][1][layer]
            allowed = limits["em_share"] * limits["wires"][layer]
            ratio = density / allowed
            if ratio >= 1:
                misses.append(f"{net} {layer} at {ratio:.2f} of the allowed density")
            wires.append({"net": net, "layer": layer, "ma": milliamps, "width": width, "density": density,
                          "allowed": allowed, "ratio": ratio, "x": x, "y": y,
                          "sram": over_macro(footprints, x, y) is not None})

    vias = []
    for net in NETS:
        for cut in layout.cut_layers:
            if cut not in results[net][2]:
                continue
            if cut not in limits["cuts"]:
                misses.append(f"{net} {cut} has no LEF current limit")
                continue
            density, per_cut, area, cuts, resistors, x, y, name = results[net][2][cut]
            allowed = limits["em_share"] * limits["cuts"][cut]
            ratio = density / allowed
            if ratio >= 1:
                misses.append(f"{net} {cut} at {ratio:.2f} of the allowed density")
            macro = over_macro(footprints, x, y)
            vias.append({"net": net, "cut": cut, "ma_per_cut": per_cut, "cut_area": area, "density": density,
                         "allowed": allowed, "ratio": ratio, "via": name, "cuts": cuts, "x": x, "y": y,
                         "sram": macro is not None, "macro": macro and macro.replace("\\", "")})

    expected = run["power_mw"] * scale / supply
    for net in NETS:
        if abs(rails[net]["tap_total_ma"] - expected) > 0.02 * expected:
            misses.append(f"{net} tap currents do not account for the net's current")

    notes = []
    for net in NETS:
        pin_stubs, macro_pins, unexplained = results[net][3], results[net][4], results[net][5]
        for layer, milliamps in sorted(pin_stubs.items()):
            notes.append(f"Not judged: {net} {layer} in cell supply pins and their stubs to the rails, "
                         f"at most {milliamps:.4f} mA.")
        for layer, milliamps in sorted(macro_pins.items()):
            notes.append(f"Not judged: {net} {layer} inside SRAM macros (their own pins), at most {milliamps:.4f} mA.")
        for cut, count in sorted(results[net][7].items()):
            notes.append(f"Note: {count} {net} {cut} resistors have no node on a via's metal and are "
                         f"given to the nearest via.")
        for segment in unexplained[:5]:
            notes.append(f"Unexplained {net} segment {segment}")
        if unexplained:
            misses.append(f"{net} has {len(unexplained)} segments on no supply wire, via or pin")

    return {"corner": corner, "run": run["folder"], "name": run["name"], "supply_v": supply,
            "power_mw": run["power_mw"], "macro_mw": run["macro_mw"], "macro_share": run["macro_share"],
            "signoff": run["status"], "expected_ma": expected, "rails": rails, "wires": wires, "vias": vias,
            "notes": notes, "misses": misses}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return lines


def result(ratio):
    return "met" if ratio < 1 else "MISSED"


def worst(entries):
    return max(entries, key=lambda entry: entry["ratio"])


def corner_lines(figures, limits):
    scale = limits["scale"]
    supply = figures["supply_v"]
    share = limits["em_share"]
    title = f"{figures['corner']} at {supply:.2f} V"
    status = figures["signoff"]
    checks = ("Its power and ir checks pass." if set(status.values()) == {"pass"} else
              f"Its power check gives {status['power']} and its ir check {status['ir']}.")
    lines = [title, "-" * len(title), "",
             f"Sign-off run {figures['name']} ({figures['run']}) draws {figures['power_mw']:.2f} mW, of which "
             f"the SRAM macros take {figures['macro_mw']:.2f} mW ({100 * figures['macro_share']:.1f}% in "
             f"power/instances.tsv). {checks}", ""]

    rows = []
    for net, rail in figures["rails"].items():
        rows.append((net, f"{rail['drop_mv']:.2f}", f"{rail['drop_pct']:.3f}", f"{limits['drop_pct']:.1f}",
                     f"{rail['pin']} ({rail['x']:.1f}, {rail['y']:.1f})" + (" SRAM" if rail["sram"] else ""),
                     "met" if rail["drop_pct"] <= limits["drop_pct"] else "MISSED"))
    lines += table(f"Static drop per rail at {scale:.2f} times peak, of {supply:.2f} V:",
                   ("Rail", "Drop mV", "Drop %", "Limit %", "Worst pin (um)", "Result"), rows)

    rows = [(entry["net"], entry["layer"], f"{entry['ma']:.4f}", f"{entry['width']:.2f}", f"{entry['density']:.4f}",
             f"{entry['allowed']:.3f}", f"{entry['ratio']:.3f}",
             f"({entry['x']:.1f}, {entry['y']:.1f})" + (" SRAM" if entry["sram"] else ""), result(entry["ratio"]))
            for entry in figures["wires"]]
    lines += table(f"Worst wire current density per layer at {scale:.2f} times peak, against "
                   f"{100 * share:.0f}% of the LEF's DCCURRENTDENSITY (mA/um of width):",
                   ("Net", "Layer", "mA", "Width um", "mA/um", "Allowed", "Ratio", "Place (um)", "Result"), rows)

    rows = [(entry["net"], entry["cut"], f"{entry['ma_per_cut']:.4f}", f"{entry['cut_area']:.4f}",
             f"{entry['density']:.3f}", f"{entry['allowed']:.3f}", f"{entry['ratio']:.3f}",
             f"{entry['via']} ({entry['x']:.1f}, {entry['y']:.1f})" + (" SRAM" if entry["sram"] else ""),
             result(entry["ratio"]))
            for entry in figures["vias"]]
    lines += table(f"Worst via current per cut layer at {scale:.2f} times peak, against "
                   f"{100 * share:.0f}% of the LEF's DCCURRENTDENSITY (mA/um2 of cut):",
                   ("Net", "Cut", "mA per cut", "Cut um2", "mA/um2", "Allowed", "Ratio", "Via (um)", "Result"), rows)

    rows = [(net, f"({x:.2f}, {y:.2f})", f"{current:.3f}")
            for net, rail in figures["rails"].items() for x, y, current in rail["taps"]]
    lines += table(f"Current through each supply tap at {scale:.2f} times peak (mA):",
                   ("Net", "Tap (um)", "Current mA"), rows)
    for net, rail in figures["rails"].items():
        lines.append(f"{net} taps carry {rail['tap_total_ma']:.3f} mA in all, against "
                     f"{figures['expected_ma']:.3f} mA from the power at {supply:.2f} V.")
    lines.append("")
    lines += figures["notes"]
    if figures["notes"]:
        lines.append("")
    return lines


def summary_lines(corners, figures, limits, bounding):
    rows = []
    for corner in corners:
        entry = figures[corner]
        wire = worst(entry["wires"])
        via = worst(entry["vias"])
        rows.append((corner, f"{entry['supply_v']:.2f}", f"{entry['power_mw']:.2f}",
                     f"{entry['rails']['VDD']['tap_total_ma']:.2f}", f"{entry['rails']['VSS']['tap_total_ma']:.2f}",
                     f"{entry['rails']['VDD']['drop_pct']:.3f}", f"{entry['rails']['VSS']['drop_pct']:.3f}",
                     f"{wire['ratio']:.3f} {wire['net']} {wire['layer']}", f"{via['ratio']:.3f} {via['net']} {via['cut']}",
                     "met" if not entry["misses"] else "MISSED"))
    lines = table(f"Figures of every corner at {limits['scale']:.2f} times peak. Drops are in percent of the "
                  f"corner's supply against {limits['drop_pct']:.1f}%, and ratios are of "
                  f"{100 * limits['em_share']:.0f}% of the LEF's current limit:",
                  ("Corner", "Supply V", "Power mW", "VDD mA", "VSS mA", "VDD drop %", "VSS drop %",
                   "Worst wire ratio", "Worst via ratio", "Result"), rows)
    current, drop = bounding["current"], bounding["drop"]
    if current == drop:
        lines.append(f"The rail current and the drop in percent of the supply are highest at {current}, "
                     f"which bounds the grid.")
    else:
        highest = max(rail["drop_pct"] for rail in figures[drop]["rails"].values())
        there = max(rail["drop_pct"] for rail in figures[current]["rails"].values())
        lines.append(f"The rail current is highest at {current}, which bounds the current density. The drop "
                     f"in percent of the supply is highest at {drop} ({highest:.3f}%, against {there:.3f}% "
                     f"at {current}).")
    least = bounding["least_margin"]
    lines += [f"The least margin is {least['net']} {least.get('layer') or least.get('cut')} at "
              f"{least['ratio']:.3f} of the allowed density, at {least['corner']}.",
              "The specification states the targets at the slow corner. Every corner is judged here, "
              "and a miss at any corner fails the report.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="IR drop and current density at 1.25 times peak")
    parser.add_argument("runs", nargs="+", help="sign-off output folders with the power and ir checks, one per corner")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners that must each have a run")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF")
    parser.add_argument("--macro-lef", default=MACRO_LEFS, help="macro LEF files (glob)")
    parser.add_argument("--scale", type=float, default=1.25, help="power scale over peak")
    parser.add_argument("--drop-pct", type=float, default=2.0, help="drop limit at the scaled power, percent")
    parser.add_argument("--em-share", type=float, default=0.70, help="share of the LEF current limit allowed")
    parser.add_argument("--report", help="report file (default ir_em_report.rst beside the first run)")
    parser.add_argument("--summary", help="figures as JSON (default the report's name with .json)")
    arguments = parser.parse_args()
    report_path = arguments.report or os.path.join(os.path.dirname(os.path.abspath(arguments.runs[0])),
                                                   "ir_em_report.rst")
    summary_path = arguments.summary or os.path.splitext(report_path)[0] + ".json"
    corners = [corner for corner in arguments.corners.split(",") if corner]

    try:
        if not corners:
            raise InputError("no corner given")
        runs = read_runs(arguments.runs, corners)
        config = tomllib.load(open(arguments.config, "rb"))
        sources = config.get("power", {}).get("sources", {})
        for net in NETS:
            if not sources.get(net):
                raise InputError(f"{arguments.config}: no power.sources.{net}")
        macros_named = {entry["name"] for entry in config.get("macro", [])}
        design_path = config.get("design", "design.json")
        bench = json.load(open(design_path)).get("bench", {}).get("top")
        if not bench:
            raise InputError(f"{design_path} names no bench")
        def_path = common_layout(runs, corners)
        layout = Layout(def_path, arguments.lef)
        footprints, macro_masters = read_macros(def_path, arguments.macro_lef)
        wire_limits, cut_limits, _ = read_limits(arguments.lef)
        limits = {"scale": arguments.scale, "drop_pct": arguments.drop_pct, "em_share": arguments.em_share,
                  "wires": wire_limits, "cuts": cut_limits}
        figures = {}
        for corner in corners:
            run = runs[corner]
            run["macro_share"] = macro_share(run["folder"], macros_named | macro_masters)
            results = {}
            for net in NETS:
                segments = read_currents(os.path.join(run["folder"], "ir", f"{net}.current.csv"))
                pins = read_voltages(os.path.join(run["folder"], "ir", f"{net}.voltage.csv"))
                taps = [(entry[0], float(entry[1]), float(entry[2])) for entry in sources[net]]
                analysis = analyse_net(net, segments, pins, layout, footprints, taps, arguments.scale)
                results[net] = (worst_drop(net, pins, run["supply_v"]),) + analysis
            figures[corner] = judge_corner(run, results, layout, footprints, limits)
            if not figures[corner]["wires"] or not figures[corner]["vias"]:
                raise InputError(f"the run at {corner} gives no supply wire or via")
    except (InputError, OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"IR and EM report: ERROR: {error}")
        print("IR and EM report: FAIL (input not read)")
        return 2

    bounding = {
        "current": max(corners, key=lambda corner: max(rail["tap_total_ma"] for rail in figures[corner]["rails"].values())),
        "drop": max(corners, key=lambda corner: max(rail["drop_pct"] for rail in figures[corner]["rails"].values())),
    }
    least = max(((corner, entry) for corner in corners for entry in figures[corner]["wires"] + figures[corner]["vias"]),
                key=lambda item: item[1]["ratio"])
    bounding["least_margin"] = dict(least[1], corner=least[0])
    misses = [f"{corner}: {miss}" for corner in corners for miss in figures[corner]["misses"]]

    first = runs[corners[0]]
    inputs = ", ".join(runs[corner]["folder"] for corner in corners)
    lines = [".. Generated by scripts/ir_em_report.py", f".. from {inputs} and {arguments.config}", "",
             "IR drop and current density at {:.2f} times peak".format(arguments.scale),
             "=" * 50, "",
             f"Sign-off runs the power and ir checks at every corner on one layout, with the workload "
             f"{first['workload']} of the bench {bench} in mode {first['mode']}. Each run is taken as peak. "
             f"Every figure is sign-off's static result multiplied by {arguments.scale:.2f}, and rests on the "
             f"SRAM power models for the macros' share of the power. Rows marked SRAM lie over a macro, where "
             f"the current includes the macro's own, from those models.", ""]
    lines += summary_lines(corners, figures, limits, bounding)
    for corner in corners:
        lines += corner_lines(figures[corner], limits)

    verdict = "PASS" if not misses else "FAIL"
    lines += [f"IR and EM report: {verdict}" + ("" if not misses else " (" + "; ".join(misses) + ")")]
    print("\n".join(lines))
    summary = {"generator": "scripts/ir_em_report.py", "config": arguments.config, "bench": bench,
               "workload": first["workload"], "mode": first["mode"], "scale": arguments.scale,
               "drop_limit_pct": arguments.drop_pct, "em_share": arguments.em_share,
               "corners": corners, "bounding": bounding, "figures": figures, "misses": misses, "verdict": verdict}
    try:
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(summary_path, "w") as handle:
            json.dump(summary, handle, indent=1)
            handle.write("\n")
    except OSError as error:
        print(f"IR and EM report: ERROR: cannot write {report_path} or {summary_path}: {error}")
        return 2
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
