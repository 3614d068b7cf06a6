#!/usr/bin/env python3
"""Worst spots of a static drop probe"""
import argparse
import csv
import sys
from pathlib import Path

SUPPLY = {"VDD": 0.63, "VSS": 0.0}


def spots(path, supply, count, radius):
    drops = []
    with open(path) as table:
        for row in csv.DictReader(table):
            drops.append((abs(supply - float(row["Voltage"])), row["Instance"],
                          float(row["X location"]), float(row["Y location"])))
    if not drops:
        raise SystemExit(f"FAIL: {path} holds no voltage")
    drops.sort(reverse=True)

    # Keep the worst pin within each radius
    found = []
    for drop, name, x, y in drops:
        if any(abs(x - fx) < radius and abs(y - fy) < radius for _, _, fx, fy in found):
            continue
        found.append((drop, name, x, y))
        if len(found) == count:
            break
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("probe_dir", type=Path)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--radius", type=float, default=8.0)
    args = parser.parse_args()

    for net, supply in SUPPLY.items():
        path = args.probe_dir / f"{net}.voltage.csv"
        if not path.exists():
            sys.exit(f"FAIL: {path} is missing")
        print(f"{net}: worst {args.count} spots, {args.radius:g} um apart")
        for drop, name, x, y in spots(path, supply, args.count, args.radius):
            print(f"  {drop * 1000:6.2f} mV  {100 * drop / 0.63:5.2f}%  ({x:7.2f}, {y:7.2f})  {name}")


if __name__ == "__main__":
    main()
