#!/usr/bin/env python3
# GDS read-back

import argparse
import re
import sys

import klayout.db as kdb


def outline_from_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    overlap = re.search(r"LAYER OVERLAP ;((?:\s+RECT[^;]*;)+)", text)
    if not size or not overlap:
        sys.exit(f"FAIL: {path} has no SIZE or no OVERLAP obstruction")
    rects = [tuple(float(v) for v in m.groups())
             for m in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", overlap.group(1))]
    return float(size.group(1)), float(size.group(2)), rects


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off GDS back and hold it to the LEF outline.")
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", default="cooma_eepp")
    args = parser.parse_args()

    # Read the layout and find its one top cell
    print(f"reading {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != [args.top]:
        sys.exit(f"FAIL: top cells {tops}, expected {args.top}")
    top = layout.top_cell()
    dbu = layout.dbu

    # Compare the extent with the abstract
    width, height, rects = outline_from_lef(args.lef)
    box = top.dbbox()
    print(f"top {args.top}, {layout.cells()} cells, extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
        failures.append(f"extent leaves the abstract's {width} x {height} um")

    # Collect what the top cell holds inside the notch
    to_dbu = lambda value: int(round(value / dbu))
    notch = kdb.Region(kdb.Box(0, 0, to_dbu(width), to_dbu(height)))
    notch -= kdb.Region([kdb.Box(*(to_dbu(v) for v in rect)) for rect in rects])
    print(f"notch area {notch.area() * dbu * dbu:.1f} um2")
    placed = kdb.Region([instance.bbox() for instance in top.each_inst()])
    shapes = kdb.Region()
    for layer in layout.layer_indexes():
        shapes.insert(top.shapes(layer))
    inside = placed.overlapping(notch).count() + shapes.overlapping(notch).count()
    print(f"{top.child_instances()} instances, {shapes.count()} own shapes, {inside} inside the notch")
    if inside:
        failures.append(f"{inside} instances or shapes inside the notch")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("GDS read-back PASS")


if __name__ == "__main__":
    main()
