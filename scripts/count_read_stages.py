#!/usr/bin/env python3
# Candidate read stage count

import argparse
import gzip
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d+)"
    r"|(.)",
    re.S,
)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
NON_DATA_PINS = {"CLK", "clk", "SE", "SI", "RESETN", "SETN"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

REQUEST_EDGE_TO_ADDRESS = 2
READ_EDGE_TO_RECORD = 3


class ParseError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped[1:]))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        elif other is not None:
            tokens.append(("op", other))
    return tokens


def constant_width(text):
    if "'" not in text:
        return 32
    size = text.split("'")[0]
    return int(size) if size else 32


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise ParseError(f"expected '{value}' but found '{text}' at token {self.position}")

    def skip_statement(self):
        depth = 0
        while True:
            kind, text = self.take()
            if kind == "eof":
                raise ParseError("unterminated statement")
            if text in "({[":
                depth += 1
            elif text in ")}]":
                depth -= 1
            elif text == ";" and depth <= 0:
                return

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            kind, text = self.take()
            if kind == "eof":
                raise ParseError("unterminated parenthesis")
            if text == "(":
                depth += 1
            elif text == ")":
                depth -= 1

    def number(self):
        kind, text = self.take()
        if kind != "num":
            raise ParseError(f"expected a number but found '{text}'")
        return int(text)

    def bit_range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = self.number()
        self.expect("]")
        return (high, low)

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            kind, text = self.take()
            if text in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif text == "`":
                self.take()
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        if self.peek()[1] == "(":
            self.take()
            direction = None
            declared_range = None
            while self.peek()[1] != ")":
                kind, text = self.take()
                if text in ("input", "output", "inout"):
                    direction = text
                    declared_range = None
                    if self.peek()[1] in ("wire", "logic", "reg"):
                        self.take()
                    declared_range = self.bit_range()
                elif kind == "id":
                    module.ports.append(text)
                    if direction:
                        module.directions[text] = direction
                        module.ranges[text] = declared_range
                elif text != ",":
                    raise ParseError(f"unexpected '{text}' in the ports of {module.name}")
            self.take()
        self.expect(";")
        while True:
            kind, text = self.peek()
            if kind == "eof":
                raise ParseError(f"module {module.name} has no endmodule")
            if text == "endmodule":
                self.take()
                return module
            if text in DECLARATIONS:
                self.declaration(module)
            elif text == "assign":
                self.take()
                self.assignment(module)
            elif text in ("specify", "initial", "always", "function", "task", "generate", "primitive", "table"):
                raise ParseError(f"module {module.name} is not a netlist ('{text}')")
            elif kind == "id" and text in ("defparam", "parameter", "localparam", "reg", "integer", "supply"):
                self.skip_statement()
            elif kind == "id":
                self.instance(module)
            elif text == ";":
                self.take()
            else:
                raise ParseError(f"unexpected '{text}' in module {module.name}")

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
        declared_range = self.bit_range()
        while True:
            name = self.take()[1]
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            module.ranges[name] = declared_range
            if self.peek()[1] == "=":
                self.take()
                module.assigns.append(((name, None), self.expression()))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"unexpected '{separator}' in a declaration of {module.name}")

    def assignment(self, module):
        while True:
            left = self.expression()
            self.expect("=")
            right = self.expression()
            module.assigns.append((left, right))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"unexpected '{separator}' in an assign of {module.name}")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        while True:
            name = self.take()[1]
            if self.peek()[1] == "[":
                self.bit_range()
            self.expect("(")
            named = {}
            ordered = []
            while self.peek()[1] != ")":
                if self.peek()[1] == ".":
                    self.take()
                    pin = self.take()[1]
                    self.expect("(")
                    named[pin] = [] if self.peek()[1] == ")" else self.expression()
                    self.expect(")")
                elif self.peek()[1] == ",":
                    self.take()
                else:
                    ordered.append(self.expression())
            self.take()
            module.instances.append((cell, name, named, ordered))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"unexpected '{separator}' after instance {name}")

    # An expression is kept as a list of bit references, most significant first
    def expression(self):
        kind, text = self.peek()
        if text == "{":
            self.take()
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression()
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ParseError(f"unexpected '{separator}' in a concatenation")
        if kind == "num":
            self.take()
            return [None] * constant_width(text)
        if kind == "id":
            self.take()
            selected = self.bit_range()
            return [("ref", text, selected)]
        raise ParseError(f"unexpected '{text}' in an expression")


def expand(reference, ranges):
    if reference is None:
        return [None]
    _, name, selected = reference
    declared = ranges.get(name)
    if selected is None:
        if declared is None:
            return [(name, None)]
        high, low = declared
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]
    high, low = selected
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


def bits_of(expression, ranges):
    bits = []
    for reference in expression:
        bits.extend(expand(reference, ranges))
    return bits


class Netlist:
    def __init__(self):
        self.net_ids = {}
        self.parent = []
        self.cells = []
        self.names = []
        self.pins = []

    def net(self, key):
        index = self.net_ids.get(key)
        if index is None:
            index = len(self.parent)
            self.net_ids[key] = index
            self.parent.append(index)
        return index

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first


def port_bits(module, port):
    declared = module.ranges.get(port)
    if declared is None:
        return [(port, None)]
    high, low = declared
    step = -1 if high >= low else 1
    return [(port, index) for index in range(high, low + step, step)]


def flatten(modules, top, cell_ports):
    netlist = Netlist()

    def walk(module, prefix, bindings):
        def local(bit):
            if bit is None:
                return None
            if bit in bindings:
                return bindings[bit]
            name, index = bit
            return netlist.net((prefix + name, index))

        for left, right in module.assigns:
            left_bits = bits_of(left, module.ranges)
            right_bits = bits_of(right, module.ranges)
            for target, source in zip(reversed(left_bits), reversed(right_bits)):
                target_net = local(target)
                source_net = local(source)
                if target_net is not None and source_net is not None:
                    netlist.join(target_net, source_net)

        for cell, name, named, ordered in module.instances:
            full_name = prefix + name
            if cell in modules:
                child = modules[cell]
                child_bindings = {}
                connections = dict(named)
                for port, expression in zip(child.ports, ordered):
                    connections[port] = expression
                for port, expression in connections.items():
                    formal = port_bits(child, port)
                    actual = bits_of(expression, module.ranges)
                    for formal_bit, actual_bit in zip(reversed(formal), reversed(actual)):
                        net = local(actual_bit)
                        if net is not None:
                            child_bindings[formal_bit] = net
                walk(child, full_name + ".", child_bindings)
                continue
            connections = dict(named)
            if ordered:
                order = cell_ports.get(cell)
                if order is None:
                    raise ParseError(f"{full_name}: pins of {cell} by position, and its port order is unknown")
                for port, expression in zip(order, ordered):
                    connections[port] = expression
            pins = {}
            for pin, expression in connections.items():
                nets = [local(bit) for bit in bits_of(expression, module.ranges)]
                pins[pin] = [net for net in nets if net is not None]
            netlist.cells.append(cell)
            netlist.names.append(full_name)
            netlist.pins.append(pins)

    top_module = modules[top]
    walk(top_module, "", {})
    return netlist


def read_pin_directions(paths):
    directions = {}
    orders = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)", re.M)
    declaration = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for match in header.finditer(text):
            name = match.group(1)
            body_end = text.find("endmodule", match.end())
            body = text[match.end():body_end]
            orders[name] = [port.strip() for port in match.group(2).split(",") if port.strip()]
            pins = {}
            for kind, names in declaration.findall(body):
                names = re.sub(r"\b(wire|reg|logic)\b", " ", names)
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for pin in names.split(","):
                    pin = pin.strip()
                    if pin:
                        pins[pin] = kind
            directions[name] = pins
    return directions, orders


def default_model_paths(project):
    kit = Path(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    paths = sorted((kit / "verilog" / "stdcell").glob("asap7sc7p5t_*.v"))
    paths += sorted((project / "models").glob("*.v"))
    return paths


def main():
    project = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Count the register stages of the candidate read for every lane and bank.")
    parser.add_argument("netlist", type=Path, help="synthesized or routed Verilog netlist")
    parser.add_argument("--top", default=None, help="top module (default: the one that no other module instantiates)")
    parser.add_argument("--models", type=Path, action="append", default=None,
                        help="Verilog cell or macro models that give pin directions (default: the kit's cells and models/)")
    parser.add_argument("--lanes", type=int, default=None, help="number of lanes to expect (default: as found)")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--bank-cell", default="fakeram_256x128")
    args = parser.parse_args()
    started = time.time()

    # Read pin directions of cells and macros
    model_paths = args.models if args.models else default_model_paths(project)
    if not model_paths:
        print("FAIL: no cell models found")
        return 1
    directions, orders = read_pin_directions(model_paths)
    by_base = {}
    for name, pins in directions.items():
        by_base.setdefault(FLAVOUR.sub("", name), pins)
    print(f"read pin directions of {len(directions)} cells from {len(model_paths)} model files")

    # Parse and flatten the netlist
    try:
        text = args.netlist.read_text(errors="replace")
        modules = Parser(tokenize(text)).modules()
    except (OSError, ParseError) as error:
        print(f"FAIL: cannot read {args.netlist}: {error}")
        return 1
    if not modules:
        print(f"FAIL: no module in {args.netlist}")
        return 1
    top = args.top
    if top is None:
        used = {cell for module in modules.values() for cell, _, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            print(f"FAIL: cannot tell the top module among {sorted(tops)}, give --top")
            return 1
        top = tops[0]
    if top not in modules:
        print(f"FAIL: no module {top} in {args.netlist}")
        return 1
    try:
        netlist = flatten(modules, top, orders)
    except ParseError as error:
        print(f"FAIL: {error}")
        return 1
    print(f"read {args.netlist}: top {top}, {len(netlist.cells)} cells ({time.time() - started:.1f} s)")

    # Sort pins into data inputs and outputs, and cells into kinds
    count = len(netlist.cells)
    is_sequential = [False] * count
    is_macro = [False] * count
    outputs = [[] for _ in range(count)]
    loads = defaultdict(list)
    unknown = set()
    for index, (cell, pins) in enumerate(zip(netlist.cells, netlist.pins)):
        cell_pins = directions.get(cell) or by_base.get(FLAVOUR.sub("", cell))
        if cell_pins is None:
            if pins:
                unknown.add(cell)
            continue
        is_macro[index] = cell.startswith("fakeram")
        is_sequential[index] = is_macro[index] or bool(SEQUENTIAL.match(cell))
        for pin, nets in pins.items():
            direction = cell_pins.get(pin)
            if direction is None:
                unknown.add(f"{cell}.{pin}")
                continue
            nets = [netlist.find(net) for net in nets]
            if direction == "output":
                outputs[index].extend(nets)
            elif direction == "input":
                if is_sequential[index] and pin in NON_DATA_PINS:
                    continue
                for net in nets:
                    loads[net].append((index, pin))
    if unknown:
        print(f"FAIL: no pin directions for {', '.join(sorted(unknown)[:10])}")
        return 1

    # Find lanes, their request and record registers, and the banks
    lane_pattern = re.compile(r"(?:^|_)g_lane_(\d+)_u_lane_")
    request_pattern = re.compile(r"(req_row|track_valid(_reg)?_0)(_|$)")
    row_pattern = re.compile(r"req_row(_|$)")
    record_pattern = re.compile(r"record_")
    bank_pattern = re.compile(r"(?:^|_)g_bank_(\d+)_")
    lane_of = {}
    requests = defaultdict(list)
    rows = defaultdict(int)
    records = defaultdict(set)
    banks = {}
    for index, name in enumerate(netlist.names):
        normal = re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        if is_sequential[index] and not is_macro[index]:
            match = lane_pattern.search(normal)
            if match:
                lane = int(match.group(1))
                lane_of[index] = lane
                rest = normal[match.end():]
                if request_pattern.match(rest):
                    requests[lane].append(index)
                    rows[lane] += bool(row_pattern.match(rest))
                elif record_pattern.match(rest):
                    records[lane].add(index)
        if is_macro[index] and netlist.cells[index] == args.bank_cell:
            match = bank_pattern.search(normal)
            if not match:
                print(f"FAIL: {args.bank_cell} {name} has no bank number in its name")
                return 1
            banks[int(match.group(1))] = index

    lanes = args.lanes if args.lanes is not None else (max(lane_of.values()) + 1 if lane_of else 0)
    problems = []
    if lanes == 0:
        problems.append("no lane registers found")
    if sorted(banks) != list(range(args.banks)):
        problems.append(f"candidate banks found: {sorted(banks)}, expected 0 to {args.banks - 1}")
    for lane in range(lanes):
        if rows[lane] == 0:
            problems.append(f"lane {lane}: no request row register")
        if not records[lane]:
            problems.append(f"lane {lane}: no record register")
    print(f"found {lanes} lanes and {len(banks)} candidate banks")
    for lane in range(lanes):
        print(f"  lane {lane}: {len(requests[lane])} request bits ({rows[lane]} row), {len(records[lane])} record bits")

    # Collect the registers that each register feeds through logic
    fanout_cache = {}

    def fanout(source):
        reached = fanout_cache.get(source)
        if reached is not None:
            return reached
        reached = set()
        seen = set()
        stack = list(outputs[source])
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in loads.get(net, ()):
                if is_sequential[index]:
                    reached.add((index, pin))
                else:
                    stack.extend(outputs[index])
        fanout_cache[source] = reached
        return reached

    # Paths are cut at every macro and lane register, so each leg counts only
    # the stages between the lanes and the banks.
    def is_between(index):
        return not is_macro[index] and index not in lane_of

    def stage_counts(sources, target_key, label):
        edges = defaultdict(set)
        target_edges = defaultdict(set)
        pending = list(sources)
        visited = set(sources)
        while pending:
            node = pending.pop()
            for index, pin in fanout(node):
                key = target_key(index, pin)
                if key is not None:
                    target_edges[node].add(key)
                elif is_between(index):
                    edges[node].add(index)
                    if index not in visited:
                        visited.add(index)
                        pending.append(index)

        # Keep only registers that lead to a target
        reverse = defaultdict(set)
        for node, successors in edges.items():
            for successor in successors:
                reverse[successor].add(node)
        useful = set(target_edges)
        stack = list(useful)
        while stack:
            node = stack.pop()
            for predecessor in reverse[node]:
                if predecessor not in useful:
                    useful.add(predecessor)
                    stack.append(predecessor)

        # Count the stages of every path to every target, refusing loops
        counts = {}
        state = {}
        loops = []

        def visit(root):
            stack = [(root, iter(sorted(edges[root] & useful)))]
            state[root] = 1
            while stack:
                node, successors = stack[-1]
                advanced = False
                for successor in successors:
                    if successor == node:
                        loops.append(f"{label}: {netlist.names[node]} holds its own value")
                        continue
                    if state.get(successor) == 1:
                        loops.append(f"{label}: loop through {netlist.names[successor]}")
                        continue
                    if state.get(successor) is None:
                        state[successor] = 1
                        stack.append((successor, iter(sorted(edges[successor] & useful))))
                        advanced = True
                        break
                if advanced:
                    continue
                stack.pop()
                result = defaultdict(set)
                for key in target_edges.get(node, ()):
                    result[key].add(1)
                for successor in edges[node] & useful:
                    if successor != node:
                        for key, lengths in counts.get(successor, {}).items():
                            result[key].update(length + 1 for length in lengths)
                counts[node] = result
                state[node] = 2

        combined = defaultdict(set)
        for source in sources:
            if source in useful:
                if state.get(source) is None:
                    visit(source)
                for key, lengths in counts[source].items():
                    combined[key].update(lengths)
        return combined, loops

    # Leg from each lane request to the bank pins
    bank_index = {index: bank for bank, index in banks.items()}

    def bank_pin(index, pin):
        if index in bank_index:
            return (bank_index[index], pin)
        return None

    to_bank = {}
    for lane in range(lanes):
        counts, loops = stage_counts(requests[lane], bank_pin, f"lane {lane} request")
        problems.extend(loops)
        to_bank[lane] = counts

    # Leg from each bank's read data to the lane record registers
    record_lane = {index: lane for lane in range(lanes) for index in records[lane]}

    def record_target(index, pin):
        return record_lane.get(index)

    to_record = {}
    for bank in sorted(banks):
        counts, loops = stage_counts([banks[bank]], record_target, f"bank {bank} read")
        problems.extend(loops)
        to_record[bank] = counts

    # Judge every lane and bank pair
    table = []
    for lane in range(lanes):
        row = []
        for bank in range(args.banks):
            address = set()
            others = set()
            for (reached_bank, pin), lengths in to_bank[lane].items():
                if reached_bank == bank:
                    (address if pin == "addr_in" else others).update(lengths)
            returned = to_record.get(bank, {}).get(lane, set())
            totals = sorted({first + second for first in address for second in returned})
            row.append("/".join(str(total) for total in totals) if totals else "-")
            if address != {REQUEST_EDGE_TO_ADDRESS}:
                problems.append(f"lane {lane} bank {bank}: request reaches addr_in after {sorted(address) or 'no'} stages, expected {REQUEST_EDGE_TO_ADDRESS}")
            if others - {REQUEST_EDGE_TO_ADDRESS}:
                problems.append(f"lane {lane} bank {bank}: request reaches other bank pins after {sorted(others)} stages")
            if returned != {READ_EDGE_TO_RECORD}:
                problems.append(f"lane {lane} bank {bank}: rd_out reaches the record after {sorted(returned) or 'no'} stages, expected {READ_EDGE_TO_RECORD}")
        table.append(row)

    # Print the table and the verdict
    expected = REQUEST_EDGE_TO_ADDRESS + READ_EDGE_TO_RECORD
    print(f"register stages from lane request to lane record (expected {expected})")
    print("lane " + "".join(f"{'b' + str(bank):>6}" for bank in range(args.banks)))
    for lane, row in enumerate(table):
        print(f"{lane:4d} " + "".join(f"{entry:>6}" for entry in row))
    for problem in problems[:40]:
        print(f"ERROR {problem}")
    if len(problems) > 40:
        print(f"ERROR and {len(problems) - 40} more")
    seconds = time.time() - started
    if problems:
        print(f"FAIL: {len(problems)} faults in the candidate read ({seconds:.1f} s)")
        return 1
    print(f"PASS: all {lanes * args.banks} lane and bank pairs take exactly {expected} stages ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
