#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_tm2_spacing.py  TopMetal2 wide-line spacing on a routed DEF
# ----------------------------------------------------------------------------
"""Holds every TopMetal2 shape of a routed DEF to the kit's wide-line spacing."""

import argparse
import os
import re
import sys
from collections import defaultdict

LAYER = "TopMetal2"
WIDE_UM = 5.0
SPACING_UM = 5.0
RUN_LENGTH_UM = 50.0
SEARCH_UM = 50.0

ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

PIN_SKIPPED = {
    "NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
    "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
    "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
    "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
    "ANTENNAPINMAXCUTCAR",
}

NET_SKIPPED = {
    "USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
    "SHIELDNET", "VOLTAGE", "FIXEDBUMP", "FREQUENCY", "NONDEFAULTRULE",
    "VPIN", "XTALK", "WIDTH",
}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def normal(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def placed(rect, orient, dx, dy):
    if orient not in ORIENTS:
        raise InputError(f"unknown orientation {orient}")
    turn = ORIENTS[orient]
    ax, ay = turn(rect[0], rect[1])
    bx, by = turn(rect[2], rect[3])
    return normal(ax + dx, ay + dy, bx + dx, by + dy)


def polygon_rects(points, where):
    """Cuts a Manhattan polygon into horizontal slabs."""
    count = len(points)
    for index in range(count):
        ax, ay = points[index]
        bx, by = points[(index + 1) % count]
        if ax != bx and ay != by:
            raise InputError(f"{where}: polygon edge ({ax}, {ay}) to ({bx}, {by}) is not Manhattan")
    verticals = []
    for index in range(count):
        ax, ay = points[index]
        bx, by = points[(index + 1) % count]
        if ax == bx and ay != by:
            verticals.append((ax, min(ay, by), max(ay, by)))
    levels = sorted({y for _, y in points})
    rects = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y1, y2 in verticals if y1 < middle < y2)
        if len(crossings) % 2:
            raise InputError(f"{where}: polygon does not close")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            if right > left:
                rects.append((left, low, right, high))
    if not rects:
        raise InputError(f"{where}: polygon has no area")
    return rects


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
class Cursor:
    def __init__(self, tokens, where):
        self.tokens = tokens
        self.index = 0
        self.where = where

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise InputError(f"{self.where}: statement ends early")
        self.index += 1
        return token

    def expect(self, word):
        token = self.take()
        if token != word:
            raise InputError(f"{self.where}: expected '{word}', found '{token}'")

    def number(self):
        token = self.take()
        try:
            return float(token)
        except ValueError:
            raise InputError(f"{self.where}: expected a number, found '{token}'")

    def done(self):
        return self.index >= len(self.tokens)

    def point(self):
        self.expect("(")
        x = self.number()
        y = self.number()
        self.expect(")")
        return x, y


TOKEN = re.compile(r"\(|\)|[^\s()]+")


# ----------------------------------------------------------------------------
# LEF vias and layer widths
# ----------------------------------------------------------------------------
def rule_via_rects(params, scale, where):
    """Metal rectangles of a via given by cut-array parameters."""
    try:
        cut_w, cut_h = params["CUTSIZE"]
        space_x, space_y = params["CUTSPACING"]
        bottom_x, bottom_y, top_x, top_y = params["ENCLOSURE"]
        bottom, _, top = params["LAYERS"]
    except (KeyError, ValueError):
        raise InputError(f"{where}: via rule parameters are incomplete")
    rows, columns = params.get("ROWCOL", (1, 1))
    origin_x, origin_y = params.get("ORIGIN", (0, 0))
    offsets = params.get("OFFSET", (0, 0, 0, 0))
    width = columns * cut_w + (columns - 1) * space_x
    height = rows * cut_h + (rows - 1) * space_y
    shapes = []
    cut_layer = params["LAYERS"][1]
    for row in range(int(rows)):
        for column in range(int(columns)):
            x = origin_x - width / 2 + column * (cut_w + space_x)
            y = origin_y - height / 2 + row * (cut_h + space_y)
            shapes.append((cut_layer, (scale * x, scale * y, scale * (x + cut_w), scale * (y + cut_h))))
    for layer, ex, ey, ox, oy in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                  (top, top_x, top_y, offsets[2], offsets[3])):
        x = origin_x + ox
        y = origin_y + oy
        shapes.append((layer, (scale * (x - width / 2 - ex), scale * (y - height / 2 - ey),
                               scale * (x + width / 2 + ex), scale * (y + height / 2 + ey))))
    return shapes, (bottom, top)


def read_lef(path):
    """Returns via shapes in microns and default routing widths."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    vias = {}
    widths = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        body = match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if kind and kind.group(1) == "ROUTING" and width:
            widths[match.group(1)] = float(width.group(1))
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n;]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        where = f"LEF via {name}"
        shapes = []
        layers = []
        if re.search(r"^\s*VIARULE\b", body, re.M):
            params = {}
            for key, values in re.findall(r"^\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET|LAYERS)\s+([^;]*);", body, re.M):
                words = values.split()
                params[key] = words if key == "LAYERS" else tuple(float(word) for word in words)
            shapes, layers = rule_via_rects(params, 1.0, where)
        else:
            layer = None
            for statement in body.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                    layers.append(layer)
                elif words[0] == "RECT":
                    numbers = [float(word) for word in words[1:] if word not in ("MASK",)][-4:]
                    shapes.append((layer, normal(*numbers)))
                elif words[0] == "POLYGON":
                    numbers = [float(word) for word in words[1:]]
                    points = list(zip(numbers[0::2], numbers[1::2]))
                    for rect in polygon_rects(points, where):
                        shapes.append((layer, rect))
        vias[name] = {"shapes": shapes, "layers": layers}
    if not widths:
        raise InputError(f"LEF {path} has no routing layer widths")
    return vias, widths


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, lef_vias, lef_widths, layers=(LAYER,)):
        self.layers = set(layers)
        self.via_instances = []
        self.scale = None
        self.vias = {}
        self.lef_vias = lef_vias
        self.default_widths = lef_widths
        self.rules = defaultdict(dict)
        self.shapes = []
        self.statements = defaultdict(int)
        self.tm2_via_pattern = None

    def reaches_tm2(self, text):
        """True when a statement names TopMetal2 or a via that reaches it."""
        if LAYER in text:
            return True
        if self.tm2_via_pattern is None:
            names = set()
            for name, entry in list(self.lef_vias.items()) + list(self.vias.items()):
                if LAYER in entry["layers"] or any(layer == LAYER for layer, _ in entry["shapes"]):
                    names.add(name)
            names.add(LAYER)
            self.tm2_via_pattern = re.compile(r"(?<!\S)(" + "|".join(map(re.escape, sorted(names))) + r")(?!\S)")
        return bool(self.tm2_via_pattern.search(text))

    def add(self, layer, rect, net, where):
        if layer not in self.layers:
            return
        if rect[2] - rect[0] <= 0 or rect[3] - rect[1] <= 0:
            raise InputError(f"{where}: {layer} shape with no area")
        if self.layers == {LAYER}:
            self.shapes.append((rect, net, where))
        else:
            self.shapes.append((layer, rect, net))

    def via(self, name, where):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef_vias:
            lef = self.lef_vias[name]
            shapes = [(layer, tuple(value * self.scale for value in rect)) for layer, rect in lef["shapes"]]
            entry = {"shapes": shapes, "layers": lef["layers"]}
            self.vias[name] = entry
            return entry
        raise InputError(f"{where}: via {name} is defined in neither the DEF nor the LEF")

    def place_via(self, name, orient, x, y, net, where, repeat=None):
        entry = self.via(name, where)
        columns, rows, step_x, step_y = repeat or (1, 1, 0, 0)
        for column in range(int(columns)):
            for row in range(int(rows)):
                at_x = x + column * step_x
                at_y = y + row * step_y
                for layer, rect in entry["shapes"]:
                    self.add(layer, placed(rect, orient, at_x, at_y), net, where)
                if self.layers != {LAYER}:
                    self.via_instances.append((name, orient, at_x, at_y, net))
        return entry["layers"]

    # VIAS section
    def read_via(self, cursor):
        cursor.expect("-")
        name = cursor.take()
        where = f"{cursor.where} via {name}"
        params = {}
        shapes = []
        layers = []
        while not cursor.done():
            cursor.expect("+")
            key = cursor.take()
            if key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                params[key] = (cursor.number(), cursor.number())
            elif key in ("ENCLOSURE", "OFFSET"):
                params[key] = tuple(cursor.number() for _ in range(4))
            elif key == "LAYERS":
                params[key] = [cursor.take(), cursor.take(), cursor.take()]
            elif key in ("VIARULE", "PATTERN"):
                cursor.take()
            elif key == "RECT":
                layer = cursor.take()
                if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                    cursor.take(), cursor.take(), cursor.take()
                a = cursor.point()
                b = cursor.point()
                shapes.append((layer, normal(*a, *b)))
                layers.append(layer)
            elif key == "POLYGON":
                layer = cursor.take()
                if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                    cursor.take(), cursor.take(), cursor.take()
                points = []
                while cursor.peek() == "(":
                    points.append(cursor.point())
                shapes.extend((layer, rect) for rect in polygon_rects(points, where))
                layers.append(layer)
            else:
                raise InputError(f"{where}: unknown via keyword {key}")
        if params:
            if "ROWCOL" in params:
                params["ROWCOL"] = (int(params["ROWCOL"][0]), int(params["ROWCOL"][1]))
            rule_shapes, rule_layers = rule_via_rects(params, 1.0, where)
            shapes.extend(rule_shapes)
            layers = list(rule_layers)
        self.vias[name] = {"shapes": shapes, "layers": layers}

    # PINS section
    def read_pin(self, cursor):
        cursor.expect("-")
        name = cursor.take()
        where = f"{cursor.where} pin {name}"
        net = name
        ports = [[]]
        placements = [None]
        while not cursor.done():
            cursor.expect("+")
            key = cursor.take()
            if key == "NET":
                net = cursor.take()
            elif key == "PORT":
                if ports[-1] or placements[-1]:
                    ports.append([])
                    placements.append(None)
            elif key == "LAYER":
                layer = cursor.take()
                while cursor.peek() != "(":
                    cursor.take()
                    cursor.take()
                a = cursor.point()
                b = cursor.point()
                ports[-1].append((layer, [normal(*a, *b)]))
            elif key == "POLYGON":
                layer = cursor.take()
                while cursor.peek() != "(":
                    cursor.take()
                    cursor.take()
                points = []
                while cursor.peek() == "(":
                    points.append(cursor.point())
                ports[-1].append((layer, polygon_rects(points, where)))
            elif key == "VIA":
                via_name = cursor.take()
                while cursor.peek() != "(":
                    cursor.take()
                    cursor.take()
                x, y = cursor.point()
                for layer, rect in self.via(via_name, where)["shapes"]:
                    ports[-1].append((layer, [placed(rect, "N", x, y)]))
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y = cursor.point()
                placements[-1] = (cursor.take(), x, y)
            elif key in PIN_SKIPPED:
                while not cursor.done() and cursor.peek() != "+":
                    cursor.take()
            else:
                raise InputError(f"{where}: unknown pin keyword {key}")
        for shapes, placement in zip(ports, placements):
            on_layer = [entry for entry in shapes if entry[0] in self.layers]
            if on_layer and placement is None:
                raise InputError(f"{where}: {on_layer[0][0]} pin shape without a placement")
            for layer, rects in on_layer:
                orient, x, y = placement
                for rect in rects:
                    self.add(layer, placed(rect, orient, x, y), net, where)

    # Wiring of NETS and SPECIALNETS
    def read_wiring(self, cursor, net, special, where, rule):
        """Reads one wiring block after ROUTED, FIXED, COVER or SHIELD."""
        while True:
            layer = cursor.take()
            width = None
            if special:
                width = cursor.number()
            else:
                width = self.rules.get(rule, {}).get(layer)
                if width is None:
                    if layer not in self.default_widths:
                        raise InputError(f"{where}: unknown routing layer {layer}")
                    width = self.default_widths[layer] * self.scale
            while cursor.peek() in ("TAPER", "TAPERRULE", "STYLE", "+", "MASK"):
                word = cursor.take()
                if word == "TAPER":
                    if not special:
                        width = self.default_widths.get(layer, 0) * self.scale
                elif word == "TAPERRULE":
                    rule_name = cursor.take()
                    width = self.rules.get(rule_name, {}).get(layer, width)
                elif word == "MASK":
                    cursor.take()
                elif word == "STYLE":
                    raise InputError(f"{where}: wire STYLE is not supported")
                else:
                    key = cursor.take()
                    if key == "SHAPE":
                        cursor.take()
                    elif key == "STYLE":
                        raise InputError(f"{where}: wire STYLE is not supported")
                    elif key == "MASK":
                        cursor.take()
                    else:
                        cursor.index -= 2
                        break
            self.read_path(cursor, layer, width, net, special, where)
            if cursor.peek() == "NEW":
                cursor.take()
                continue
            return

    def read_path(self, cursor, layer, width, net, special, where):
        if cursor.peek() != "(":
            raise InputError(f"{where}: wiring on {layer} has no routing point")
        last = None
        last_extension = None
        while not cursor.done():
            token = cursor.peek()
            if token == "(":
                cursor.take()
                x = cursor.take()
                y = cursor.take()
                extension = None
                if cursor.peek() != ")":
                    extension = cursor.number()
                cursor.expect(")")
                try:
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                except (TypeError, ValueError):
                    raise InputError(f"{where}: bad routing point")
                if extension is None:
                    extension = 0.0 if special else width / 2
                if last is not None:
                    self.segment(layer, width, last, last_extension, (x, y), extension, net, where)
                last = (x, y)
                last_extension = extension
            elif token == "MASK":
                cursor.take()
                cursor.take()
            elif token == "VIRTUAL":
                cursor.take()
                last = cursor.point()
                last_extension = 0.0 if special else width / 2
            elif token == "RECT" and not special:
                cursor.take()
                cursor.expect("(")
                values = [cursor.number() for _ in range(4)]
                cursor.expect(")")
                if last is None:
                    raise InputError(f"{where}: RECT before any routing point")
                self.add(layer, normal(last[0] + values[0], last[1] + values[1],
                                       last[0] + values[2], last[1] + values[3]), net, where)
            elif token in ("NEW", "+", ";") or token is None:
                return
            else:
                name = cursor.take()
                if last is None:
                    raise InputError(f"{where}: via {name} before any routing point")
                orient = "N"
                if cursor.peek() in ORIENTS:
                    orient = cursor.take()
                repeat = None
                if cursor.peek() == "DO":
                    cursor.take()
                    columns = cursor.number()
                    cursor.expect("BY")
                    rows = cursor.number()
                    cursor.expect("STEP")
                    repeat = (columns, rows, cursor.number(), cursor.number())
                layers = self.place_via(name, orient, last[0], last[1], net, where, repeat)
                metals = [entry for entry in layers if entry in self.default_widths]
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if metals[0] == layer else metals[0]

    def segment(self, layer, width, start, start_extension, end, end_extension, net, where):
        if layer not in self.layers:
            return
        (x1, y1), (x2, y2) = start, end
        half = width / 2
        if y1 == y2 and x1 == x2:
            self.add(layer, (x1 - half, y1 - half, x1 + half, y1 + half), net, where)
        elif y1 == y2:
            if x1 > x2:
                x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
            self.add(layer, (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half), net, where)
        elif x1 == x2:
            if y1 > y2:
                y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
            self.add(layer, (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension), net, where)
        else:
            raise InputError(f"{where}: diagonal {layer} wire")

    def read_net(self, cursor, special):
        cursor.expect("-")
        net = cursor.take()
        where = f"{cursor.where} net {net}"
        rule = None
        while not cursor.done() and cursor.peek() != "+":
            if cursor.peek() == "(":
                while cursor.take() != ")":
                    pass
            elif cursor.peek() == "MUSTJOIN":
                raise InputError(f"{where}: MUSTJOIN is not supported")
            else:
                raise InputError(f"{where}: unexpected '{cursor.peek()}' in the connections")
        position = cursor.index
        while not cursor.done():
            if cursor.take() == "NONDEFAULTRULE":
                rule = cursor.take()
        cursor.index = position
        while not cursor.done():
            cursor.expect("+")
            key = cursor.take()
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if cursor.peek() == "+":
                    continue
                self.read_wiring(cursor, net, special and key != "NOSHIELD", where, rule)
            elif key == "SHIELD":
                cursor.take()
                self.read_wiring(cursor, net, True, where, rule)
            elif key == "RECT":
                layer = cursor.take()
                if cursor.peek() == "+":
                    cursor.take(), cursor.take(), cursor.take()
                a = cursor.point()
                b = cursor.point()
                self.add(layer, normal(*a, *b), net, where)
            elif key == "POLYGON":
                layer = cursor.take()
                if cursor.peek() == "+":
                    cursor.take(), cursor.take(), cursor.take()
                points = []
                while cursor.peek() == "(":
                    points.append(cursor.point())
                for rect in polygon_rects(points, where):
                    self.add(layer, rect, net, where)
            elif key == "VIA":
                name = cursor.take()
                if cursor.peek() == "+":
                    cursor.take(), cursor.take(), cursor.take()
                orient = cursor.take() if cursor.peek() in ORIENTS else "N"
                while cursor.peek() == "(":
                    x, y = cursor.point()
                    self.place_via(name, orient, x, y, net, where)
            elif key == "SUBNET":
                raise InputError(f"{where}: SUBNET is not supported")
            elif key in NET_SKIPPED:
                skipped = []
                while not cursor.done() and cursor.peek() != "+":
                    skipped.append(cursor.take())
                if LAYER in skipped and key != "WIDTH":
                    raise InputError(f"{where}: TopMetal2 in + {key} is not understood")
            else:
                raise InputError(f"{where}: unknown net keyword {key}")

    def read_fill(self, cursor):
        cursor.expect("-")
        key = cursor.take()
        where = f"{cursor.where} fill"
        if key == "VIA":
            name = cursor.take()
            while cursor.peek() == "+":
                cursor.take(), cursor.take(), cursor.take()
            while cursor.peek() == "(":
                x, y = cursor.point()
                self.place_via(name, "N", x, y, "fill", where)
            return
        if key != "LAYER":
            raise InputError(f"{where}: unknown fill keyword {key}")
        layer = cursor.take()
        while not cursor.done():
            word = cursor.take()
            if word == "+":
                cursor.take()
                if cursor.peek() not in ("RECT", "POLYGON"):
                    cursor.take()
            elif word == "RECT":
                a = cursor.point()
                b = cursor.point()
                self.add(layer, normal(*a, *b), "fill", where)
            elif word == "POLYGON":
                points = []
                while cursor.peek() == "(":
                    points.append(cursor.point())
                for rect in polygon_rects(points, where):
                    self.add(layer, rect, "fill", where)
            else:
                raise InputError(f"{where}: unexpected '{word}'")


def read_def(path, lef_vias, lef_widths, layers=(LAYER,), sections=("VIAS", "PINS", "SPECIALNETS", "NETS", "FILLS", "NONDEFAULTRULES")):
    design = Design(lef_vias, lef_widths, layers)
    sections = set(sections)
    section = None
    buffer = []
    start_line = 0
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    seen = set()
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    design.scale = float(words[3])
                elif words[0] in sections:
                    if design.scale is None:
                        raise InputError(f"{path}: no UNITS before {words[0]}")
                    section = words[0]
                    seen.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section and not buffer:
                section = None
                continue
            if not buffer:
                start_line = number
            buffer.append(line)
            if words[-1] != ";":
                continue
            text = "".join(buffer)
            buffer = []
            if section == "NETS" and not design.reaches_tm2(text):
                design.statements["NETS with no TopMetal2, not parsed"] += 1
                continue
            cursor = Cursor(TOKEN.findall(text), f"{path}:{start_line}")
            if cursor.tokens[-1] != ";":
                raise InputError(f"{cursor.where}: statement does not end with ';'")
            cursor.tokens.pop()
            if section == "VIAS":
                design.read_via(cursor)
            elif section == "PINS":
                design.read_pin(cursor)
            elif section == "SPECIALNETS":
                design.read_net(cursor, special=True)
            elif section == "NETS":
                design.read_net(cursor, special=False)
            elif section == "FILLS":
                design.read_fill(cursor)
            elif section == "NONDEFAULTRULES":
                read_rule(design, cursor)
            design.statements[section] += 1
    if section is not None or buffer:
        raise InputError(f"{path}: section {section} is not closed")
    for needed in ({"SPECIALNETS", "NETS", "PINS"} & sections):
        if needed not in seen:
            raise InputError(f"{path}: no {needed} section")
    return design


def read_rule(design, cursor):
    cursor.expect("-")
    name = cursor.take()
    while not cursor.done():
        cursor.expect("+")
        key = cursor.take()
        if key == "LAYER":
            layer = cursor.take()
            values = {}
            while not cursor.done() and cursor.peek() != "+":
                word = cursor.take()
                values[word] = cursor.take()
            if "WIDTH" in values:
                design.rules[name][layer] = float(values["WIDTH"])
        else:
            while not cursor.done() and cursor.peek() != "+":
                cursor.take()


# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------
def groups_of(shapes):
    """Joins shapes that touch or overlap into one polygon each."""
    parent = list(range(len(shapes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    order = sorted(range(len(shapes)), key=lambda index: shapes[index][0][0])
    active = []
    for index in order:
        rect = shapes[index][0]
        active = [other for other in active if shapes[other][0][2] >= rect[0]]
        for other in active:
            box = shapes[other][0]
            if box[0] <= rect[2] and rect[0] <= box[2] and box[1] <= rect[3] and rect[1] <= box[3]:
                parent[root(index)] = root(other)
        active.append(index)
    return [root(index) for index in range(len(shapes))]


def union_length(intervals):
    total = 0.0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def check(shapes, scale):
    group = groups_of(shapes)
    shorts = {}
    nets_of = defaultdict(set)
    for index, (_, net, _) in enumerate(shapes):
        nets_of[group[index]].add(net)
    for key, nets in nets_of.items():
        real = nets - {"fill"}
        if len(real) > 1:
            shorts[key] = sorted(real)

    wide_limit = WIDE_UM * scale
    space_limit = SPACING_UM * scale
    run_limit = RUN_LENGTH_UM * scale
    search = SEARCH_UM * scale
    pairs = 0
    smallest = None
    facing = defaultdict(list)
    order = sorted(range(len(shapes)), key=lambda index: shapes[index][0][0])
    active = []
    for index in order:
        a = shapes[index][0]
        active = [other for other in active if shapes[other][0][2] + search >= a[0]]
        for other in active:
            if group[other] == group[index]:
                continue
            b = shapes[other][0]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x > search or gap_y > search:
                continue
            pairs += 1
            if gap_x < 0 and gap_y > 0:
                gap, low, high, axis = gap_y, max(a[0], b[0]), min(a[2], b[2]), "y"
            elif gap_y < 0 and gap_x > 0:
                gap, low, high, axis = gap_x, max(a[1], b[1]), min(a[3], b[3]), "x"
            else:
                continue
            wide = min(a[2] - a[0], a[3] - a[1]) > wide_limit or min(b[2] - b[0], b[3] - b[1]) > wide_limit
            if not wide:
                continue
            run = high - low
            if run > run_limit and (smallest is None or gap < smallest[0]):
                smallest = (gap, run, index, other, axis, low, high)
            if gap < space_limit:
                key = (min(group[index], group[other]), max(group[index], group[other]), axis)
                facing[key].append((gap, low, high, index, other))
        active.append(index)

    violations = []
    for key, runs in facing.items():
        length = union_length([(low, high) for _, low, high, _, _ in runs])
        if length > run_limit:
            gap, low, high, index, other = min(runs)
            violations.append((gap, length, index, other, key[2], low, high))
    violations.sort()
    return group, shorts, pairs, smallest, violations


def location(shapes, scale, index, other, axis, low, high):
    a, b = shapes[index][0], shapes[other][0]
    middle = (low + high) / 2
    if axis == "y":
        edge = (min(a[3], b[3]) + max(a[1], b[1])) / 2
        x, y = middle, edge
    else:
        edge = (min(a[2], b[2]) + max(a[0], b[0])) / 2
        x, y = edge, middle
    return f"({x / scale:.2f}, {y / scale:.2f}) um between {shapes[index][1]} and {shapes[other][1]}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing on a routed DEF")
    parser.add_argument("def_file", metavar="DEF")
    default_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                               "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--lef", default=default_lef, help="technology LEF, for vias and wire widths")
    parser.add_argument("--report", help="also write the result to this file")
    arguments = parser.parse_args()

    try:
        lef_vias, lef_widths = read_lef(arguments.lef)
        design = read_def(arguments.def_file, lef_vias, lef_widths)
    except InputError as error:
        print(f"TopMetal2 spacing: ERROR: {error}")
        print("TopMetal2 spacing: FAIL (input not read)")
        return 2

    scale = design.scale
    shapes = design.shapes
    lines = [f"TopMetal2 spacing on {arguments.def_file}"]
    if not shapes:
        lines.append("no TopMetal2 shape found")
        lines.append("TopMetal2 spacing: FAIL (nothing to check)")
        print("\n".join(lines))
        return 2

    group, shorts, pairs, smallest, violations = check(shapes, scale)
    wide = sum(1 for rect, _, _ in shapes if min(rect[2] - rect[0], rect[3] - rect[1]) > WIDE_UM * scale)
    by_net = defaultdict(int)
    for _, net, _ in shapes:
        by_net[net] += 1
    nets = ", ".join(f"{net} {count}" for net, count in sorted(by_net.items()))
    counts = ", ".join(f"{section} {count}" for section, count in sorted(design.statements.items()))
    lines.append(f"statements read: {counts}")
    lines.append(f"rule: wider than {WIDE_UM:g} um, run over {RUN_LENGTH_UM:g} um, spacing at least {SPACING_UM:g} um")
    lines.append(f"shapes: {len(shapes)} ({nets}), {wide} wider than {WIDE_UM:g} um, {len(set(group))} polygons")
    lines.append(f"pairs examined: {pairs} (shapes of different polygons within {SEARCH_UM:g} um)")
    if smallest:
        gap, run, index, other, axis, low, high = smallest
        lines.append(f"smallest spacing of a wide line over a run of more than {RUN_LENGTH_UM:g} um: "
                     f"{gap / scale:.2f} um over {run / scale:.2f} um at "
                     f"{location(shapes, scale, index, other, axis, low, high)}")
    else:
        lines.append(f"smallest spacing of a wide line: no pair runs beside another for "
                     f"{RUN_LENGTH_UM:g} um within {SEARCH_UM:g} um")
    for key, nets in shorts.items():
        rect = shapes[key][0]
        lines.append(f"short: nets {' and '.join(nets)} touch on TopMetal2 near "
                     f"({rect[0] / scale:.2f}, {rect[1] / scale:.2f}) um")
    for gap, length, index, other, axis, low, high in violations:
        lines.append(f"violation: {gap / scale:.2f} um over {length / scale:.2f} um at "
                     f"{location(shapes, scale, index, other, axis, low, high)}")
    failed = bool(shorts or violations)
    lines.append(f"TopMetal2 spacing: {'FAIL' if failed else 'PASS'}"
                 f" ({len(violations)} violations, {len(shorts)} shorts)")
    print("\n".join(lines))
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
