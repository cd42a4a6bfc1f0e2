#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_mask_diff.py  Masks that differ between two GDS files
# ----------------------------------------------------------------------------
"""Compares two GDS files of one top cell layer by layer, as flattened
masks, and lists the masks that differ.

Exits 0 when no held mask differs, and 1 when one does or when the files,
their top cells or any layer can't be compared.
"""

import argparse
import hashlib
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit layer names
# ----------------------------------------------------------------------------
def read_layer_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"layer properties {path} not read: {error}")
    for properties in root.iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.split("@")[0].partition("/")
        if layer.strip().isdigit() and datatype.strip().isdigit():
            names.setdefault((int(layer), int(datatype)), name.strip())
    if not names:
        raise InputError(f"{path} names no layer")
    return names


def mask_of(names, layer):
    """The kit's mask name of a GDS layer number, from any of its datatypes."""
    found = sorted(name for (number, _), name in names.items() if number == layer)
    drawing = [name for name in found if name.endswith(".drawing")]
    chosen = (drawing or found or [f"layer{layer}"])[0]
    return chosen.split(".")[0]


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        raise InputError(f"{path} not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells, "
                         + ", ".join(cell.name for cell in tops[:4]))
    return layout


def signatures(layout):
    """A content hash of every cell below the top, from its shapes on every
    layer and its instances, so that equal cells match across two files
    whatever their names."""
    top = layout.top_cell().cell_index()
    layers = sorted((str(layout.get_info(index)), index) for index in layout.layer_indexes())
    hashes = {}
    for index in layout.each_cell_bottom_up():
        if index == top:
            continue
        cell = layout.cell(index)
        digest = hashlib.sha1()
        for name, layer in layers:
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            digest.update(name.encode())
            for text in sorted(str(shape) for shape in shapes.each()):
                digest.update(text.encode())
        for text in sorted(instance_key(hashes, instance.cell_inst) for instance in cell.each_inst()):
            digest.update(text.encode())
        hashes[index] = digest.hexdigest()
    return hashes


def instance_key(hashes, array):
    key = f"{hashes[array.cell_index]} {array.cplx_trans}"
    if array.is_regular_array():
        key += f" {array.a} {array.b} {array.na} {array.nb}"
    return key


def top_instances(layout, hashes):
    instances = {}
    for instance in layout.top_cell().each_inst():
        array = instance.cell_inst
        instances.setdefault(instance_key(hashes, array), []).append(array)
    return instances


# Set before the workers fork, so that each reads the layouts from memory
LAYOUTS = {}
UNMATCHED = {}


# ----------------------------------------------------------------------------
# Layer comparison
# ----------------------------------------------------------------------------
# A top instance that the other file holds with equal content at the same
# place adds the same shapes to both masks. The XOR therefore runs first on
# the top cell's own shapes and the unmatched instances, flattened. Where
# that leaves a difference, both masks are flattened in full over its
# bounding boxes alone, because a shape of a matched instance can cover it.
def unmatched_shapes(side, index):
    layout = LAYOUTS[side]
    top = layout.top_cell()
    own = top.begin_shapes_rec(index)
    own.max_depth = 0
    region = db.Region(own)
    texts = Counter(text_keys(own))
    for array in UNMATCHED[side]:
        cell = layout.cell(array.cell_index)
        for transformation in array.each_cplx_trans():
            region.insert(db.Region(cell.begin_shapes_rec(index)).transformed(transformation))
            texts.update(text_keys(cell.begin_shapes_rec(index), transformation))
    return region, texts


def text_keys(shapes, transformation=None):
    shapes.shape_flags = db.Shapes.STexts
    texts = db.Texts(shapes)
    if transformation is not None:
        texts = texts.transformed(transformation)
    return [(text.string, text.x, text.y) for text in texts.each()]


def compare_layer(key):
    started = time.time()
    try:
        regions, texts = [], []
        for side in ("old", "new"):
            index = LAYOUTS[side].find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
                texts.append(Counter())
            else:
                region, side_texts = unmatched_shapes(side, index)
                regions.append(region)
                texts.append(side_texts)
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            window = difference.extents().merged()
            full = []
            for side in ("old", "new"):
                layout = LAYOUTS[side]
                index = layout.find_layer(db.LayerInfo(*key))
                if index is None:
                    full.append(db.Region())
                    continue
                shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, False)
                full.append(db.Region(shapes) & window)
            difference = full[0] ^ full[1]
        area = difference.area() * LAYOUTS["old"].dbu ** 2
        texts_differ = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        return key, None, not difference.is_empty(), area, texts_differ, time.time() - started
    except Exception as error:
        return key, f"{type(error).__name__}: {error}", None, None, None, time.time() - started


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="the reference GDS")
    parser.add_argument("new", help="the GDS to compare with it")
    parser.add_argument("--held", default="", help="masks that must not differ, by kit name, comma separated")
    parser.add_argument("--layer-properties", help="the kit's .lyp, for layer names")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("-o", "--output", help="also write the table to this file")
    arguments = parser.parse_args()
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def finish(passed):
        say(f"gds_mask_diff: {'PASS' if passed else 'FAIL'}")
        if arguments.output:
            os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
            with open(arguments.output, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return 0 if passed else 1

    started = time.time()
    say(f"Mask comparison of {arguments.new} against {arguments.old}")
    try:
        properties = arguments.layer_properties or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                                LAYER_PROPERTIES)
        names = read_layer_names(properties)
        held = [name.strip() for name in arguments.held.split(",") if name.strip()]
        masks = {mask_of(names, layer) for layer, _ in names}
        unknown = [name for name in held if name not in masks]
        if unknown:
            raise InputError(f"held masks not in the kit's layer names: {', '.join(unknown)}")
        LAYOUTS["old"] = read_layout(arguments.old)
        LAYOUTS["new"] = read_layout(arguments.new)
        old_top, new_top = LAYOUTS["old"].top_cell().name, LAYOUTS["new"].top_cell().name
        if old_top != new_top:
            raise InputError(f"top cells differ, {old_top} and {new_top}")
        if abs(LAYOUTS["old"].dbu - LAYOUTS["new"].dbu) > 1e-12:
            raise InputError(f"database units differ, {LAYOUTS['old'].dbu} and {LAYOUTS['new'].dbu}")
    except InputError as error:
        say(f"ERROR  {error}")
        return finish(False)
    say(f"Top cell {old_top} in both, {LAYOUTS['old'].dbu * 1000:.0f} nm database unit, "
        f"read in {time.time() - started:.1f} s")

    # Matched top instances
    instances = {side: top_instances(LAYOUTS[side], signatures(LAYOUTS[side])) for side in LAYOUTS}
    counts = {side: sum(len(arrays) for arrays in instances[side].values()) for side in instances}
    for side, other in (("old", "new"), ("new", "old")):
        UNMATCHED[side] = [array for key, arrays in instances[side].items()
                           for array in arrays[len(instances[other].get(key, [])):]]
    say(f"Top instances {counts['old']} and {counts['new']}, {len(UNMATCHED['old'])} and "
        f"{len(UNMATCHED['new'])} without an equal cell at the same place in the other file")

    # XOR per layer
    keys = set()
    for layout in LAYOUTS.values():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    context = multiprocessing.get_context("fork")
    with context.Pool(max(1, arguments.threads)) as pool:
        results = {key: result for key, *result in pool.imap_unordered(compare_layer, sorted(keys))}

    # Table
    say()
    say("Layer    Name                  Shapes  XOR area      Texts   Held")
    say("                               differ  um2           differ")
    differing, held_differing, failed = [], [], []
    for key in sorted(keys):
        error, shapes_differ, area, texts_differ, seconds = results[key]
        name = names.get(key, f"{mask_of(names, key[0])}.unnamed")
        mask = name.split(".")[0]
        is_held = mask in held
        if error:
            failed.append(f"{key[0]}/{key[1]} {error}")
            say(f"{key[0]:>3}/{key[1]:<4} {name:<21} not compared, {error}")
            continue
        if shapes_differ or texts_differ:
            differing.append(mask)
            if is_held:
                held_differing.append(mask)
        say(f"{key[0]:>3}/{key[1]:<4} {name:<21} {'yes' if shapes_differ else 'no':<7} {area:<13.4f} "
            f"{texts_differ if texts_differ else 'no':<7} {'held' if is_held else ''}".rstrip())

    differing = sorted(set(differing))
    held_differing = sorted(set(held_differing))
    say()
    say(f"Held masks       {', '.join(held) if held else 'none'}")
    say(f"Masks differing  {', '.join(differing) if differing else 'none'}")
    say(f"Held differing   {', '.join(held_differing) if held_differing else 'none'}")
    if failed:
        say(f"Not compared     {len(failed)} layers, {failed[0]}")
    say(f"Compared {len(keys)} layers in {time.time() - started:.1f} s")
    return finish(not held_differing and not failed)


if __name__ == "__main__":
    sys.exit(main())
