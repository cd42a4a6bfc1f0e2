#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_picture.py  Layout picture with the spare clusters marked
# ----------------------------------------------------------------------------
"""Draws the final GDS with a marker over each spare cluster of the DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Metal5 and the top metals of the kit's layer map, and the markers' layers:
# red for a cluster whose gates are all free, yellow for one that an ECO used
SHOWN = {(67, 0): "#5a7fd0", (126, 0): "#3a3a3a", (134, 0): "#2a2a2a", (189, 0): "#999999"}
MARKER = (1000, 0)
USED_MARKER = (1001, 0)


def clusters(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    for match in re.finditer(r"^\s*- spare_(\d+)_\w+ \S+ .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", text, re.M):
        cluster, x, y = int(match.group(1)), int(match.group(2)) / units, int(match.group(3)) / units
        x0, y0, x1, y1 = boxes.get(cluster, (x, y, x, y))
        boxes[cluster] = (min(x0, x), min(y0, y), max(x1, x), max(y1, y))
    return boxes


def used_clusters(def_path):
    text = open(def_path).read()
    nets = text[text.index("\nNETS "):]
    return {int(cluster) for cluster in
            re.findall(r"\( spare_(\d+)_(?:nand2|nor2|inv|a21oi|o21ai|buf)_\d+ [XY] \)", nets)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--marker", type=float, default=24.0, help="side of a marker in um")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    boxes = clusters(arguments.def_path)
    if not boxes:
        print("spare picture: the DEF holds no spare cell")
        return 2
    view = lay.LayoutView()
    index = view.load_layout(arguments.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    used = used_clusters(arguments.def_path)
    markers = {False: layout.layer(*MARKER), True: layout.layer(*USED_MARKER)}
    half = arguments.marker / 2.0
    for cluster, (x0, y0, x1, y1) in boxes.items():
        centre_x, centre_y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
        top.shapes(markers[cluster in used]).insert(db.DBox(centre_x - half, centre_y - half, centre_x + half,
                                                            centre_y + half))
    view.add_missing_layers()

    # Only the upper metals and the markers are drawn
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = key in SHOWN or key in (MARKER, USED_MARKER)
        if key in SHOWN:
            properties.fill_color = properties.frame_color = int(SHOWN[key][1:], 16)
            properties.dither_pattern = 1
        if key in (MARKER, USED_MARKER):
            properties.fill_color = properties.frame_color = 0xff2020 if key == MARKER else 0xffd000
            properties.dither_pattern = 0
        view.set_layer_properties(layers, properties)
        layers.next()
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height = int(arguments.width * bbox.height() / bbox.width())
    view.save_image(arguments.output, arguments.width, height)
    print(f"spare picture: {len(boxes)} clusters marked, {len(used & set(boxes))} of them used, "
          f"written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
