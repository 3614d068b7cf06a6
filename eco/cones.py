#!/usr/bin/env python3
# ECO fan-in cones

import argparse
import gzip
import hashlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="synthesized netlist of the released RTL")
parser.add_argument("patched", help="synthesized netlist of the patched RTL")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
parser.add_argument("--lib", nargs="+", required=True, help="cell Liberty files, for the gates' functions")
parser.add_argument("--out", required=True, help="Tcl file of the cones for the ECO script")
parser.add_argument("--netlist", help="released netlist with the cones brought in, to write")
parser.add_argument("--max-cells", type=int, default=400, help="stop if the cones need more new cells")
args = parser.parse_args()

sys.setrecursionlimit(100000)


# Read pin directions and clock pins from the LEFs
def read_lef(paths):
    outputs = {}
    clocks = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                    clocks.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "USE" and macro and pin and words[1] == "CLOCK":
                    clocks[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs, clocks


outputs, clock_pins = read_lef(args.lef)


# Read each gate's output functions from Liberty, as Python expressions on integers
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    text = "-1" if text == "1" else text.replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", text)
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


functions = read_functions(args.lib)
WIDTH = 256
MASK = (1 << WIDTH) - 1


# Give every flop output, macro output and input port a fixed random word, taken from its name
def random_word(name):
    return int.from_bytes(hashlib.sha256(name.encode()).digest(), "big") & MASK


def is_sequential(master):
    return bool(clock_pins.get(master)) or master.startswith("fakeram")


# Read a flat netlist: instances with their pins, and the top's ports
def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    ports = set()
    current = None
    start = re.compile(r"^\s+(\w+)\s+(\\\S+|\S+)\s*\($")
    pin = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
    with open(path) as handle:
        for line in handle:
            if current is None:
                words = line.split()
                if words and words[0] in ("input", "output"):
                    bus = re.match(r"^\s*(?:input|output)\s+\[(\d+):(\d+)\]\s+(.*);", line)
                    names = (bus.group(3) if bus else " ".join(words[1:]).rstrip(";")).split(",")
                    for name in (n.strip() for n in names):
                        if bus:
                            low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                        else:
                            ports.add(name)
                    continue
                match = start.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = clean(match.group(2))
                    cells[current] = (match.group(1), {})
                continue
            if line.strip() == ");":
                current = None
                continue
            match = pin.match(line)
            if not match:
                sys.exit(f"cones: unread line in {path}: {line.rstrip()}")
            text = match.group(2).strip()
            if text.startswith("{"):
                bits = [clean(bit) for bit in text.strip("{} ").split(",")]
                for index, net in enumerate(bits):
                    cells[current][1][f"{match.group(1)}[{len(bits) - 1 - index}]"] = net
            elif text:
                cells[current][1][match.group(1)] = clean(text)
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"cones: {name} is a {master}, which no LEF holds")
    return cells, ports


class Design:
    def __init__(self, path):
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin_name, net in pins.items():
                if pin_name in outputs[master]:
                    self.driver[net] = (name, pin_name)
        self.memo = {}

    # Simulate the gates that drive a net on the random words, down to flops, macros and ports
    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        source = self.driver.get(net)
        if source is None:
            word = random_word(f"port {net}")
        else:
            name, pin_name = source
            master, pins = self.cells[name]
            if is_sequential(master):
                word = random_word(f"{name} {pin_name}")
            else:
                if (master, pin_name) not in functions:
                    sys.exit(f"cones: no Liberty function for {master}/{pin_name}")
                inputs = {p: self.value(n) for p, n in pins.items() if p not in outputs[master]}
                word = eval(functions[(master, pin_name)], {}, {"v": inputs}) & MASK
        self.memo[net] = word
        return word

    # List the inputs of each flop and macro, with the hash of what drives them
    def endpoints(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if not is_sequential(master):
                continue
            for pin_name, net in pins.items():
                if pin_name in outputs[master] or pin_name in clock_pins[master]:
                    continue
                found[(name, pin_name)] = self.value(net)
        return found

    # Collect the gates behind a net, stopping at flops, macros and ports
    def cone(self, net, gates):
        source = self.driver.get(net)
        if source is None:
            return
        name, _ = source
        master, pins = self.cells[name]
        if is_sequential(master) or name in gates:
            return
        gates.add(name)
        for pin_name, input_net in pins.items():
            if pin_name not in outputs[master]:
                self.cone(input_net, gates)


print(f"cones: reading {args.base}")
base = Design(args.base)
print(f"cones: reading {args.patched}")
patched = Design(args.patched)
base_ports = base.ports

# Compare every flop and macro input of the patched netlist with the released one
base_ends = base.endpoints()
patched_ends = patched.endpoints()
changed = sorted(key for key, digest in patched_ends.items() if key in base_ends and base_ends[key] != digest)
removed = sorted({name for name, _ in base_ends} - {name for name, _ in patched_ends})
added = sorted({name for name, _ in patched_ends} - {name for name, _ in base_ends})
print(f"cones: {len(patched_ends)} flop and macro inputs, {len(changed)} changed, "
      f"{len(added)} flops added, {len(removed)} removed")
if removed:
    sys.exit("cones: the patch removes flops " + " ".join(removed) + ", which this script does not handle")

# Stop if the logic in front of an output port changed, which this script does not bring over
for name, (master, pins) in patched.cells.items():
    for pin_name, net in pins.items():
        if pin_name in outputs[master] and net in base_ports and base.value(net) != patched.value(net):
            sys.exit(f"cones: the logic in front of output {net} changed")
    if is_sequential(master) and name not in base.cells and not master.startswith("DFF"):
        sys.exit(f"cones: added cell {name} is a {master}, not a plain flop")

# Take the cones of the changed inputs and of the added flops' inputs
ends = list(changed)
for name in added:
    master, pins = patched.cells[name]
    ends += [(name, p) for p in pins if p not in outputs[master] and p not in clock_pins[master]]
gates = set()
for name, pin_name in ends:
    patched.cone(patched.cells[name][1][pin_name], gates)
if len(gates) + len(added) > args.max_cells:
    sys.exit(f"cones: {len(gates)} gates and {len(added)} flops exceed {args.max_cells} new cells")

# Count the released gates that feed only the changed inputs, which the ECO will leave driving nothing
fanout = {}
for name, (master, pins) in base.cells.items():
    for pin_name, net in pins.items():
        if pin_name not in outputs[master]:
            fanout.setdefault(net, []).append((name, pin_name))
private = set()
frontier = [base.cells[name][1][pin_name] for name, pin_name in changed]
while frontier:
    net = frontier.pop()
    source = base.driver.get(net)
    if source is None or is_sequential(base.cells[source[0]][0]) or source[0] in private:
        continue
    master, pins = base.cells[source[0]]
    loads = fanout.get(net, [])
    if any(load not in changed and load[0] not in private for load in loads) or net in base.ports:
        continue
    private.add(source[0])
    frontier += [n for p, n in pins.items() if p not in outputs[master]]
print(f"cones: {len(private)} released gates feed only the changed inputs")

# Name the cones' nets afresh, and keep the flop, macro and port nets that they read
net_name = {}
leaves = {}


def local(net):
    source = patched.driver.get(net)
    if source is not None and source[0] in gates:
        return net_name.setdefault(net, f"eco_net_{len(net_name)}")
    if source is not None:
        leaves[net] = ("pin", source[0], source[1])
    else:
        leaves[net] = ("port", net, "")
    return f"leaf:{net}"


cell_lines = []
for index, name in enumerate(sorted(gates)):
    master, pins = patched.cells[name]
    connections = " ".join(f"{{{p} {local(n)}}}" for p, n in sorted(pins.items()))
    cell_lines.append(f"  {{eco_cell_{index} {master} {{{connections}}}}}")

flop_lines = []
flop_peers = {}
for name in added:
    master, pins = patched.cells[name]
    clock_net = next(n for p, n in pins.items() if p in clock_pins[master])
    peers = sorted(n for n, (m, p) in patched.cells.items()
                   if n in base.cells and is_sequential(m) and clock_net in [p.get(c) for c in clock_pins[m]])
    connections = " ".join(f"{{{p} {local(n)}}}" for p, n in sorted(pins.items()) if p not in clock_pins[master])
    flop_peers[name] = peers
    flop_lines.append(f"  {{{{{name}}} {master} {{{connections}}} {{{' '.join('{' + peer + '}' for peer in peers[:64])}}}}}")
    if not peers:
        sys.exit(f"cones: added flop {name} shares its clock with no released flop")

end_lines = []
for name, pin_name in changed:
    end_lines.append(f"  {{{{{name}}} {pin_name} {local(patched.cells[name][1][pin_name])}}}")

leaf_lines = []
for net, (kind, owner, pin_name) in sorted(leaves.items()):
    leaf_lines.append(f"  {{{{leaf:{net}}} {kind} {{{owner}}} {{{pin_name}}}}}")

# Write the cones as Tcl lists
with open(args.out, "w") as handle:
    handle.write("# Generated by eco/cones.py from the released and the patched netlist\n\n")
    handle.write("# Gates: name, master, pins and nets\nset eco_cells {\n" + "\n".join(cell_lines) + "\n}\n\n")
    handle.write("# Added flops: name, master, pins and nets, flops on the same clock\nset eco_flops {\n"
                 + "\n".join(flop_lines) + "\n}\n\n")
    handle.write("# Changed flop inputs: flop, pin, new net\nset eco_ends {\n" + "\n".join(end_lines) + "\n}\n\n")
    handle.write("# Nets read from the released layout: name, kind, cell or port, pin\nset eco_leaves {\n"
                 + "\n".join(leaf_lines) + "\n}\n")

for name, pin_name in changed:
    print(f"cones: changed {name}/{pin_name}")
for name in added:
    print(f"cones: added {name} ({patched.cells[name][0]})")
print(f"cones: {len(gates)} gates, {len(added)} flops, {len(leaves)} nets read from the released layout")


# Write a name as Verilog reads it
def verilog_name(name):
    if name in base.ports or re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


# Write the released netlist with the same edits that the layout gets
if args.netlist:
    new_nets = {}

    def released_net(name):
        if not name.startswith("leaf:"):
            new_nets[name] = True
            return name
        kind, owner, pin_name = leaves[name[5:]]
        if kind == "port":
            return owner
        if owner not in base.cells:
            name = f"eco_q_{added.index(owner)}"
            new_nets[name] = True
            return name
        return base.cells[owner][1][pin_name]

    cell_text = []
    for index, name in enumerate(sorted(gates)):
        master, pins = patched.cells[name]
        connections = [f".{p}({verilog_name(released_net(local(n)))})" for p, n in sorted(pins.items())]
        cell_text.append(f"  {master} eco_cell_{index} (\n    " + ",\n    ".join(connections) + "\n  );\n")
    for name in added:
        master, pins = patched.cells[name]
        peer = flop_peers[name][0]
        peer_master, peer_pins = base.cells[peer]
        connections = []
        for pin_name, net in sorted(pins.items()):
            if pin_name in clock_pins[master]:
                wire = peer_pins[next(iter(clock_pins[peer_master]))]
            else:
                wire = released_net(local(net))
            connections.append(f".{pin_name}({verilog_name(wire)})")
        cell_text.append(f"  {master} {verilog_name(name)} (\n    " + ",\n    ".join(connections) + "\n  );\n")
    new_inputs = {name: local(patched.cells[name][1][pin_name]) for name, pin_name in changed}

    removed_count = 0
    with open(args.base) as source, open(args.netlist, "w") as target:
        current = None
        skipping = False
        wires_written = False
        start = re.compile(r"^\s+(\w+)\s+(\\\S+|\S+)\s*\($")
        for line in source:
            if current is None:
                if not wires_written and line.startswith("  wire"):
                    for net in sorted(new_nets):
                        target.write(f"  wire {net};\n")
                    wires_written = True
                if line.startswith("endmodule"):
                    target.writelines(cell_text)
                match = start.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = clean(match.group(2))
                    skipping = current in private
                    removed_count += skipping
            elif line.strip() == ");":
                current = None
                if skipping:
                    skipping = False
                    continue
            elif current in new_inputs and re.match(r"^\s*\.D\(", line):
                line = re.sub(r"\.D\(.*\)", f".D({new_inputs[current]})", line)
            if not skipping:
                target.write(line)
    print(f"cones: wrote {args.netlist} with {len(cell_text)} cells added and {removed_count} removed")
