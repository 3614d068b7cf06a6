#!/usr/bin/env python3
# Netlist copy with two lane weight bits swapped

# A bad input of the equivalence check in tools/, which must fail with
# "not equivalent" on the copy that this writes:
#   python3 tests/cases/checks/lane_weight_bits_swapped.py build/flow/results/asap7/cooma_eepp/base/6_final.v /tmp/swapped.v
# The two registers are among those whose next state sign-off leaves to random cycles.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Find the data pin of each register
registers = ["g_lane[0].u_lane.base_weight[5]", "g_lane[0].u_lane.base_weight[6]"]
pins = []
for register in registers:
    instance = re.search(r"\\" + re.escape(register) + r"\$_\w+_\s*\((.*?)\);", text, re.S)
    if not instance:
        sys.exit(f"no register {register} in {source}")
    data = re.search(r"\.D\(([^()]*?)\s*\)", instance.group(1))
    if not data:
        sys.exit(f"no D pin on {register} in {source}")
    pins.append((instance.start(1) + data.start(1), instance.start(1) + data.end(1), data.group(1)))

# Exchange the two nets, the later one first so that the earlier place stays valid
first, second = sorted(pins)
text = text[:second[0]] + first[2] + " " + text[second[1]:]
text = text[:first[0]] + second[2] + " " + text[first[1]:]
open(target, "w").write(text)
print(f"swapped the data nets of {registers[0]} and {registers[1]} in {target}")
