#!/usr/bin/env python3
# Stitched netlist copy with one scan flop miswired

# A bad input of the scan shift simulation, which must fail on both:
#   python3 tests/cases/checks/scan_chain_broken.py si NETLIST /tmp/si.v
#   tools/scan_shift.sh /tmp/si.v
#   python3 tests/cases/checks/scan_chain_broken.py se NETLIST /tmp/se.v
#   tools/scan_shift.sh /tmp/se.v
# NETLIST is a stitched netlist, such as one that tools/scan_shift.sh wrote
# from the placed database into its scratch folder (layout.v). With si, the
# flop takes its own D net as scan input, which the chain trace and the
# simulation both catch. With se, its scan enable is tied low, which only the
# simulation can see.

import re
import sys

fault, source, target = sys.argv[1:4]
text = open(source).read()

# Pick the scan flop in the middle of the netlist
flops = list(re.finditer(r"\bSDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
if not flops:
    sys.exit(f"no scan flops in {source}")
flop = flops[len(flops) // 2]
pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", flop.group(2), re.S))

# Rewire one pin
if fault == "si":
    body = re.sub(r"\.SI\s*\([^)]*\)", lambda match: f".SI({pins['D']} )", flop.group(2))
elif fault == "se":
    body = re.sub(r"\.SE\s*\([^)]*\)", lambda match: ".SE(1'b0)", flop.group(2))
else:
    sys.exit(f"unknown fault {fault}, not si or se")
text = text[:flop.start(2)] + body + text[flop.end(2):]
open(target, "w").write(text)
print(f"{fault} of {flop.group(1)} rewired in {target}")
