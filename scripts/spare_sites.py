#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_sites.py  Spare cluster sites on a placed layout
# ----------------------------------------------------------------------------
"""Chooses the sites of the spare clusters on a globally placed DEF.

Exits 0 with the sites written, and 2 when an input can't be read or no
site set meets the distance rules.
"""

import argparse
import heapq
import math
import os
import sys

import numpy

from check_floorplan import InputError, read_settings
from spare_common import (Bins, wrapper_of, cluster_footprint, control_units, demand_cells, distance_settings, free_sites,
                          layout_units, read_layout)


# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------
class Cover:
    def __init__(self, bins, reach, control_reach, control_count):
        self.bins = bins
        self.reach = reach
        self.control_reach = control_reach
        self.control_count = control_count
        self.near = numpy.zeros(len(bins.points), dtype=numpy.int64)
        self.close = numpy.zeros(len(bins.points), dtype=numpy.int64)

    def add(self, site):
        found, distances = self.bins.within(site[0], site[1], self.reach)
        self.near[found] += 1
        self.close[found[distances <= self.control_reach]] += 1

    # A plain point needs one site in reach. A control point needs one site
    # within the control reach and the control count within reach.
    def shortfall(self, found=None):
        near = self.near if found is None else self.near[found]
        close = self.close if found is None else self.close[found]
        control = self.bins.control if found is None else self.bins.control[found]
        plain = numpy.where(control, 0, near == 0)
        return plain + numpy.where(control, (close == 0) + numpy.maximum(0, self.control_count - near), 0)

    def gain(self, site):
        found, distances = self.bins.within(site[0], site[1], self.reach)
        if not len(found):
            return 0
        control = self.bins.control[found]
        plain = (~control) & (self.near[found] == 0)
        close = control & (distances <= self.control_reach) & (self.close[found] == 0)
        count = control & (self.near[found] < self.control_count)
        return int(plain.sum() + close.sum() + count.sum())

    def worst(self):
        short = self.shortfall()
        open_points = int(numpy.count_nonzero(short))
        if not open_points:
            return None, 0
        return int(numpy.argmax(short)), open_points


# Lazy greedy choice: a site's gain only falls as clusters are added, so a
# site whose gain, computed again, still leads the heap is the best one.
def choose(cover, sites, chosen, log):
    heap = [(-cover.gain(site), site) for site in sites.centres if site not in chosen]
    heapq.heapify(heap)
    while True:
        index, open_bins = cover.worst()
        if index is None:
            return
        site = None
        while heap:
            _, candidate = heapq.heappop(heap)
            gain = cover.gain(candidate)
            if gain <= 0:
                continue
            if heap and gain < -heap[0][0]:
                heapq.heappush(heap, (-gain, candidate))
                continue
            site = candidate
            break
        if site is None:
            x, y = cover.bins.points[index]
            raise InputError(f"no free site serves the cells at ({x:.0f}, {y:.0f}), {open_bins} bins short")
        chosen.append(site)
        cover.add(site)
        log.append(f"site ({site[0]:.1f}, {site[1]:.1f}) serves {gain} short bins")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="globally placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        layout = read_layout(arguments.def_path, settings)
        rules = distance_settings(settings)
        width, height = cluster_footprint(settings, layout.sizes)
        sites = free_sites(layout, settings, width, height)
        units = layout_units(layout, settings)
        cells = demand_cells(layout, units, spares=False, legalize=True)
        controls = control_units(settings)
        bins = Bins(layout, cells, controls, rules["bin"], rules["spread"], wrapper_of(settings))

        reach = rules["reach"] - rules["margin"]
        control_reach = rules["control_reach"] - rules["margin"]
        cover = Cover(bins, reach, control_reach, rules["control_count"])
        chosen = []
        log = []
        choose(cover, sites, chosen, log)
    except (InputError, KeyError, IndexError, ValueError, OSError) as error:
        print(f"ERROR  spare sites could not be chosen: {error}")
        return 2

    chosen.sort(key=lambda site: (round(site[1]), site[0]))
    with open(arguments.output, "w") as handle:
        handle.write("# Generated by scripts/spare_sites.py: spare cluster sites, centre in um\n")
        handle.write("# cluster x y region\n")
        for number, (x, y) in enumerate(chosen):
            region = layout.region_at(x, y) or "-"
            handle.write(f"{number} {x:.2f} {y:.2f} {region}\n")
    for line in log:
        print(f"Spare sites: {line}")
    print(f"Spare sites: {len(chosen)} clusters of {width:.2f} x {height:.2f} um for {len(cells)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
