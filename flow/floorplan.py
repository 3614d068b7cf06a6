#!/usr/bin/env python3
"""Cooma-EEPP floorplan plan"""

import argparse
import math
import re
from pathlib import Path

import numpy as np

# Kit grid
SITE_W = 0.054
ROW_H = 0.27
TRACK = 0.048
TRACK_OFFSET = 0.012

# Macro sizes (um)
MACRO_W = 16.72
SAMPLE_H = 42.0
CANDIDATE_H = 84.0
SYNDROME_H = 21.6

# Floorplan rules
HALO = 1.0
CHANNEL = 6.0
PAIR_W = 2 * MACRO_W + CHANNEL
PAIR_GAP = 2 * HALO
CORE_MARGIN = 1.08
MIN_ROW_RUN = 14.0
TARGET_UTIL = 0.62
MAX_BOX_AREA = 96000.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02

# Outline fixed at RTL freeze
OUTLINE_WIDTH = 393.12
OUTLINE_HEIGHT = 244.08
TOP_SAMPLE_PAIRS = 4
BOTTOM_SAMPLE_PAIRS = 5
CANDIDATE_PAIRS = 4
MIN_SPINE = 40.0
# Leave the mouth of each pin channel free of cells, so that the wires leaving it have the vertical tracks there
MOUTH_DEPTH = 3.0
MOUTH_MARGIN = 0.0
# Start the corner gap's rows 30 um up, because cells lower down reach the candidate banks along the bottom margin
# and over the fifth sample pair, where M6 is the only horizontal layer
GAP_FLOOR = 30.0
MIN_LANE_STRIP = 20.0
MIN_PIN_GAP = 14.0
CLOCK_ROOT_INSET = 4.0
PIN_WIDTH = 0.024
PIN_LENGTH = 0.192
# Keep notch pins 72 nm inside the notch edges, because the router reads the notch as wide metal on every layer
# and a pin closer than the M4 and M5 spacing to it is marked
NOTCH_SETBACK = 0.072

# Flops swapped for scan twins after the floorplan
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_netlist_masters(path):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def cell_area(counts, sizes):
    area = 0.0
    flops = 0
    for master, count in counts.items():
        if master.startswith("fakeram") or master not in sizes:
            continue
        width, height = sizes[master]
        base = master.split("_ASAP7")[0]
        if base in SCAN_TWIN:
            twin = master.replace(base, SCAN_TWIN[base])
            width = sizes.get(twin, (width, height))[0]
            flops += count
        area += count * width * height
    return area, flops


class Plan:
    """Outline, macro slots and rows"""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.notch_x = snap(width / 2, SITE_W)
        self.notch_y = snap(height / 2, ROW_H)
        self.macros = []
        self.mouths = []
        self.problems = []
        self.place_macros()

    def add(self, role, index, x, y, height, orient):
        # Snap onto the track grid, inward from the core edge
        x = snap_up(x, TRACK) if x < self.width / 2 else snap_down(x, TRACK)
        y = snap_up(y, TRACK) if y < self.height / 2 else snap_down(y, TRACK)
        self.macros.append({"role": role, "index": index, "x": x, "y": y, "w": MACRO_W, "h": height, "orient": orient})

    def add_pair(self, role, first, x, rows, height):
        # Left column mirrored so that both pin edges face the channel
        for row, y in enumerate(rows):
            self.add(role, first + 2 * row, x, y, height, "MY")
            self.add(role, first + 2 * row + 1, x + MACRO_W + CHANNEL, y, height, "R0")

        # Note where the channel opens, above the pair in the lower arm and below it in the upper one
        if min(rows) > self.height / 2:
            mouth = (min(rows) - HALO - MOUTH_DEPTH, min(rows) - HALO)
        else:
            mouth = (max(rows) + height + HALO, max(rows) + height + HALO + MOUTH_DEPTH)
        self.mouths.append((x + MACRO_W - MOUTH_MARGIN, x + MACRO_W + CHANNEL + MOUTH_MARGIN) + mouth)

    def place_macros(self):
        m = CORE_MARGIN
        top = self.height - m
        top_rows = [top - SAMPLE_H, top - 2 * SAMPLE_H - PAIR_GAP]
        bottom_rows = [m + SAMPLE_H + PAIR_GAP, m]
        pitch = PAIR_W + PAIR_GAP

        # Sample banks 0 to 15 above the spine in the left arm
        for pair in range(TOP_SAMPLE_PAIRS):
            self.add_pair("sample", 4 * pair, m + pair * pitch, top_rows, SAMPLE_H)
        top_end = m + TOP_SAMPLE_PAIRS * pitch - PAIR_GAP

        # Shift table over the syndrome map against the notch
        column_x = self.notch_x - m - MACRO_W
        self.add("shift", 0, column_x, top - SAMPLE_H, SAMPLE_H, "R0")
        self.add("syndrome", 0, column_x, top - SAMPLE_H - PAIR_GAP - SYNDROME_H, SYNDROME_H, "R0")
        if column_x - top_end < CHANNEL:
            self.problems.append("shift table column has no pin channel")

        # Sample banks 16 to 31 below the spine, left of the corner gap
        for pair in range(BOTTOM_SAMPLE_PAIRS - 1):
            self.add_pair("sample", 16 + 4 * pair, m + pair * pitch, bottom_rows, SAMPLE_H)

        # Candidate banks flush right in the bottom arm
        for pair in range(CANDIDATE_PAIRS):
            x = self.width - m - (CANDIDATE_PAIRS - pair) * pitch + PAIR_GAP
            self.add_pair("candidate", 2 * pair, x, [m], CANDIDATE_H)
        first_candidate = self.width - m - CANDIDATE_PAIRS * pitch + PAIR_GAP

        # Sample banks 32 to 35 against the candidate banks, under the inner corner
        fifth_x = first_candidate - PAIR_GAP - PAIR_W
        self.add_pair("sample", 16 + 4 * (BOTTOM_SAMPLE_PAIRS - 1), fifth_x, bottom_rows, SAMPLE_H)
        self.gap = (top_end + HALO, fifth_x - HALO)
        if fifth_x - top_end < MIN_PIN_GAP:
            self.problems.append("no room for the bottom pins in the corner gap")
        if fifth_x > self.notch_x:
            self.problems.append("the corner gap does not reach the spine")

        # Spine and lane strip heights
        self.spine = top_rows[1] - (bottom_rows[0] + SAMPLE_H) - 2 * HALO
        self.lane_strip = self.notch_y - m - (m + CANDIDATE_H + HALO)
        if self.spine < MIN_SPINE:
            self.problems.append("spine too low")
        if self.lane_strip < MIN_LANE_STRIP:
            self.problems.append("lane strip too low")

    def core_polygon(self):
        m = CORE_MARGIN
        return [(m, m), (self.width - m, m), (self.width - m, self.notch_y - m), (self.notch_x - m, self.notch_y - m),
                (self.notch_x - m, self.height - m), (m, self.height - m)]

    def die_polygon(self):
        return [(0, 0), (self.width, 0), (self.width, self.notch_y), (self.notch_x, self.notch_y),
                (self.notch_x, self.height), (0, self.height)]

    def rows(self):
        """Free row runs, after macros with halos and every run under 14 um are taken out"""
        m = CORE_MARGIN
        row_count = int((self.height - 2 * m) / ROW_H + 1e-9)
        site_count = int((self.width - 2 * m) / SITE_W + 1e-9)
        free = np.zeros((row_count, site_count), dtype=bool)

        # Mark the L
        for row in range(row_count):
            y0 = m + row * ROW_H
            x_end = self.width - m if y0 + ROW_H <= self.notch_y - m + 1e-9 else self.notch_x - m
            free[row, :int((x_end - m) / SITE_W + 1e-9)] = True

        # Take out macros and halos
        for macro in self.macros:
            x0 = macro["x"] - HALO - m
            x1 = macro["x"] + macro["w"] + HALO - m
            y0 = macro["y"] - HALO - m
            y1 = macro["y"] + macro["h"] + HALO - m
            r0 = max(0, int(math.floor(y0 / ROW_H + 1e-9)))
            r1 = min(row_count, int(math.ceil(y1 / ROW_H - 1e-9)))
            s0 = max(0, int(math.floor(x0 / SITE_W + 1e-9)))
            s1 = min(site_count, int(math.ceil(x1 / SITE_W - 1e-9)))
            free[r0:r1, s0:s1] = False

        # Take out the mouth of every pin channel and the floor of the corner gap
        keep_out = list(self.mouths) + [(self.gap[0], self.gap[1], m, GAP_FLOOR)]
        for x0, x1, y0, y1 in keep_out:
            r0 = max(0, int(math.floor((y0 - m) / ROW_H + 1e-9)))
            r1 = min(row_count, int(math.ceil((y1 - m) / ROW_H - 1e-9)))
            s0 = max(0, int(math.floor((x0 - m) / SITE_W + 1e-9)))
            s1 = min(site_count, int(math.ceil((x1 - m) / SITE_W - 1e-9)))
            free[r0:r1, s0:s1] = False

        # Take out short runs both ways until none is left
        min_sites = int(math.ceil(MIN_ROW_RUN / SITE_W))
        min_rows = int(math.ceil(MIN_ROW_RUN / ROW_H))
        while True:
            before = int(free.sum())
            clear_short_runs(free, min_sites)
            clear_short_runs(free.T, min_rows)
            if int(free.sum()) == before:
                break

        self.free = free
        runs = []
        for row in range(row_count):
            for start, end in true_runs(free[row]):
                runs.append((row, start, end - start))
        return runs

    def free_area(self):
        return float(self.free.sum()) * SITE_W * ROW_H

    def macro_area(self):
        return sum(macro["w"] * macro["h"] for macro in self.macros)

    def l_area(self):
        return 0.75 * self.width * self.height


def true_runs(line):
    padded = np.concatenate(([False], line, [False]))
    edges = np.flatnonzero(padded[1:] != padded[:-1])
    return list(zip(edges[0::2], edges[1::2]))


def clear_short_runs(grid, min_length):
    for line in grid:
        for start, end in true_runs(line):
            if end - start < min_length:
                line[start:end] = False


def on_track(value):
    return round(snap(value - TRACK_OFFSET, TRACK) + TRACK_OFFSET, 4)


def spread(names, start, end):
    """Centres of pins spread evenly over [start, end], each on an M4 or M5 track"""
    if len(names) == 1:
        return [(names[0], on_track((start + end) / 2))]
    pitch = (end - start) / (len(names) - 1)
    return [(name, on_track(start + i * pitch)) for i, name in enumerate(names)]


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def read_notch_pins(path):
    """Rows of the notch pin table: name, edge, offset from the inner corner, layer"""
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or not words[0].startswith("dec_"):
            continue
        if len(words) != 5 or words[1] not in ("vertical", "horizontal"):
            raise SystemExit(f"FAIL: unparsed notch pin row: {line}")
        rows.append((words[0], words[1], float(words[2]), words[3]))
    if not rows:
        raise SystemExit(f"FAIL: no notch pin rows in {path}")
    return rows


def pin_plan(plan, notch_rows):
    """Pin centres, each pin lying wholly inside the die against its edge"""
    m = CORE_MARGIN
    pins = []
    spine_low = m + 2 * SAMPLE_H + PAIR_GAP + HALO
    spine_high = plan.height - m - 2 * SAMPLE_H - PAIR_GAP - HALO

    # Detector on the left edge, across the spine
    detector = bus("det_data", 64) + bus("det_sector", 8) + ["det_first", "det_last", "det_valid", "det_ready"]
    for name, y in spread(detector, spine_low + 4, spine_high - 4):
        pins.append((name, "left", "M4", PIN_LENGTH / 2, y))

    # Decoder streams on the notch's inner edges, at their offsets from the inner corner
    for name, edge, offset, layer in notch_rows:
        if edge == "vertical":
            pins.append((name, "notch_vertical", layer, plan.notch_x - NOTCH_SETBACK - PIN_LENGTH / 2, plan.notch_y + offset))
        else:
            pins.append((name, "notch_horizontal", layer, plan.notch_x + offset, plan.notch_y - NOTCH_SETBACK - PIN_LENGTH / 2))
    for name, edge, layer, x, y in pins:
        if edge == "notch_vertical" and on_track(y) != round(y, 4):
            raise SystemExit(f"FAIL: {name} at y = {y:.3f} is off the M4 tracks")
        if edge == "notch_horizontal" and on_track(x) != round(x, 4):
            raise SystemExit(f"FAIL: {name} at x = {x:.3f} is off the M5 tracks")

    # Ring, scan, clock and reset on the bottom edge, in the corner gap
    gap_left, gap_right = plan.gap[0] + 1, plan.gap[1] - 1
    centre = ["rst_n", "clk"]
    left = bus("scan_in", 16) + bus("scan_out", 16) + ["scan_en", "scan_mode"]
    right = ["ring_clk", "ring_rst_n"] + bus("ring_in", 8) + bus("ring_out", 8)
    centre_x = gap_right - 2
    for name, x in spread(centre, centre_x - 1.0, centre_x):
        pins.append((name, "bottom", "M5", x, PIN_LENGTH / 2))
    for name, x in spread(left + right, gap_left, centre_x - 2):
        pins.append((name, "bottom", "M5", x, PIN_LENGTH / 2))
    return pins


def check_plan(plan, cell_area_um2):
    """Outline, aspect ratio and utilization against the specification's targets"""
    failures = list(plan.problems)
    box = plan.width * plan.height
    if box > MAX_BOX_AREA:
        failures.append(f"bounding box {box:.0f} um2 over {MAX_BOX_AREA:.0f} um2")
    if abs(plan.width / plan.height - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"aspect ratio {plan.width / plan.height:.3f}, planned {ASPECT}")
    utilization = cell_area_um2 / plan.free_area()
    if utilization < TARGET_UTIL:
        failures.append(f"utilization {100 * utilization:.1f}% under {100 * TARGET_UTIL:.0f}%")
    return failures


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def tcl_list(points):
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)


def write_outputs(plan, pins, cell_area_um2, flops, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    core = plan.core_polygon()

    # Make settings for the flow
    (out_dir / "floorplan.mk").write_text(
        f"export DIE_AREA = {tcl_list(plan.die_polygon())}\n"
        f"export CORE_AREA = {tcl_list(core)}\n")

    # Tcl plan for the macro, row and pin scripts
    lines = [f"set plan_die {{{tcl_list(plan.die_polygon())}}}",
             f"set plan_notch {{{plan.notch_x:.3f} {plan.notch_y:.3f} {plan.width:.3f} {plan.height:.3f}}}",
             f"set plan_halo {HALO}",
             "set plan_macros {"]
    for macro in plan.macros:
        lines.append(f"  {{{macro['role']} {macro['index']} {macro['x']:.3f} {macro['y']:.3f} {macro['orient']}}}")
    lines.append("}")
    # Root the clock at the spine's centre, just inside the inner corner
    lines.append(f"set plan_clock_root {{{plan.notch_x - CLOCK_ROOT_INSET:.3f} {plan.notch_y - CLOCK_ROOT_INSET:.3f}}}")
    lines.append(f"set plan_row_origin {{{CORE_MARGIN:.3f} {CORE_MARGIN:.3f}}}")
    lines.append("set plan_rows {")
    for row, start, length in plan.runs:
        lines.append(f"  {{{row} {start} {length}}}")
    lines.append("}")
    lines.append(f"set plan_pin_size {{{PIN_WIDTH} {PIN_LENGTH}}}")
    lines.append("set plan_pins {")
    for name, edge, layer, x, y in pins:
        lines.append(f"  {{{name} {edge} {layer} {x:.3f} {y:.3f}}}")
    lines.append("}")
    (out_dir / "plan.tcl").write_text("\n".join(lines) + "\n")

    # Area table
    report = [
        f"outline            {plan.width:.2f} x {plan.height:.2f} um, notch from ({plan.notch_x:.2f}, {plan.notch_y:.2f})",
        f"bounding box       {plan.width * plan.height:10.0f} um2",
        f"L                  {plan.l_area():10.0f} um2",
        f"macros             {plan.macro_area():10.0f} um2 ({len(plan.macros)})",
        f"core margin        {plan.l_area() - polygon_area(plan.core_polygon()):10.0f} um2",
        f"halos and gaps     {polygon_area(plan.core_polygon()) - plan.macro_area() - plan.free_area():10.0f} um2",
        f"rows               {plan.free_area():10.0f} um2",
        f"cells after scan   {cell_area_um2:10.0f} um2 ({flops} flops swapped)",
        f"utilization        {100 * cell_area_um2 / plan.free_area():10.1f} %",
        f"spine              {plan.spine:10.1f} um tall in the left arm",
        f"lane strip         {plan.lane_strip:10.1f} um tall under the notch",
    ]
    (out_dir / "area.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--notch-pins", type=Path, default=Path("doc/notch_pins.rst"))
    args = parser.parse_args()

    # Measure the cells
    sizes = read_lef_sizes(args.lef)
    counts = read_netlist_masters(args.netlist)
    area, flops = cell_area(counts, sizes)
    print(f"floorplan: {sum(counts.values())} instances, {area:.0f} um2 of cells after scan")

    # Lay out the fixed outline and place pins
    plan = Plan(OUTLINE_WIDTH, OUTLINE_HEIGHT)
    plan.runs = plan.rows()
    pins = pin_plan(plan, read_notch_pins(args.notch_pins))
    write_outputs(plan, pins, area, flops, args.out_dir)

    # Hold the plan to its targets
    failures = check_plan(plan, area)
    for text in failures:
        print(f"FAIL  {text}")
    if failures:
        raise SystemExit(f"FAIL: the floorplan misses {len(failures)} targets")
    print("PASS: outline, aspect ratio and utilization meet their targets")


if __name__ == "__main__":
    main()
