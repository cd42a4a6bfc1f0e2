#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_mask_diff_fails.py  Mask comparison against edited GDS copies
# ----------------------------------------------------------------------------
"""The mask comparison must fail on a copy with a TopMetal2 shape moved, on
an unreadable copy and on a copy with a renamed top cell. It must pass on a
copy with a Metal3 shape added, listing Metal3 alone, on a copy with one
cell moved, and on a copy whose added Metal1 shape lies on a cell's own."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
TOP_METAL2 = db.LayerInfo(134, 0)
METAL3 = db.LayerInfo(30, 0)
METAL1 = db.LayerInfo(8, 0)


# ----------------------------------------------------------------------------
# Edited copies
# ----------------------------------------------------------------------------
def move_top_metal2(layout):
    top = layout.top_cell()
    shape = next(iter(top.shapes(layout.layer(TOP_METAL2)).each()))
    shape.transform(db.Trans(1000, 1000))
    return f"TopMetal2 shape at {shape.bbox()} moved by 1 um in x and y"


def add_metal3(layout):
    top = layout.top_cell()
    index = layout.layer(METAL3)
    box = top.bbox()
    step = 50000
    for x in range(box.left + step, box.right - step, step):
        for y in range(box.bottom + step, box.top - step, step):
            candidate = db.Box(x, y, x + 2000, y + 2000)
            found = db.Region(db.RecursiveShapeIterator(layout, top, index, candidate.enlarged(200), False))
            if found.is_empty():
                top.shapes(index).insert(candidate)
                return f"Metal3 box {candidate} added where no Metal3 lies"
    raise SystemExit("gds_mask_diff_fails: no free place for a Metal3 box")


def move_cell(layout):
    top = layout.top_cell()
    for instance in top.each_inst():
        if instance.cell.name.startswith("sg13g2_nand2"):
            instance.transform(db.Trans(480, 0))
            return f"{instance.cell.name} at {instance.bbox()} moved by one site"
    raise SystemExit("gds_mask_diff_fails: no NAND2 instance to move")


def cover_metal1(layout):
    top = layout.top_cell()
    index = layout.layer(METAL1)
    for instance in top.each_inst():
        if instance.cell.name.startswith("sg13g2_nand2"):
            shape = next(iter(instance.cell.shapes(index).each()))
            polygon = shape.polygon.transformed(instance.cell_inst.cplx_trans)
            top.shapes(index).insert(polygon)
            return f"Metal1 copy of a {instance.cell.name} shape added over it at {polygon.bbox()}"
    raise SystemExit("gds_mask_diff_fails: no NAND2 instance to cover")


def rename_top(layout):
    top = layout.top_cell()
    top.name = top.name + "_renamed"
    return f"top cell renamed {top.name}"


# Case, expected exit, masks that must differ (a set: at least these), held
# masks that must differ
CASES = [
    ("top_metal2_moved", move_top_metal2, 1, ["TopMetal2"], ["TopMetal2"]),
    ("metal3_added", add_metal3, 0, ["Metal3"], []),
    ("cell_moved", move_cell, 0, {"Activ", "GatPoly", "Cont", "Metal1"}, []),
    ("metal1_covered", cover_metal1, 0, [], []),
    ("top_renamed", rename_top, 1, None, None),
]


def compare(old, new, held, output):
    command = [sys.executable, str(ROOT / "scripts/gds_mask_diff.py"), "--held", held, str(old), str(new),
               "-o", str(output)]
    result = subprocess.run(command, capture_output=True, text=True)
    found = {}
    for name in ("Masks differing", "Held differing"):
        match = re.search(rf"^{name} +(.*)$", result.stdout, re.M)
        found[name] = None if not match else [] if match.group(1) == "none" else match.group(1).split(", ")
    return result.returncode, found, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="the reference GDS, never written")
    parser.add_argument("folder", help="scratch folder for the edited copies")
    parser.add_argument("--held", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    failures = 0

    def judge(label, code, found, output, want_code, want_masks, want_held):
        nonlocal failures
        wrong = code != want_code
        if isinstance(want_masks, set):
            wrong = wrong or found["Masks differing"] is None or not want_masks <= set(found["Masks differing"])
        elif want_masks is not None and found["Masks differing"] != want_masks:
            wrong = True
        if want_held is not None and found["Held differing"] != want_held:
            wrong = True
        if code == 0 and want_code == 0 and found["Masks differing"] is None:
            wrong = True
        verdict = "as expected" if not wrong else "NOT as expected"
        print(f"gds_mask_diff_fails: {label}: exit {code}, differing {found['Masks differing']}, "
              f"held {found['Held differing']}, {verdict}")
        if wrong:
            print(output)
            failures += 1

    # The file against itself
    code, found, output = compare(arguments.gds, arguments.gds, arguments.held, folder / "itself.txt")
    judge("itself", code, found, output, 0, [], [])

    # Edited copies
    for name, edit, want_code, want_masks, want_held in CASES:
        layout = db.Layout()
        layout.read(arguments.gds)
        label = edit(layout)
        copy = folder / f"{name}.gds"
        layout.write(str(copy))
        del layout
        code, found, output = compare(arguments.gds, copy, arguments.held, folder / f"{name}.txt")
        judge(label, code, found, output, want_code, want_masks, want_held)
        copy.unlink()

    # A file cut short
    cut = folder / "cut.gds"
    with open(arguments.gds, "rb") as source:
        cut.write_bytes(source.read(1 << 20))
    code, found, output = compare(arguments.gds, cut, arguments.held, folder / "cut.txt")
    judge("GDS cut after 1 MB", code, found, output, 1, None, None)
    cut.unlink()

    print(f"gds_mask_diff_fails: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
