#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import collections
import json
import pathlib
import sys

COMPONENTS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]
CLOCK_PREFIXES = ("clkbuf", "clk_root", "sram_clk_buf", "clkload")


def group_of(instance):
    if instance.startswith(CLOCK_PREFIXES):
        return "clock tree buffers"
    if instance.startswith("hold"):
        return "hold buffers"
    if "." in instance:
        return instance.split(".")[0]
    return "top-level cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off output folder with report.json and power/instances.tsv")
    args = parser.parse_args()

    # Read the figures and every instance
    report = json.loads((args.run / "report.json").read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"FAIL: {args.run}/report.json has no power_mw")
    total = figures["power_mw"]
    units = collections.defaultdict(float)
    macros = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    instance_sum = 0.0
    lines = (args.run / "power" / "instances.tsv").read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell\tinternal_w"):
        sys.exit("FAIL: power/instances.tsv has no header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"FAIL: power/instances.tsv line {number} is not six fields")
        instance, cell = fields[0], fields[1]
        internal, switching, leakage, power = (float(value) * 1e3 for value in fields[2:])
        instance_sum += power
        if cell.startswith("fakeram"):
            entry = macros[cell]
            entry[0] += 1
            entry[1] += internal
            entry[2] += leakage
            entry[3] += power
        units[group_of(instance)] += power
    allowance = total - instance_sum

    # Print the figures by component
    print(f"run: {args.run}")
    print(f"power_mw {total:.1f}")
    for name in COMPONENTS:
        key = f"{name}_power_mw"
        if key not in figures:
            sys.exit(f"FAIL: report.json has no {key}")
        print(f"  {key:<26} {figures[key]:8.1f}")

    # Print the units, macros included, and the macro types with their shares
    print("")
    print(f"{'unit':<34} {'mW':>8} {'share':>7}")
    rows = sorted(units.items(), key=lambda item: -item[1])
    rows.append(("macros' full-rate power (limits)", allowance))
    for name, power in rows:
        if power < 0.005:
            continue
        print(f"{name:<34} {power:8.2f} {100 * power / total:6.1f}%")
    print("")
    print(f"{'macro type':<18} {'count':>5} {'internal_mW':>12} {'leakage_mW':>11} {'total_mW':>9} {'share':>7}")
    for cell, (count, internal, leakage, power) in sorted(macros.items()):
        print(f"{cell:<18} {count:5d} {internal:12.2f} {leakage:11.2f} {power:9.2f} {100 * power / total:6.1f}%")


if __name__ == "__main__":
    main()
