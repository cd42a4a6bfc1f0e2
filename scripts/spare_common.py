# ----------------------------------------------------------------------------
# spare_common.py  Layout, units and distances for the spare scripts
# ----------------------------------------------------------------------------
import math
import re
from collections import defaultdict

import numpy

from check_floorplan import Def, InputError, box_of, read_lef_sizes, tcl_words, unescape
from unit_cells import assign_units, unit_of_name

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+?)(?:_(\d+))?$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def words(settings, name):
    value = settings[name]
    return value if isinstance(value, list) else tcl_words(value)


def cluster_mix(settings):
    entries = words(settings, "spare_cluster")
    if len(entries) % 3:
        raise InputError("spare_cluster holds kind, master and count triples")
    return [(entries[i], entries[i + 1], int(entries[i + 2])) for i in range(0, len(entries), 3)]


def distance_settings(settings):
    try:
        return {
            "reach": float(settings["spare_reach"]),
            "control_reach": float(settings["spare_control_reach"]),
            "control_count": int(settings["spare_control_count"]),
            "margin": float(settings["spare_margin"]),
            "bin": float(settings["spare_bin"]),
            "spread": float(settings["spare_control_spread"]),
        }
    except (KeyError, ValueError) as error:
        raise InputError(f"spare distance setting missing or not a number: {error}")


def control_units(settings):
    return set(words(settings, "spare_control_units"))


def cluster_cells(settings):
    """Kind, master and index of every cell of a cluster, tie cells last."""
    cells = []
    for kind, master, count in cluster_mix(settings):
        cells += [(kind, master, index) for index in range(count)]
    cells.append(("tielo", settings["spare_tie_low"], 0))
    cells.append(("tiehi", settings["spare_tie_high"], 0))
    return cells


# A cluster stands on two rows. Each cell in turn goes to the row that is
# shorter so far, the lower one on a tie, as flow/spares.tcl places them.
def cluster_footprint(settings, sizes):
    widths = [0.0, 0.0]
    for kind, master, index in cluster_cells(settings):
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        row = 0 if widths[0] <= widths[1] else 1
        widths[row] += sizes[master][0]
    return max(widths), 2 * sizes[settings["spare_tie_low"]][1]


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_macro_pins(paths, masters):
    """Centre of each signal pin's first shape, by master and pin."""
    pins, current, pin, use = defaultdict(dict), None, None, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = words[1] if words[1] in masters else None
                elif current and words[0] == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif current and pin and words[0] == "USE":
                    use = words[1]
                elif current and pin and words[0] == "RECT" and use == "SIGNAL" and pin not in pins[current]:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    pins[current][pin] = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
                elif current and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


class Layout:
    def __init__(self, path, settings):
        platform = settings["platform_dir"]
        lefs = [f"{platform}/lef/sg13g2_stdcell.lef", f"{platform}/lef/{settings['bank_master']}.lef",
                f"{settings['sram_dir']}/lef/{settings['buffer_master']}.lef"]
        self.sizes, self.directions = read_lef_sizes(lefs)
        self.design = Def(path)
        self.macro_masters = {settings["bank_master"], settings["buffer_master"]}
        unknown = sorted({master for master, *_ in self.design.components.values() if master not in self.sizes})
        if unknown:
            raise InputError(f"no LEF size for {', '.join(unknown[:5])}")
        unplaced = [name for name, component in self.design.components.items() if component[1] is None]
        if unplaced:
            raise InputError(f"{len(unplaced)} components are not placed, {unescape(unplaced[0])} first")
        self.boxes = {name: box_of(component, self.sizes) for name, component in self.design.components.items()}
        self.masters = {name: component[0] for name, component in self.design.components.items()}
        self.macros = [name for name, master in self.masters.items() if master in self.macro_masters]
        if not self.macros:
            raise InputError("the DEF holds no macro")
        if not self.design.rows:
            raise InputError("the DEF holds no row")
        self.halo = float(settings["macro_halo"])
        xs = [row[0] for row in self.design.rows] + [row[2] for row in self.design.rows]
        ys = [row[1] for row in self.design.rows]
        self.row_height = self.sizes[settings["spare_tie_low"]][1]
        self.core = (min(xs), min(ys), max(xs), max(ys) + self.row_height)
        self.keepouts = [(box[0] - self.halo, box[1] - self.halo, box[2] + self.halo, box[3] + self.halo)
                         for box in (self.boxes[name] for name in self.macros)]
        self.keepouts += [box for kind, box in self.design.blockages if kind == "PLACEMENT"]
        self.macro_pins = read_macro_pins(lefs[1:], self.macro_masters)

    def macro_pin_points(self, name):
        """Where the macro's signal pins lie on the die."""
        master, x, y, orient = self.design.components[name]
        width, height = self.sizes[master]
        points = []
        for px, py in self.macro_pins.get(master, {}).values():
            if orient in ("S", "FN"):
                px = width - px
            if orient in ("S", "FS"):
                py = height - py
            points.append((x + px, y + py))
        return points

    def region_at(self, x, y):
        for name, boxes in self.design.regions.items():
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return name
        return None


def read_layout(path, settings):
    return Layout(path, settings)


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
class DefNetlist:
    """The DEF's components and nets in the form that unit_cells reads."""

    def __init__(self, layout):
        self.cells = {unescape(name): master for name, master in layout.masters.items() if not PHYSICAL.match(master)}
        self.pins = defaultdict(list)
        self.ports = set()
        for net, (connections, wires, entry) in layout.design.nets.items():
            net = unescape(net)
            for owner, pin in connections:
                if owner == "PIN":
                    self.ports.add(net)
                elif unescape(owner) in self.cells:
                    self.pins[unescape(owner)].append((pin, [net]))


def wrapper_of(settings):
    wrapper = settings.get("spare_wrapper", "")
    return f"{wrapper}." if wrapper else ""


def layout_units(layout, settings):
    wrapper = wrapper_of(settings)
    netlist = DefNetlist(layout)
    directions = dict(layout.directions)
    _, cell_units, _ = assign_units(netlist, directions, layout.macro_masters, wrapper)
    return {name: unit for name, (unit, how) in cell_units.items()}


def legal_point(layout, x, y):
    """A globally placed cell may stand over a macro's halo, where detailed
    placement will not leave it. It is taken to the nearest edge of the
    keep-out that lies clear of every other one."""
    for keep in layout.keepouts:
        if keep[0] < x < keep[2] and keep[1] < y < keep[3]:
            edges = [(x - keep[0], keep[0] - 0.5, y), (keep[2] - x, keep[2] + 0.5, y),
                     (y - keep[1], x, keep[1] - 0.5), (keep[3] - y, x, keep[3] + 0.5)]
            for _, edge_x, edge_y in sorted(edges):
                core = layout.core
                if core[0] < edge_x < core[2] and core[1] < edge_y < core[3] and \
                        not any(other[0] < edge_x < other[2] and other[1] < edge_y < other[3] for other in layout.keepouts):
                    return edge_x, edge_y
    return x, y


def demand_cells(layout, units, spares, legalize=False):
    """Logic cells with their centres and units. Spare cells count only when
    asked for, and fill, decap and antenna cells never."""
    cells = []
    for name, master in layout.masters.items():
        if master in layout.macro_masters or PHYSICAL.match(master):
            continue
        plain = unescape(name)
        if SPARE_NAME.match(plain) and not spares:
            continue
        box = layout.boxes[name]
        x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        if legalize:
            x, y = legal_point(layout, x, y)
        cells.append((plain, x, y, units.get(plain, "other")))
    return cells


# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
class Grid:
    """Points in square buckets, for searches by distance."""

    def __init__(self, points, bucket):
        self.points = points
        self.bucket = bucket
        self.buckets = defaultdict(list)
        for index, (x, y) in enumerate(points):
            self.buckets[(int(x // bucket), int(y // bucket))].append(index)

    def within(self, x, y, radius):
        reach = int(math.ceil(radius / self.bucket))
        column, row = int(x // self.bucket), int(y // self.bucket)
        found = []
        for i in range(column - reach, column + reach + 1):
            for j in range(row - reach, row + reach + 1):
                for index in self.buckets.get((i, j), ()):
                    px, py = self.points[index]
                    if (px - x) ** 2 + (py - y) ** 2 <= radius * radius:
                        found.append(index)
        return found


class Sites:
    def __init__(self, centres):
        self.centres = centres
        self.grid = Grid(centres, 50.0)

    def within(self, x, y, radius):
        return [self.centres[index] for index in self.grid.within(x, y, radius)]

    def nearest(self, x, y, radius):
        found = self.within(x, y, radius)
        if not found:
            return None
        return min(found, key=lambda site: ((site[0] - x) ** 2 + (site[1] - y) ** 2, site))


# A site is the centre of a cluster footprint on a lattice of two rows by
# 10 um, clear of macros with their halos and of placement blockages, on
# rows, and either inside one region or outside every region.
def free_sites(layout, settings, width, height):
    rows = defaultdict(list)
    for x0, y0, x1, _ in layout.design.rows:
        rows[round(y0, 3)].append((x0, x1))
    row_ys = sorted(rows)
    step = float(settings["spare_site_step"])
    clearance = float(settings["spare_clearance"])
    regions = [box for boxes in layout.design.regions.values() for box in boxes]
    centres = []
    for index in range(0, len(row_ys) - 1, 2):
        y0 = row_ys[index]
        if abs(row_ys[index + 1] - y0 - layout.row_height) > 1e-3:
            continue
        spans = [(max(a[0], b[0]), min(a[1], b[1])) for a in rows[y0] for b in rows[row_ys[index + 1]]
                 if max(a[0], b[0]) < min(a[1], b[1])]
        for x_start, x_end in spans:
            x = x_start + clearance
            while x + width + clearance <= x_end:
                box = (x - clearance, y0 - clearance, x + width + clearance, y0 + height + clearance)
                blocked = any(box[0] < keep[2] and keep[0] < box[2] and box[1] < keep[3] and keep[1] < box[3]
                              for keep in layout.keepouts)
                if not blocked:
                    straddles = any(box[0] < region[2] and region[0] < box[2] and box[1] < region[3]
                                    and region[1] < box[3] and not (region[0] <= box[0] and box[2] <= region[2]
                                                                    and region[1] <= box[1] and box[3] <= region[3])
                                    for region in regions)
                    if not straddles:
                        centres.append((round(x + width / 2.0, 3), round(y0 + height / 2.0, 3)))
                x += step
    if not centres:
        raise InputError("no free site for a spare cluster")
    return Sites(centres)


# ----------------------------------------------------------------------------
# Demand bins
# ----------------------------------------------------------------------------
class Bins:
    """Points of the standard-cell area on a square lattice, where any logic
    cell may end up once placement, the tree and repair have moved it. A
    point within the control spread of a control unit's cell is a control
    point."""

    def __init__(self, layout, cells, controls, size, spread, wrapper=""):
        seeds = [(x, y) for name, x, y, unit in cells if unit in controls]
        for name in layout.macros:
            if unit_of_name(unescape(name), wrapper) in controls:
                seeds += layout.macro_pin_points(name)
        control_grid = Grid(seeds, 50.0)
        spans = defaultdict(list)
        for x0, y0, x1, _ in layout.design.rows:
            spans[int(y0 // size)].append((y0, x0, x1))
        self.points, self.control = [], []
        core = layout.core
        y = core[1] + size / 2.0
        while y < core[3]:
            for y0, x0, x1 in spans.get(int((y - layout.row_height) // size), []) + spans.get(int(y // size), []):
                if not y0 <= y < y0 + layout.row_height:
                    continue
                x = core[0] + size / 2.0
                while x < x1:
                    if x >= x0 and not any(keep[0] < x < keep[2] and keep[1] < y < keep[3] for keep in layout.keepouts):
                        self.points.append((x, y))
                        self.control.append(bool(control_grid.within(x, y, spread)))
                    x += size
            y += size
        if not self.points:
            raise InputError("no free point of the standard-cell area")
        self.grid = Grid(self.points, 50.0)
        self.x = numpy.array([point[0] for point in self.points])
        self.y = numpy.array([point[1] for point in self.points])
        self.control = numpy.array(self.control, dtype=bool)

    def within(self, x, y, radius):
        """Indices of the points within the radius, and their distances."""
        reach = int(math.ceil(radius / self.grid.bucket))
        column, row = int(x // self.grid.bucket), int(y // self.grid.bucket)
        found = [index for i in range(column - reach, column + reach + 1) for j in range(row - reach, row + reach + 1)
                 for index in self.grid.buckets.get((i, j), ())]
        found = numpy.array(found, dtype=numpy.int64)
        distances = numpy.hypot(self.x[found] - x, self.y[found] - y)
        keep = distances <= radius
        return found[keep], distances[keep]

    def has_cells(self, x, y, half):
        return any(abs(px - x) <= half and abs(py - y) <= half for px, py in
                   (self.points[i] for i in self.grid.within(x, y, half * 1.5)))

    def has_control(self, x, y, half):
        return any(abs(self.points[i][0] - x) <= half and abs(self.points[i][1] - y) <= half and self.control[i]
                   for i in self.grid.within(x, y, half * 1.5))

    def control_box(self):
        points = [point for point, control in zip(self.points, self.control) if control]
        if not points:
            raise InputError("no cell of a control unit")
        return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points),
                max(p[1] for p in points))
