#!/usr/bin/env python3
# Spare cluster marks on a layout picture

import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Ring the spare clusters of a DEF on its picture, and the spares that an ECO used")
parser.add_argument("def_file", help="final DEF")
parser.add_argument("picture", help="PNG of the DEF's die area, as flow/picture.tcl draws it with LAYOUT_WIDTH")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--used", help="spares_used.txt of an ECO run, whose spares are marked apart")
parser.add_argument("--width", type=int, default=720, help="width of the written picture")
args = parser.parse_args()

# Read the die and the spares' places
with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA (.*?);", text).group(1))]
die_width = (max(die[0::2]) - min(die[0::2])) / units
die_height = (max(die[1::2]) - min(die[1::2])) / units
clusters = {}
places = {}
for match in re.finditer(r"- (spare_(\d\d)_\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    clusters.setdefault(match.group(2), []).append((x, y))
    places[match.group(1)] = (x, y)
if not clusters:
    sys.exit("mark_spares: no spare cell in the DEF")
print(f"mark_spares: {len(clusters)} clusters, {len(places)} spare cells in a {die_width} x {die_height} um die")

used = []
if args.used:
    with open(args.used) as handle:
        for line in handle.readlines()[1:]:
            fields = line.split()
            if len(fields) >= 3:
                if fields[2] not in places:
                    sys.exit(f"mark_spares: used spare {fields[2]} is not in the DEF")
                used.append(places[fields[2]])
    print(f"mark_spares: {len(used)} spares used by the ECO")

# Draw on the picture, whose pixels span the die
size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True).stdout
pixel_width, pixel_height = (int(value) for value in size.split())
scale_x = pixel_width / die_width
scale_y = pixel_height / die_height
draw = []
for cluster, cells in sorted(clusters.items()):
    x = sum(point[0] for point in cells) / len(cells) * scale_x
    y = pixel_height - sum(point[1] for point in cells) / len(cells) * scale_y
    radius = 5.0 * scale_x
    draw += ["-stroke", "yellow", "-strokewidth", "3", "-fill", "none", "-draw", f"circle {x:.0f},{y:.0f} {x + radius:.0f},{y:.0f}"]
for point in used:
    x, y = point[0] * scale_x, pixel_height - point[1] * scale_y
    draw += ["-stroke", "red", "-strokewidth", "2", "-fill", "red", "-draw", f"circle {x:.0f},{y:.0f} {x + 4:.0f},{y:.0f}"]
subprocess.run(["convert", args.picture, *draw, "-resize", f"{args.width}x", "-colors", "128", args.out], check=True)
print(f"mark_spares: wrote {args.out}")
