#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import re
import sys
from pathlib import Path

MACRO_COUNTS = {"fakeram_256x64": 37, "fakeram_256x128": 8, "fakeram7_128x64": 1}
LEGAL_ORIENTATIONS = {"N", "FN"}
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
PLAIN_FLOP = re.compile(r"^DFFH")
SCAN_FLOP = re.compile(r"^SDF")
SIDE_RULES = [
    (re.compile(r"^det_"), "left"),
    (re.compile(r"^dec_in_"), "notch_vertical"),
    (re.compile(r"^dec_out_"), "notch_horizontal"),
    (re.compile(r"^(ring_|scan_)"), "bottom"),
    (re.compile(r"^(clk|rst_n)$"), "bottom_centre"),
]


class Findings:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures.append(text)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not die:
        raise SystemExit("FAIL: no DIEAREA")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    rows = []
    for _, x, y, count, step in re.findall(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not block:
        raise SystemExit("FAIL: no COMPONENTS section")
    components = []
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block.group(1), re.M):
        components.append((name, master, int(x) / units, int(y) / units, orient))
    unplaced = len(re.findall(r"^\s*- \S+ \S+ ;", block.group(1), re.M))
    pins = {}
    pin_block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in re.split(r"\n\s*- ", pin_block.group(1) if pin_block else ""):
        name = entry.split()[0] if entry.split() else ""
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if name and placed and "USE SIGNAL" in entry:
            pins[name] = (int(placed.group(1)) / units, int(placed.group(2)) / units, layer.group(1) if layer else "")
    wires = re.findall(r"(?:ROUTED|NEW) (M\d+)", re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)) \
        if re.search(r"^NETS \d+ ;", text, re.M) else []
    return points, rows, components, unplaced, pins, wires


def read_settings(path):
    settings = {}
    for key, value in re.findall(r"^export (\w+)\s*\??=\s*(.*)$", Path(path).read_text(), re.M):
        settings[key] = value.strip()
    return settings


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--max-utilization", type=float, default=80.0,
                        help="placed cell area over row area, in percent; a guard against runaway repair")
    parser.add_argument("--target-utilization", type=float, default=62.0)
    args = parser.parse_args()
    findings = Findings()

    # Read the layout
    sizes = read_sizes(args.lef)
    points, rows, components, unplaced, pins, wires = read_def(args.def_file)
    settings = read_settings(args.config)
    print(f"read {len(components)} placed components, {len(rows)} rows and {len(pins)} signal pins")

    # Check the outline
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    findings.check(len(points) == 6 and len(xs) == 3 and len(ys) == 3, f"outline is an L with {len(points)} corners")
    notch = None
    if len(xs) == 3 and len(ys) == 3:
        corner = [(x, y) for x, y in points if x == xs[1] and y == ys[1]]
        top_right = (xs[2], ys[2]) not in points
        notch = (xs[1], ys[1], xs[2], ys[2])
        findings.check(bool(corner) and top_right, "the notch is the top-right corner")
        findings.check(abs(xs[1] - width / 2) <= 0.05 * width and abs(ys[1] - height / 2) <= 0.05 * height,
                       f"the notch is a quarter ({xs[1]:.2f}, {ys[1]:.2f} of {width:.2f} x {height:.2f})")
    findings.check(abs(width / height - 1.6) <= 0.02, f"bounding box aspect {width / height:.3f}, planned 1.6")

    # Check the macros
    macros = [c for c in components if c[1] in MACRO_COUNTS]
    for master, count in MACRO_COUNTS.items():
        found = sum(1 for c in macros if c[1] == master)
        findings.check(found == count, f"{found} of {count} {master}")
    wrong = [c[0] for c in macros if c[4] not in LEGAL_ORIENTATIONS]
    findings.check(not wrong, f"every macro is R0 or MY ({len(wrong)} not)")
    boxes = []
    for name, master, x, y, _ in macros:
        w, h = sizes[master]
        boxes.append((x - args.halo, y - args.halo, x + w + args.halo, y + h + args.halo))
        if notch:
            inside = x + w > notch[0] and y + h > notch[1]
            findings.check(not inside, f"{name} stays out of the notch") if inside else None

    # Check cells against the notch and the halos
    cells = [c for c in components if c[1] not in MACRO_COUNTS]
    in_notch = 0
    in_halo = 0
    for name, master, x, y, _ in cells:
        w, h = sizes.get(master, (0.0, 0.0))
        if notch and x + w > notch[0] + 1e-6 and y + h > notch[1] + 1e-6:
            in_notch += 1
        for left, bottom, right, top in boxes:
            if x < right - 1e-6 and x + w > left + 1e-6 and y < top - 1e-6 and y + h > bottom + 1e-6:
                in_halo += 1
                break
    findings.check(unplaced == 0, f"{unplaced} components unplaced")
    findings.check(in_notch == 0, f"{in_notch} cells in the notch")
    findings.check(in_halo == 0, f"{in_halo} cells inside a macro halo")

    # Check utilization
    logic = [c for c in cells if not NOT_LOGIC.match(c[1])]
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in logic if c[1] in sizes)
    missing = sorted({c[1] for c in logic if c[1] not in sizes})
    findings.check(not missing, f"every cell has a LEF size ({len(missing)} missing: {' '.join(missing[:5])})")
    row_area = sum(length * 0.27 for _, _, length in rows)
    utilization = 100.0 * cell_area / row_area if row_area else 0.0
    findings.check(row_area > 0 and utilization <= args.max_utilization,
                   f"utilization {utilization:.1f}% of {row_area:.0f} um2 of rows, at most {args.max_utilization:.0f}%")
    print(f"NOTE  target utilization {args.target_utilization:.0f}%, measured {utilization:.1f}%")

    # Check the pin sides
    misplaced = []
    for name, (x, y, _) in sorted(pins.items()):
        base = name.split("[")[0]
        for pattern, side in SIDE_RULES:
            if not pattern.match(base):
                continue
            ok = {
                "left": x <= xs[0] + 0.5,
                "bottom": y <= ys[0] + 0.5,
                "bottom_centre": y <= ys[0] + 0.5 and abs(x - width / 2) <= width / 4,
                "notch_vertical": notch is not None and abs(x - notch[0]) <= 0.5 and y >= notch[1],
                "notch_horizontal": notch is not None and abs(y - notch[1]) <= 0.5 and x >= notch[0],
            }[side]
            if not ok:
                misplaced.append(f"{name} ({x:.2f}, {y:.2f}) not on {side}")
            break
        else:
            misplaced.append(f"{name} has no side rule")
    findings.check(not misplaced, f"every signal pin on its side ({len(misplaced)} not: {'; '.join(misplaced[:4])})")

    # Check the routing layers
    findings.check(settings.get("MAX_ROUTING_LAYER") == "M7", f"top signal layer {settings.get('MAX_ROUTING_LAYER')}, planned M7")
    high = [layer for layer in wires if layer in ("M8", "M9")]
    findings.check(not high, f"{len(high)} signal wire segments on M8 or M9")

    # Check the scan flops
    plain = [c for c in cells if PLAIN_FLOP.match(c[1])]
    scan = [c for c in cells if SCAN_FLOP.match(c[1])]
    findings.check(not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops left")

    if findings.failures:
        print(f"FAIL: {len(findings.failures)} floorplan checks failed")
        return 1
    print("PASS: the layout keeps to the floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
