#!/usr/bin/env python3
# Notch-edge pin order check

import argparse
import re
import sys
from pathlib import Path


def read_table(path):
    pins = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or not words[0].startswith("dec_"):
            continue
        if len(words) != 5 or words[1] not in ("vertical", "horizontal"):
            raise SystemExit(f"FAIL: unparsed table line: {line}")
        pins[words[0]] = (words[1], words[3], float(words[2]), float(words[4]))
    return pins


def read_corner(text, units):
    """Inner corner of the L, the one die corner that is neither lowest nor highest in x and y"""
    match = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not match:
        raise SystemExit("FAIL: no DIEAREA")
    numbers = [int(value) / units for value in re.findall(r"-?\d+", match.group(1))]
    points = list(zip(numbers[0::2], numbers[1::2]))
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise SystemExit(f"FAIL: the die is not an L ({len(points)} corners)")
    return xs[1], ys[1]


def read_pins(text, units):
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not block:
        raise SystemExit("FAIL: no PINS section")
    pins = {}
    for entry in re.split(r"\n\s*- ", block.group(1)):
        words = entry.split()
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not words or not words[0].startswith("dec_"):
            continue
        if not placed or not layer or placed.group(3) != "N":
            raise SystemExit(f"FAIL: unparsed pin entry of {words[0]}")
        x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
        x0, y0, x1, y1 = (int(layer.group(k)) / units for k in range(2, 6))
        pins[words[0]] = (layer.group(1), (x + x0, y + y0, x + x1, y + y1))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Compare the notch-edge pins of a DEF with the notch pin table.")
    parser.add_argument("def_file")
    parser.add_argument("--table", default="doc/notch_pins.rst")
    parser.add_argument("--setback", type=float, default=0.072, help="um from the notch edge to the pin's end")
    parser.add_argument("--tolerance", type=float, default=0.002, help="um")
    args = parser.parse_args()

    # Read both sides
    table = read_table(args.table)
    text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    corner_x, corner_y = read_corner(text, units)
    placed = read_pins(text, units)
    print(f"read {len(table)} table rows and {len(placed)} decoder pins, inner corner at ({corner_x:.3f}, {corner_y:.3f})")
    failures = []
    if not table:
        failures.append("the table lists no pin")

    # Compare every decoder pin with its row
    for name in sorted(placed):
        if name not in table:
            failures.append(f"{name} is not in the table")
            continue
        edge, layer, offset, _ = table[name]
        placed_layer, (x0, y0, x1, y1) = placed[name]
        if edge == "vertical":
            along, gap = (y0 + y1) / 2 - corner_y, corner_x - x1
        else:
            along, gap = (x0 + x1) / 2 - corner_x, corner_y - y1
        if placed_layer != layer:
            failures.append(f"{name} on {placed_layer}, table {layer}")
        if abs(along - offset) > args.tolerance:
            failures.append(f"{name} at offset {along:.3f}, table {offset:.3f}")
        if abs(gap - args.setback) > args.tolerance:
            failures.append(f"{name} ends {gap:.3f} um from the notch edge, planned {args.setback:.3f}")
    for name in table:
        if name not in placed:
            failures.append(f"{name} is missing from the layout")

    # Check the pitch column against the offsets
    for edge in ("vertical", "horizontal"):
        rows = [(offset, pitch, name) for name, (side, _, offset, pitch) in table.items() if side == edge]
        for (first, _, _), (second, pitch, name) in zip(rows, rows[1:]):
            if abs(second - first - pitch) > args.tolerance:
                failures.append(f"{name} stands {second - first:.3f} um after the pin before it, pitch {pitch:.3f}")

    for text in failures[:20]:
        print(f"FAIL  {text}")
    if failures:
        print(f"FAIL: {len(failures)} notch-edge pins differ from the notch pin table")
        return 1
    print(f"PASS: all {len(placed)} notch-edge pins as the notch pin table gives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
