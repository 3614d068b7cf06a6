#!/usr/bin/env python3
# Threshold-voltage share check

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def masters_from_def(text):
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise SystemExit("FAIL: no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(2), re.M)


def masters_from_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage.")
    parser.add_argument("layout", type=Path, help="a DEF or a Verilog netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    # Read cell masters
    text = args.layout.read_text()
    masters = masters_from_def(text) if args.layout.suffix == ".def" else masters_from_verilog(text)
    counts = {name: 0 for name in FLAVOURS.values()}
    for master in masters:
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if not match:
            continue
        if SKIPPED.match(master):
            continue
        counts[FLAVOURS[match.group(1)]] += 1

    # Judge the share
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL: no standard cells found in {args.layout}")
        return 1
    share = 100.0 * counts["SLVT"] / total
    for name, count in counts.items():
        print(f"{name:5s} {count:8d} {100.0 * count / total:6.2f}%")
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"{verdict}: SLVT share {share:.2f}% of {total} cells, limit {args.max_slvt_pct:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
