#!/usr/bin/env python3
"""Layout flow check"""

import argparse
import re
import sys
from pathlib import Path

DEF_UNITS = 1000
MACRO_ORIENTS = {"N", "FN"}
MODES = ("func", "scan_shift")
CORNERS = ("slow", "fast")
UNMATCHED = re.compile(r"\[(?:WARNING|ERROR) STA-\d+\].*\b(?:not found|matches nothing|no objects?)\b", re.IGNORECASE)


def read_pending(path):
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def read_macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (round(float(words[1]) * DEF_UNITS), round(float(words[3]) * DEF_UNITS))
    return sizes


def read_def(path):
    die = []
    macros = []
    section = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["DIEAREA"]:
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            die = [(int(x), int(y)) for x, y in points]
        elif words[:1] == ["COMPONENTS"]:
            section = "components"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif section == "components" and words[:1] == ["-"] and words[2].startswith("fakeram"):
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if placed:
                macros.append((words[1], words[2], placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)))
            else:
                macros.append((words[1], words[2], "UNPLACED", 0, 0, "N"))
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return die, macros


def inside_polygon(x, y, polygon):
    # Count crossings of a ray to the right; points on an edge count as inside
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1 and x == x0 and min(y0, y1) <= y <= max(y0, y1):
            return True
        if y0 == y1 and y == y0 and min(x0, x1) <= x <= max(x0, x1):
            return True
        if (y0 > y) != (y1 > y):
            cross_x = x0 + (y - y0) * (x1 - x0) / (y1 - y0)
            if cross_x > x:
                crossings += 1
    return crossings % 2 == 1


def check_macros(def_path, lef_files):
    sizes = read_macro_sizes(lef_files)
    die, macros = read_def(def_path)
    faults = []
    boxes = []
    for name, master, status, x, y, orient in macros:
        if status == "UNPLACED":
            faults.append(f"{name} is not placed")
            continue
        if orient not in MACRO_ORIENTS:
            faults.append(f"{name} stands in {orient}, not R0 or MY")
        width, height = sizes[master]
        corners = [(x, y), (x + width, y), (x + width, y + height), (x, y + height)]
        centre = (x + width / 2, y + height / 2)
        if not all(inside_polygon(cx, cy, die) for cx, cy in corners + [centre]):
            faults.append(f"{name} lies outside the die")
        boxes.append((name, x, y, x + width, y + height))
    for index, (name, x0, y0, x1, y1) in enumerate(boxes):
        for other, u0, v0, u1, v1 in boxes[index + 1:]:
            if x0 < u1 and u0 < x1 and y0 < v1 and v0 < y1:
                faults.append(f"{name} overlaps {other}")
    return len(macros), faults


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["slack"]:
            mode, corner = words[1], words[2]
            values[("setup", mode, corner)] = float(words[4])
            values[("hold", mode, corner)] = float(words[8])
        elif words[:1] == ["unconstrained"]:
            values[("unconstrained", words[1])] = int(words[2])
        elif words[:1] in (["unrouted"], ["loose_supply"]):
            values[words[0]] = (int(words[1]), " ".join(words[2:]))
        elif words[:1] == ["grid"]:
            values[("grid", words[1])] = words[2]
    return values


def count_router_violations(path):
    if not path.exists():
        return None
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type:"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, required=True, help="flow results folder")
    parser.add_argument("--reports", type=Path, required=True, help="final timing reports, one folder a mode")
    parser.add_argument("--drc", type=Path, help="router violation report (default: beside the results)")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--pending", type=Path, default=Path("tb/pending"))
    args = parser.parse_args()

    pending = read_pending(args.pending)
    misses = {}
    failed_to_run = []

    def miss(key, text):
        misses.setdefault(key, []).append(text)

    # Macros
    def_path = args.results / "6_final.def"
    print(f"checking macros in {def_path}")
    if def_path.exists():
        count, faults = check_macros(def_path, args.lef)
        print(f"  {count} macros, {len(faults)} faults")
        if count == 0:
            failed_to_run.append(f"no macros found in {def_path}")
        for fault in faults:
            miss("flow_macros", fault)
    else:
        failed_to_run.append(f"no final DEF {def_path}")

    # Router violations
    drc_path = args.drc or Path(str(args.results).replace("/results/", "/reports/")) / "5_route_drc.rpt"
    print(f"checking router violations in {drc_path}")
    violations = count_router_violations(drc_path)
    if violations is None:
        failed_to_run.append(f"no router report {drc_path}")
    else:
        print(f"  {violations} violations")
        if violations:
            miss("flow_drc", f"{violations} router violations")

    # Timing, constraints, wiring and supplies, mode by mode
    for mode in MODES:
        summary_path = args.reports / mode / "summary.txt"
        log_path = args.reports.parent / f"{args.reports.name}-{mode}.log"
        print(f"checking {mode} in {summary_path}")
        if not summary_path.exists():
            failed_to_run.append(f"no summary {summary_path}")
            continue
        values = read_summary(summary_path)
        for corner in CORNERS:
            for check in ("setup", "hold"):
                slack = values.get((check, mode, corner))
                if slack is None:
                    failed_to_run.append(f"no {check} slack for {mode} at {corner}")
                    continue
                print(f"  {check} slack at {corner}: {slack:.1f} ps")
                if slack < 0:
                    miss(f"flow_{check}_slack", f"{slack:.1f} ps in {mode} at {corner}")
        unconstrained = values.get(("unconstrained", mode))
        if unconstrained is None:
            failed_to_run.append(f"no count of unconstrained endpoints in {mode}")
        elif unconstrained:
            miss("flow_unconstrained", f"{unconstrained} unconstrained endpoints in {mode}")
        if not log_path.exists():
            failed_to_run.append(f"no session log {log_path}")
        else:
            unmatched = [line.strip() for line in log_path.read_text().splitlines() if UNMATCHED.search(line)]
            print(f"  {len(unmatched)} constraints that match nothing")
            for line in unmatched:
                miss("flow_unmatched", f"{mode}: {line}")
        if mode == "func":
            for key, name in (("unrouted", "flow_unrouted"), ("loose_supply", "flow_supply")):
                if key not in values:
                    failed_to_run.append(f"no {key} count")
                elif values[key][0]:
                    miss(name, f"{values[key][0]} {key.replace('_', ' ')} ({values[key][1]})")
            for net in ("VDD", "VSS"):
                state = values.get(("grid", net))
                if state != "pass":
                    miss("flow_supply", f"{net} grid check: {state or 'not run'}")

    # Verdict against the pending rows
    failures = list(failed_to_run)
    for key, texts in sorted(misses.items()):
        listed = key in pending
        for text in texts:
            print(f"{'PENDING' if listed else 'FAIL'}  {key}: {text}")
        if not listed:
            failures.append(key)
    for key in sorted(pending):
        if key.startswith("flow_") and key not in misses:
            print(f"FAIL  {key} is listed in {args.pending} but nothing fails under it")
            failures.append(key)
    for text in failed_to_run:
        print(f"FAIL  could not check: {text}")
    print("FLOW CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
