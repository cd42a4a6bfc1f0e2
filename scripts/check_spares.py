#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py  Spare clusters against their sites and rules
# ----------------------------------------------------------------------------
"""Holds the spare clusters of a placed or final DEF to the planned sites,
the distance rules and the tie, chain and clock rules.

Exits 0 when every rule holds, 1 on any miss, and 2 when an input can't be
read or parsed.
"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import InputError, Report, read_settings, unescape
from l_utilization import notch_of
from spare_common import (PHYSICAL, SPARE_NAME, cluster_cells, control_units, demand_cells, distance_settings,
                          layout_units, read_layout, Grid)

TIE_PINS = {"tielo": "L_LO", "tiehi": "L_HI"}
CLOCK_PASS = {"sg13g2_buf": ("A", "X"), "sg13g2_inv": ("A", "Y")}


def family(master):
    return re.sub(r"_\d+$", "", master)


def read_sites(path):
    sites = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise InputError(f"site line not understood: {line.strip()}")
            sites[int(words[0])] = (float(words[1]), float(words[2]), words[3])
    if not sites:
        raise InputError(f"{path} lists no site")
    return sites


def read_chains(path):
    chained = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise InputError(f"chain file line not understood: {line.strip()}")
            chained[words[3]] = (int(words[0]), words[1])
    return chained


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Connections:
    def __init__(self, layout):
        self.net_of = {}
        self.pins_of = {}
        for net, (connections, wires, entry) in layout.design.nets.items():
            pins = [(unescape(owner) if owner != "PIN" else "PIN", pin) for owner, pin in connections]
            self.pins_of[net] = pins
            for pin in pins:
                self.net_of[pin] = net
        self.masters = {unescape(name): master for name, master in layout.masters.items()}
        self.directions = layout.directions

    def direction(self, cell, pin):
        return self.directions.get((self.masters[cell], pin))

    def driver(self, net):
        drivers = [(owner, pin) for owner, pin in self.pins_of.get(net, [])
                   if owner == "PIN" or self.direction(owner, pin) == "OUTPUT"]
        return drivers

    def tie_kind(self, net):
        """The kind of tie cell that alone drives the net, or None."""
        drivers = self.driver(net) if net else []
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            return None
        owner, pin = drivers[0]
        for kind, tie_pin in TIE_PINS.items():
            match = SPARE_NAME.match(owner)
            if pin == tie_pin and match and match.group(2) == kind:
                return kind, int(match.group(1))
        return None

    def clock_root(self, cell, pin, limit=64):
        """The port that a clock pin reaches back through buffers and
        inverters, and the master of the cell that drives it."""
        net = self.net_of.get((cell, pin))
        first = None
        for _ in range(limit):
            if net is None:
                return None, first
            drivers = self.driver(net)
            if len(drivers) != 1:
                return None, first
            owner, out_pin = drivers[0]
            if owner == "PIN":
                return out_pin, first or "port"
            master = self.masters[owner]
            first = first or master
            passing = [pins for prefix, pins in CLOCK_PASS.items() if master.startswith(prefix)]
            if not passing or out_pin != passing[0][1]:
                return None, first
            net = self.net_of.get((owner, passing[0][0]))
        return None, first


def gate_use(layout, links, plain, master):
    """A spare gate is used once its output drives a net with a load. Gives
    the state, the driven net and the net of every pin."""
    pins = [(pin, direction) for (cell_master, pin), direction in layout.directions.items()
            if cell_master == master and pin not in ("VDD", "VSS")]
    nets = {pin: links.net_of.get((plain, pin)) for pin, _ in pins}
    for pin, direction in pins:
        net = nets[pin]
        if direction == "OUTPUT" and net is not None and any(other != (plain, pin) for other in links.pins_of.get(net, [])):
            return "used", net, nets
    tied = all(links.tie_kind(nets[pin]) is not None for pin, direction in pins if direction == "INPUT")
    return ("free" if tied else "untied"), None, nets


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(layout, settings, sites, chains, tree, report):
    rules = distance_settings(settings)
    links = Connections(layout)
    # Repair may give a spare flop a stronger drive for its scan output, so a
    # cell counts by its master's family
    expected = Counter((kind, family(master)) for kind, master, index in cluster_cells(settings))
    kinds_expected = Counter(kind for kind, master, index in cluster_cells(settings))
    masters_of_kind = {kind: master for kind, master, index in cluster_cells(settings)}

    # Clusters
    members = defaultdict(list)
    strays = []
    for name, master in layout.masters.items():
        plain = unescape(name)
        match = SPARE_NAME.match(plain)
        if not plain.startswith("spare_"):
            continue
        if not match:
            strays.append(plain)
            continue
        members[int(match.group(1))].append((plain, match.group(2), master))
    whole, broken = [], []
    for cluster in sorted(set(sites) | set(members)):
        found = Counter((kind, family(master)) for _, kind, master in members.get(cluster, []))
        if cluster in sites and found == expected:
            whole.append(cluster)
        else:
            reason = "not planned" if cluster not in sites else \
                "missing" if not found else f"holds {sum(found.values())} of {sum(expected.values())} cells"
            broken.append(f"cluster {cluster} {reason}")
    report.result("clusters whole", not broken and not strays,
                  f"{len(whole)} of {len(sites)} planned clusters whole, {len(broken)} broken, "
                  f"{len(strays)} spare names outside the scheme" + (f"; {broken[0]}" if broken else "")
                  + (f"; {strays[0]}" if strays else ""))

    # Cells of each kind
    kinds = Counter(kind for cluster in members.values() for _, kind, _ in cluster)
    drives = Counter(master for cluster in members.values() for _, kind, master in cluster if kind == "flop")
    total = sum(kinds.values())
    print(f"INFO  spare cells           {total} in {len(members)} clusters: "
          + ", ".join(f"{kinds[kind]} {kind} ({masters_of_kind[kind]})" for kind in kinds_expected)
          + "; flops " + ", ".join(f"{count} {master}" for master, count in sorted(drives.items())))

    # Used spares
    used = {}
    for cluster in sorted(members):
        for plain, kind, master in sorted(members[cluster]):
            if kind in TIE_PINS or kind == "flop":
                continue
            use, driven, nets = gate_use(layout, links, plain, master)
            if use == "used":
                used[plain] = (kind, cluster, driven, nets)
    used_kinds = Counter(kind for kind, *_ in used.values())
    gates = sum(1 for cells_of in members.values() for _, kind, _ in cells_of if kind not in TIE_PINS and kind != "flop")
    print(f"INFO  used spares           {len(used)} of {gates} spare gates"
          + (": " + ", ".join(f"{used_kinds[kind]} {kind}" for kind in kinds_expected if used_kinds[kind]) if used else ""))
    for plain, (kind, cluster, driven, nets) in used.items():
        print(f"INFO  used {plain:<22} {kind:<6} cluster {cluster:<4} "
              + " ".join(f"{pin}={unescape(net) if net else '-'}" for pin, net in nets.items()))
    used_clusters = {cluster for kind, cluster, *_ in used.values()}

    # Boxes of whole clusters
    boxes = {}
    for cluster in whole:
        cell_boxes = [layout.boxes[name] for name, master in layout.masters.items()
                      if SPARE_NAME.match(unescape(name)) and int(SPARE_NAME.match(unescape(name)).group(1)) == cluster]
        boxes[cluster] = (min(b[0] for b in cell_boxes), min(b[1] for b in cell_boxes),
                          max(b[2] for b in cell_boxes), max(b[3] for b in cell_boxes))
    spread = max((max(box[2] - box[0], box[3] - box[1]) for box in boxes.values()), default=0.0)
    print(f"INFO  cluster extent        largest side {spread:.1f} um")

    # Clusters by region
    region_clusters = Counter()
    for cluster, box in boxes.items():
        centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        region_clusters[layout.region_at(*centre) or "outside regions"] += 1
    planned_regions = Counter(region if region != "-" else "outside regions" for _, _, region in sites.values())
    misplaced = [region for region in planned_regions if region_clusters[region] != planned_regions[region]]
    report.result("clusters by region", not misplaced and set(layout.design.regions) <= set(region_clusters),
                  ", ".join(f"{region} {region_clusters[region]}" for region in sorted(region_clusters))
                  + (f"; {misplaced[0]} has {region_clusters[misplaced[0]]} of {planned_regions[misplaced[0]]} planned"
                     if misplaced else "")
                  + "".join(f"; region {name} has none" for name in sorted(set(layout.design.regions) - set(region_clusters))))
    group_of = {}
    for group, (names, region) in layout.design.groups.items():
        for name in names:
            group_of[unescape(name)] = region
    outside_group = []
    for cluster in whole:
        region = sites[cluster][2]
        if region == "-":
            continue
        for plain, kind, master in members[cluster]:
            if group_of.get(plain) != region:
                outside_group.append(plain)
    report.result("region groups", not outside_group,
                  f"{sum(1 for c in whole if sites[c][2] != '-')} clusters inside regions, "
                  f"{len(outside_group)} of their cells outside the region's group"
                  + (f"; {outside_group[0]}" if outside_group else ""))

    # Distances
    # The distance rules judge the clusters as placed. A cluster that an ECO
    # drew on still holds its other cells, and its used ones are listed above.
    units = layout_units(layout, settings)
    controls = control_units(settings)
    cells = demand_cells(layout, units, spares=False)
    free_boxes = boxes
    print(f"INFO  distance clusters     {len(boxes)} whole clusters, {len(used_clusters & set(boxes))} of them "
          f"with used cells")
    corners = {cluster: [(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])]
               for cluster, box in free_boxes.items()}
    centres = list(free_boxes)
    grid = Grid([((free_boxes[c][0] + free_boxes[c][2]) / 2.0, (free_boxes[c][1] + free_boxes[c][3]) / 2.0)
                 for c in centres], 100.0)
    search = rules["reach"] + spread
    by_unit = defaultdict(lambda: {"cells": 0, "worst": 0.0, "where": None, "fewest": None, "serving": set()})
    far, close_short, count_short = [], [], []
    for name, x, y, unit in cells:
        # Past the search radius every cluster is measured, so that a cell
        # far from all of them still gets its true distance
        nearby = grid.within(x, y, search) or range(len(centres))
        distances = sorted(max(math.hypot(cx - x, cy - y) for cx, cy in corners[centres[index]])
                           for index in nearby)
        nearest = distances[0] if distances else math.inf
        entry = by_unit[unit]
        entry["cells"] += 1
        if nearest > entry["worst"]:
            entry["worst"], entry["where"] = nearest, (name, x, y)
        if unit in controls:
            within = sum(1 for distance in distances if distance <= rules["reach"])
            entry["fewest"] = within if entry["fewest"] is None else min(entry["fewest"], within)
            if nearest > rules["control_reach"]:
                close_short.append((nearest, name))
            if within < rules["control_count"]:
                count_short.append((within, name))
        elif nearest > rules["reach"]:
            far.append((nearest, name))
    print(f"INFO  unit                  cells  worst um   bar um  fewest within {rules['reach']:.0f} um")
    for unit in sorted(by_unit):
        entry = by_unit[unit]
        bar = rules["control_reach"] if unit in controls else rules["reach"]
        fewest = "" if entry["fewest"] is None else f"{entry['fewest']:>6}"
        print(f"INFO  {unit:<20} {entry['cells']:>6} {entry['worst']:>9.1f} {bar:>8.0f}  {fewest}")
    worst = max(far, default=(0.0, ""))
    report.result("reach", not far, f"{len(far)} logic cells beyond {rules['reach']:.0f} um of a whole cluster"
                  + (f", worst {worst[0]:.1f} um at {worst[1]}" if far else ""))
    worst = max(close_short, default=(0.0, ""))
    report.result("control reach", not close_short,
                  f"{len(close_short)} control cells beyond {rules['control_reach']:.0f} um of a whole cluster"
                  + (f", worst {worst[0]:.1f} um at {worst[1]}" if close_short else ""))
    fewest = min(count_short, default=(None, ""))
    report.result("control clusters", not count_short,
                  f"{len(count_short)} control cells with fewer than {rules['control_count']} whole clusters within "
                  f"{rules['reach']:.0f} um" + (f", fewest {fewest[0]} at {fewest[1]}" if count_short else ""))

    # Tied inputs and open outputs
    # The tie and open rules hold for unused gates. A used gate's input may
    # take a signal or stay on its tie, but never float.
    untied, floating, foreign = [], [], []
    for cluster, cells_of in members.items():
        for plain, kind, master in cells_of:
            for (cell_master, pin), direction in layout.directions.items():
                if cell_master != master or pin in ("VDD", "VSS"):
                    continue
                net = links.net_of.get((plain, pin))
                if kind in TIE_PINS:
                    if direction == "OUTPUT":
                        loads = [owner for owner, _ in links.pins_of.get(net, []) if owner != plain]
                        if not loads or any(not owner.startswith(f"spare_{cluster}_") for owner in loads):
                            foreign.append(f"{plain}/{pin}")
                    continue
                if kind == "flop":
                    wanted = {"D": "tielo", "RESET_B": "tiehi"}.get(pin)
                    if wanted is None:
                        continue
                    tie = links.tie_kind(net)
                    if tie is None or tie[0] != wanted:
                        untied.append(f"{plain}/{pin}")
                    continue
                if direction != "INPUT":
                    continue
                if plain in used:
                    if net is None or not links.driver(net):
                        floating.append(f"{plain}/{pin}")
                elif links.tie_kind(net) is None:
                    untied.append(f"{plain}/{pin}")
    report.result("inputs tied", not untied, f"{len(untied)} unused spare gate inputs, flop data or reset pins not tied"
                  + (f"; {untied[0]}" if untied else ""))
    report.result("used gate inputs", not floating, f"{len(floating)} inputs of the {len(used)} used spare gates "
                  "without a driven net" + (f"; {floating[0]}" if floating else ""))
    report.result("own ties", not foreign, f"{len(foreign)} tie cells that drive nothing or another cluster's cells"
                  + (f"; {foreign[0]}" if foreign else ""))

    # Chains and tree
    flops = [plain for cells_of in members.values() for plain, kind, _ in cells_of if kind == "flop"]
    off_chain = [name for name in flops if chains.get(name, (None, None))[1] != settings["scan_core_clock"]]
    enable = [name for name in flops if links.clock_root(name, "SCE")[0] != settings["scan_enable_port"]]
    report.result("flops chained", not off_chain and not enable,
                  f"{len(flops)} spare flops, {len(off_chain)} off the core chains, {len(enable)} without scan enable"
                  + (f"; {off_chain[0]}" if off_chain else ""))
    per_chain = Counter(chains[name][0] for name in flops if name in chains)
    print("INFO  spare flops per chain " + ", ".join(f"{chain}: {count}" for chain, count in sorted(per_chain.items())))
    off_tree = []
    for name in flops:
        root, first = links.clock_root(name, "CLK")
        if root != settings["scan_core_clock"] or (tree and first == "port"):
            off_tree.append(f"{name} ({root or 'no port'}, driven by {first})")
    report.result("flops clocked", not off_tree,
                  f"{len(off_tree)} spare flops not reached from {settings['scan_core_clock']}"
                  + (" through the tree" if tree else "") + (f"; {off_tree[0]}" if off_tree else ""))

    # Share of the block
    logic = [name for name, master in layout.masters.items()
             if master not in layout.macro_masters and not PHYSICAL.match(master)]
    spare_area = sum((layout.boxes[name][2] - layout.boxes[name][0]) * (layout.boxes[name][3] - layout.boxes[name][1])
                     for name in layout.masters if unescape(name).startswith("spare_"))
    logic_area = sum((layout.boxes[name][2] - layout.boxes[name][0]) * (layout.boxes[name][3] - layout.boxes[name][1])
                     for name in logic)
    print(f"INFO  spare share           {total} of {len(logic)} standard cells ({100.0 * total / len(logic):.2f}%), "
          f"{spare_area:.0f} of {logic_area:.0f} um2 ({100.0 * spare_area / logic_area:.2f}%)")
    notch = notch_of(layout.design)
    die = layout.design.die
    l_area = (die[2] - die[0]) * (die[3] - die[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    macro_area = sum((layout.boxes[name][2] - layout.boxes[name][0]) * (layout.boxes[name][3] - layout.boxes[name][1])
                     for name in layout.macros)
    print(f"INFO  utilization of the L  {100.0 * (logic_area + macro_area) / l_area:.2f}% with the spares, "
          f"{100.0 * (logic_area - spare_area + macro_area) / l_area:.2f}% without")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sites", required=True, help="the planned sites, spare_sites.txt")
    parser.add_argument("--chains", required=True, help="the scan chain order, scan_chains.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--tree", action="store_true", help="the clock tree is built: a spare flop needs a tree cell")
    arguments = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(arguments.settings)
        layout = read_layout(arguments.def_path, settings)
        sites = read_sites(arguments.sites)
        chains = read_chains(arguments.chains)
        print(f"Spare check of {arguments.def_path}")
        check(layout, settings, sites, chains, arguments.tree, report)
    except (InputError, KeyError, IndexError, ValueError, OSError) as error:
        print(f"ERROR  the check could not run: {error!r}")
        print("check_spares: ERROR")
        return 2
    print(f"check_spares: {'PASS' if not report.misses else 'FAIL'}")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
