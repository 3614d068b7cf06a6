#!/usr/bin/env python3
# Netlist copy with two flip list bits swapped

# A bad input of the equivalence check in tools/, which must fail with
# "not equivalent" on the copy that this writes:
#   python3 tests/cases/checks/netlist_outputs_swapped.py build/synth/cooma_eepp.v /tmp/swapped.v

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Exchange every reference to dec_out_data[0] and dec_out_data[1]
names = {"dec_out_data[0]": "dec_out_data[1]", "dec_out_data[1]": "dec_out_data[0]"}
text, count = re.subn(r"(?<![\w.$\\])dec_out_data\s*\[\s*([01])\s*\]", lambda match: names[f"dec_out_data[{match.group(1)}]"], text)
if count < 2:
    sys.exit(f"no dec_out_data[0] and [1] in {source}")
open(target, "w").write(text)
print(f"swapped dec_out_data[0] and [1] at {count} places in {target}")
