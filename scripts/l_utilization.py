#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# l_utilization.py  Cell and macro utilization of the routed L
# ----------------------------------------------------------------------------
"""Holds the utilization of the L in a routed DEF to a window."""

import argparse
import os
import re
import sys

from check_floorplan import Def, InputError, read_lef_sizes, read_settings

# Physical-only cells, which carry no function
PHYSICAL_CLASSES = {"CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST"}


def read_lef_classes(paths):
    classes, current = {}, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = words[1]
                elif words[0] == "CLASS" and current:
                    classes[current] = " ".join(words[1:])
                elif words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
    return classes


# The notch is the placement blockage at the die's north-east corner.
def notch_of(design):
    corner = (design.die[2], design.die[3])
    notches = [box for kind, box in design.blockages
               if kind == "PLACEMENT" and abs(box[2] - corner[0]) < 1e-6 and abs(box[3] - corner[1]) < 1e-6]
    if not notches:
        raise InputError("no placement blockage at the north-east corner of the die")
    return max(notches, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))


def measure(design, sizes, classes):
    declared = re.search(r"^COMPONENTS (\d+) ;", design.text, re.M)
    if not declared or not re.search(r"^END COMPONENTS", design.text, re.M):
        raise InputError("DEF has no complete COMPONENTS section")
    if len(design.components) != int(declared.group(1)):
        raise InputError(f"DEF declares {declared.group(1)} components and {len(design.components)} were read")
    unknown = sorted({master for master, *_ in design.components.values() if master not in sizes})
    if unknown:
        raise InputError(f"no LEF size for {', '.join(unknown[:5])}")

    figures = {"cells": 0.0, "macros": 0.0, "cell_count": 0, "macro_count": 0, "physical_count": 0}
    for master, *_ in design.components.values():
        width, height = sizes[master]
        kind = classes.get(master, "")
        if kind in PHYSICAL_CLASSES:
            figures["physical_count"] += 1
        elif kind.startswith("BLOCK"):
            figures["macros"] += width * height
            figures["macro_count"] += 1
        else:
            figures["cells"] += width * height
            figures["cell_count"] += 1
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--min", type=float, default=45.0, help="lowest utilization in percent")
    parser.add_argument("--max", type=float, default=60.0, help="highest utilization in percent")
    arguments = parser.parse_args()
    try:
        if not os.path.exists(arguments.settings):
            raise InputError(f"no settings {arguments.settings}")
        settings = read_settings(arguments.settings)
        platform = settings["platform_dir"]
        lefs = [f"{platform}/lef/sg13g2_stdcell.lef", f"{platform}/lef/{settings['bank_master']}.lef",
                f"{settings['sram_dir']}/lef/{settings['buffer_master']}.lef"]
        sizes, _ = read_lef_sizes(lefs)
        classes = read_lef_classes(lefs)
        design = Def(arguments.def_path)
        figures = measure(design, sizes, classes)
        notch = notch_of(design)
    except (InputError, KeyError, IndexError, ValueError, OSError) as error:
        print(f"ERROR  the check could not run: {error!r}")
        return 2

    die_width, die_height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
    l_area = die_width * die_height - notch_width * notch_height
    utilization = 100.0 * (figures["cells"] + figures["macros"]) / l_area
    passed = arguments.min <= utilization <= arguments.max

    print(f"L utilization of {arguments.def_path}")
    print(f"  cells        {figures['cells'] / 1e6:7.3f} mm2  {figures['cell_count']} instances, "
          f"{figures['physical_count']} fill, decap, tap and antenna cells left out")
    print(f"  macros       {figures['macros'] / 1e6:7.3f} mm2  {figures['macro_count']} instances")
    print(f"  L area       {l_area / 1e6:7.3f} mm2  die {die_width:.2f} x {die_height:.2f} um "
          f"less notch {notch_width:.2f} x {notch_height:.2f} um")
    print(f"  utilization  {utilization:7.2f} %    window {arguments.min:g} to {arguments.max:g} %")
    print(f"l_utilization: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
