#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py  Routed DEF merged with the cells' layouts
# ----------------------------------------------------------------------------
"""Streams a routed DEF to GDS with every cell's own layout."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "settings.tcl"
VIA_CELL_PREFIX = "VIA_"
ROUTE_KEYWORDS = {"RECT", "MASK", "NEW", "DO", "BY", "STEP", "VIRTUAL", "SHAPE", "STYLE"}
PIN_SHAPE_DATATYPE = 2
PIN_LABEL_DATATYPE = 25


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------
def setting(name):
    match = re.search(rf"^set\s+{name}\s+(\S+)", SETTINGS.read_text(), re.M)
    if not match:
        raise InputError(f"{SETTINGS}: no setting {name}")
    return match.group(1)


def kit_files():
    try:
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
        sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    except KeyError as missing:
        raise InputError(f"environment variable {missing} is not set")
    macros = [setting("bank_master"), setting("buffer_master")]
    lefs = [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef"]
    lefs += [sram / "lef" / f"{name}.lef" for name in macros]
    layouts = [platform / "gds" / "sg13g2_stdcell.gds"]
    layouts += [sram / "gds" / f"{name}.gds" for name in macros]
    return platform / "sg13g2.lyt", platform / "sg13g2.map", lefs, layouts


# ----------------------------------------------------------------------------
# DEF contents
# ----------------------------------------------------------------------------
def def_contents(path):
    """Masters of the components, names of the pins and vias of the wiring."""
    masters = {}
    pins = set()
    vias = set()
    section = None
    via_pattern = re.compile(r"\)\s+([A-Za-z_][^\s;()]*)")
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] = masters.get(words[2], 0) + 1
            elif section == "PINS" and words[0] == "-":
                pins.add(words[1].replace("\\", ""))
            elif section in ("NETS", "SPECIALNETS"):
                for name in via_pattern.findall(line):
                    if name not in ROUTE_KEYWORDS:
                        vias.add(name)
    return masters, pins, vias


# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
def read_layouts(paths):
    layouts = []
    names = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"{path}: no such file")
        layout = db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            raise InputError(f"{path}: {error}")
        layouts.append(layout)
        for cell in layout.each_cell():
            names.setdefault(cell.name, layout)
    return layouts, names


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
def read_def(path, lyt, layer_map, lefs, layouts):
    for required in [lyt, layer_map, *lefs]:
        if not Path(required).is_file():
            raise InputError(f"{required}: no such file")
    technology = db.Technology()
    technology.load(str(lyt))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The .lyt names its map and LEFs relative to the DEF's folder, so both
    # are given here with full paths and nothing is read beside the DEF.
    config.map_file = str(Path(layer_map).resolve())
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False

    # Cells with a FOREIGN statement take their layout from the GDS files
    config.macro_resolution_mode = 0
    config.macro_layouts = layouts

    # Blockages, regions and outlines are no mask layers
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    options.lefdef_config = config

    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    return layout


def check_merge(layout, top, masters, pins, vias, library_names):
    faults = []

    # Every master from a GDS library, with that library's extent
    for master in sorted(masters):
        cell = layout.cell(master)
        if master not in library_names:
            faults.append(f"master {master} ({masters[master]} instances) has no GDS cell")
        elif cell is None or cell.is_ghost_cell() or cell.bbox().empty():
            faults.append(f"master {master} has no layout in the merged GDS")
        else:
            library = library_names[master]
            if cell.dbbox() != library.cell(master).dbbox():
                faults.append(f"master {master} keeps its LEF abstract, not its GDS layout")

    # Every component placed once
    placed = 0
    for instance in top.each_inst():
        if not instance.cell.name.startswith(VIA_CELL_PREFIX):
            placed += instance.size()
    if placed != sum(masters.values()):
        faults.append(f"{placed} cell instances in the top cell for {sum(masters.values())} components")

    # Every via of the wiring
    for via in sorted(vias):
        cell = layout.cell(VIA_CELL_PREFIX + via)
        if cell is None or cell.bbox().empty():
            faults.append(f"via {via} of the DEF's wiring is missing")

    # Every pin drawn on its metal and labelled there
    labels = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_SHAPE_DATATYPE:
            metal = layout.find_layer(info.layer, 0)
            bare = db.Region(top.shapes(index))
            if metal is not None:
                bare -= db.Region(top.shapes(metal))
            if not bare.is_empty():
                faults.append(f"{bare.count()} pin shapes on {info.layer}/{info.datatype} lack metal on {info.layer}/0")
        elif info.datatype == PIN_LABEL_DATATYPE:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.add(shape.text_string)
    for pin in sorted(pins - labels):
        faults.append(f"pin {pin} has no label")

    if top.child_instances() == 0 or top.bbox().empty():
        faults.append(f"top cell {top.name} is empty")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("gds_file", help="GDS to write")
    parser.add_argument("--top", default="douala_peq", help="name of the top cell")
    parser.add_argument("--lef", action="append", help="LEF file, technology first; default the kit's")
    parser.add_argument("--layout", action="append", help="GDS library of cells; default the kit's")
    parser.add_argument("--map", help="LEF/DEF layer map; default the kit's")
    args = parser.parse_args()

    try:
        lyt, layer_map, lefs, layout_files = kit_files()
        lefs = [Path(lef) for lef in args.lef] if args.lef else lefs
        layout_files = [Path(path) for path in args.layout] if args.layout else layout_files
        layer_map = Path(args.map) if args.map else layer_map
        masters, pins, vias = def_contents(args.def_file)
        layouts, library_names = read_layouts(layout_files)
        layout = read_def(args.def_file, lyt, layer_map, lefs, layouts)
    except InputError as error:
        print(f"GDS merge: {error}", file=sys.stderr)
        return 2

    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"GDS merge: {len(tops)} top cells, {[cell.name for cell in tops]}", file=sys.stderr)
        return 1
    top = tops[0]
    top.name = args.top

    faults = check_merge(layout, top, masters, pins, vias, library_names)
    for fault in faults[:40]:
        print(f"GDS merge: {fault}", file=sys.stderr)
    if faults:
        print(f"GDS merge: {len(faults)} faults, nothing written", file=sys.stderr)
        return 1

    # Counts
    components = sum(masters.values())
    via_instances = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith(VIA_CELL_PREFIX):
            via_instances += instance.size()
    box = top.dbbox()
    Path(args.gds_file).parent.mkdir(parents=True, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds_file, options)
    print(f"GDS merge: {layout.cells()} cells, {components} instances of {len(masters)} masters, "
          f"{via_instances} vias of {len(vias)} kinds, {len(pins)} pins")
    print(f"GDS merge: top cell {top.name}, box ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um")
    print(f"GDS merge: wrote {args.gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
