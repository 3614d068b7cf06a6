#!/usr/bin/env python3
# Setup path classes

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Units by instance prefix
UNITS = [
    ("ingest", r"u_ingest\."), ("samples", r"u_samples\."), ("rx", r"u_rx\."), ("correlator", r"u_correlator\."),
    ("ranking", r"u_ranking\."), ("builder", r"u_builder\."), ("crossbar", r"u_crossbar\."),
    ("lane", r"g_lane\[\d+\]\."), ("scheduler", r"u_scheduler\."), ("flip", r"u_flip\."),
    ("config", r"u_config\."), ("ring", r"u_ring\."), ("reset", r"u_(main|ring)_reset\."),
]
PORT = re.compile(r"^[a-z_]+(\[\d+\])?$")


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name.replace("\\", "")):
            return unit
    return "top"


def classify(start, end, macros):
    """Name a path's class from its start, end and the macros it passes."""
    start_pin = start.rsplit("/", 1)[-1]
    end_pin = end.rsplit("/", 1)[-1]
    if PORT.match(start) and "/" not in start:
        return f"input {start.split('[')[0]} to {unit_of(end)}"
    if PORT.match(end) and "/" not in end:
        return f"{unit_of(start)} to output {end.split('[')[0]}"
    if end_pin in ("ENA", "SE") or re.search(r"_gate\b", end.split("/")[0]):
        return f"{unit_of(start)} to clock gate"
    if macros and start.split("/")[0] in macros.split(","):
        return f"SRAM read into {unit_of(end)}"
    if re.match(r"(addr_in|wd_in|w_mask_in|we_in|ce_in)(\[|$)", end_pin):
        return f"{unit_of(start)} into SRAM"
    if start.startswith("u_main_reset") or start.startswith("u_ring_reset") or start == "rst_n":
        return f"reset to {unit_of(end)}"
    first, last = unit_of(start), unit_of(end)
    if first == last == "crossbar":
        return "five-cycle read in the crossbar"
    return f"{first} registers" if first == last else f"{first} to {last}"


def main():
    parser = argparse.ArgumentParser(description="Sort the worst path of each endpoint into classes.")
    parser.add_argument("paths", type=Path, help="paths.tsv of flow/path_dump.tcl")
    parser.add_argument("--top", type=int, default=3, help="example paths for each class")
    args = parser.parse_args()

    # Read the dump
    if not args.paths.is_file():
        print(f"FAIL: {args.paths} does not exist")
        return 1
    lines = args.paths.read_text().splitlines()
    if not lines or not lines[0].startswith("slack_ps\t"):
        print(f"FAIL: {args.paths} has no header")
        return 1
    classes = defaultdict(list)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 7:
            print(f"FAIL: line {number} of {args.paths} has {len(fields)} fields")
            return 1
        slack, start, end, levels, macros, start_clock, end_clock = fields
        classes[classify(start, end, macros)].append((float(slack), start, end, int(levels)))
    print(f"read {len(lines) - 1} endpoints from {args.paths}")

    # Print classes by worst slack
    print(f"{'class':40s} {'worst_ps':>9s} {'below_0':>8s} {'listed':>7s} {'levels':>7s}")
    for name, members in sorted(classes.items(), key=lambda item: min(m[0] for m in item[1])):
        members.sort()
        failing = sum(1 for member in members if member[0] < 0)
        print(f"{name:40s} {members[0][0]:9.1f} {failing:8d} {len(members):7d} {members[0][3]:7d}")
    print()
    for name, members in sorted(classes.items(), key=lambda item: min(m[0] for m in item[1])):
        print(name)
        for slack, start, end, levels in members[:args.top]:
            print(f"  {slack:7.1f}  {start}  ->  {end}  ({levels} levels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
