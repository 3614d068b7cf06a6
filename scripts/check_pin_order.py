#!/usr/bin/env python3
# Notch-edge pin order check

import argparse
import re
import sys
from pathlib import Path


def read_table(path):
    pins = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(dec_\S+)\s+(vertical|horizontal) inner edge\s+(M\d+)\s+([xy]) = ([\d.]+)\s*$", line)
        if match:
            pins[match.group(1)] = (match.group(2), match.group(3), match.group(4), float(match.group(5)))
        elif line.startswith("dec_"):
            raise SystemExit(f"FAIL: unparsed table line: {line}")
    return pins


def read_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not block:
        raise SystemExit("FAIL: no PINS section")
    pins = {}
    for entry in re.split(r"\n\s*- ", block.group(1)):
        words = entry.split()
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if words and placed and layer:
            pins[words[0]] = (int(placed.group(1)) / units, int(placed.group(2)) / units, layer.group(1))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Compare the notch-edge pins of a DEF with the agreed order.")
    parser.add_argument("def_file")
    parser.add_argument("--table", default="doc/notch_pins.rst")
    parser.add_argument("--tolerance", type=float, default=0.01, help="um")
    args = parser.parse_args()

    # Read both sides
    agreed = read_table(args.table)
    placed = read_pins(args.def_file)
    decoder = sorted(name for name in placed if name.startswith("dec_"))
    print(f"read {len(agreed)} agreed pins and {len(decoder)} decoder pins in the layout")
    failures = []
    if not agreed:
        failures.append("the table lists no pin")

    # Compare every decoder pin with its row
    for name in decoder:
        if name not in agreed:
            failures.append(f"{name} is not in the table")
            continue
        edge, layer, axis, position = agreed[name]
        x, y, placed_layer = placed[name]
        actual = y if axis == "y" else x
        if abs(actual - position) > args.tolerance or placed_layer != layer:
            failures.append(f"{name} at {axis} = {actual:.3f} on {placed_layer}, agreed {position:.3f} on {layer}")
    for name in agreed:
        if name not in placed:
            failures.append(f"{name} is missing from the layout")

    for text in failures[:20]:
        print(f"FAIL  {text}")
    if failures:
        print(f"FAIL: {len(failures)} notch-edge pins differ from the agreed order")
        return 1
    print(f"PASS: all {len(decoder)} notch-edge pins in the agreed order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
