#!/usr/bin/env python3
# ECO netlist edit

import argparse
import re
import sys

MASTERS = {
    "inv": "INVx1_ASAP7_75t_L",
    "buf": "BUFx4_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_L",
    "or2": "OR2x2_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "xnor2": "XNOR2x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
}

parser = argparse.ArgumentParser(description="Write a synthesized netlist with the gates of an ECO change added")
parser.add_argument("netlist", help="synthesized netlist of the base")
parser.add_argument("change", help="the ECO's change file")
parser.add_argument("--out", required=True, help="edited netlist to write")
args = parser.parse_args()

# Read the change
gates = []
with open(args.change) as handle:
    for line in handle:
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        inputs = [tuple(pair.split("=", 1)) for pair in fields[3:]]
        if fields[1] not in MASTERS:
            sys.exit(f"edit_netlist: unknown spare type {fields[1]} for {fields[0]}")
        gates.append((fields[0], fields[1], fields[2], inputs))
print(f"edit_netlist: {len(gates)} gates in the change")

with open(args.netlist) as handle:
    text = handle.read()

# Index the registers by their RTL name and find their pins' nets
cell_pattern = re.compile(r"^(\s*)(\w+)\s+\\(\S+)\s*\((.*?)\);", re.S | re.M)
registers = {}
for match in cell_pattern.finditer(text):
    name = match.group(3)
    if "$" not in name or not match.group(2).startswith("DFF"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(4))}
    registers[name.split("$")[0]] = (match, pins)


def register(name):
    if name not in registers:
        sys.exit(f"edit_netlist: no register {name} in {args.netlist}")
    return registers[name]


ports = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M))


def signal_net(signal):
    kind, name = signal.split(":", 1)
    if kind in ("qn", "d"):
        net = register(name)[1][kind.upper() if kind == "qn" else "D"]
        # Keep the space that ends an escaped name
        return net + " " if net.startswith("\\") else net
    if kind == "gate":
        return f"eco_{name}"
    if kind == "port" and name in ports:
        return name
    sys.exit(f"edit_netlist: cannot find {signal}")


# Write the gates and move the changed data inputs onto them
cells = []
moved = {}
for name, kind, drives, inputs in gates:
    pins = [f".{pin}({signal_net(signal)})" for pin, signal in inputs]
    pins.insert(0, f".Y(eco_{name})")
    cells.append(f"  {MASTERS[kind]} eco_cell_{name} (\n    " + ",\n    ".join(pins) + "\n  );\n")
    if drives != "-":
        moved[drives.split(":", 1)[1]] = f"eco_{name}"

edits = []
for reg, net in moved.items():
    match, pins = register(reg)
    body = re.sub(r"\.D\(([^()]*)\)", f".D({net})", match.group(4), count=1)
    edits.append((match.start(4), match.end(4), body))
for start, end, body in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]

# Declare the new nets ahead of the first cell, since a net used before its declaration is implicit
end = text.rindex("endmodule")
text = text[:end] + "".join(cells) + text[end:]
first = cell_pattern.search(text).start()
text = text[:first] + "".join(f"  wire eco_{name};\n" for name, *_ in gates) + text[first:]

with open(args.out, "w") as handle:
    handle.write(text)
print(f"edit_netlist: {len(cells)} gates added, {len(moved)} register inputs moved, written to {args.out}")
