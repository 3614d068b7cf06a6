#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCKS = ["clk", "ring_clk"]


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = []
        self.driver = {}

    def add_port(self, direction, name, width):
        if width is None:
            self.ports[name] = direction
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def net_name(tokens):
    if not tokens or tokens[0] == "{":
        return None
    name = tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    if len(tokens) == 1:
        return name
    return None


def parse_range(tokens):
    if len(tokens) >= 5 and tokens[0] == "[" and tokens[2] == ":" and tokens[4] == "]":
        return (int(tokens[1]), int(tokens[3])), tokens[5:]
    return None, tokens


def parse_instance(statement):
    master, name = statement[0], statement[1].lstrip("\\")
    pins = {}
    index = 2
    if index >= len(statement) or statement[index] != "(":
        return None
    index += 1
    while index < len(statement) and statement[index] == ".":
        pin = statement[index + 1]
        index += 3
        depth = 1
        start = index
        while depth:
            if statement[index] == "(":
                depth += 1
            elif statement[index] == ")":
                depth -= 1
            index += 1
        pins[pin] = net_name(statement[start:index - 1])
        if index < len(statement) and statement[index] == ",":
            index += 1
    return master, name, pins


def read_netlist(path):
    netlist = Netlist()
    for statement in statements(path.read_text()):
        keyword = statement[0]
        if keyword in ("module", "wire", "supply0", "supply1"):
            continue
        if keyword in ("input", "output", "inout"):
            width, names = parse_range(statement[1:])
            for name in names:
                if name != ",":
                    netlist.add_port(keyword, name.lstrip("\\"), width)
            continue
        if keyword == "assign":
            equals = statement.index("=")
            target = net_name(statement[1:equals])
            source = net_name(statement[equals + 1:])
            if target:
                netlist.driver[target] = ("assign", source)
            continue
        instance = parse_instance(statement)
        if instance is None:
            continue
        number = len(netlist.instances)
        netlist.instances.append(instance)
        for pin, net in instance[2].items():
            if net and pin in OUTPUT_PINS:
                netlist.driver[net] = (number, pin)
    return netlist


def trace_clock(netlist, net, memo):
    path = []
    port = None
    for _ in range(256):
        if net in memo:
            port = memo[net]
            break
        path.append(net)
        if netlist.ports.get(net) == "input":
            port = net
            break
        driver = netlist.driver.get(net)
        if driver is None:
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, _, pins = netlist.instances[driver[0]]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A")
        elif CLOCK_GATE.match(master):
            net = pins.get("CLK")
        else:
            break
    for visited in path:
        memo[visited] = port
    return port


def trace_chain(netlist, index):
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    flops = []
    inverted = 0
    seen = set()
    while net != start:
        if net is None:
            return flops, inverted, "meets a constant or a bus"
        if net in seen:
            return flops, inverted, f"loops at {net}"
        seen.add(net)
        if netlist.ports.get(net) == "input":
            return flops, inverted, f"starts at {net}"
        driver = netlist.driver.get(net)
        if driver is None:
            return flops, inverted, f"net {net} has no driver"
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, name, pins = netlist.instances[driver[0]]
        if BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inverted ^= 1
            net = pins.get("A")
        elif SCAN_FLOP.match(master) and "SI" in pins:
            flops.append(driver[0])
            inverted ^= driver[1] == "QN"
            net = pins["SI"]
        else:
            return flops, inverted, f"{net} is driven by {master} {name}"
    flops.reverse()
    return flops, inverted, None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, help="chain table for the scan shift testbench")
    args = parser.parse_args()

    # Read the netlist
    if not args.netlist.is_file():
        print(f"FAIL: no netlist {args.netlist}")
        return 1
    print(f"reading {args.netlist}")
    netlist = read_netlist(args.netlist)
    scan_flops = [number for number, (master, _, _) in enumerate(netlist.instances) if SCAN_FLOP.match(master)]
    chain_count = sum(1 for port in netlist.ports if port.startswith("scan_out["))
    print(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flops, {chain_count} scan outputs")
    if chain_count == 0:
        print("FAIL: the netlist has no scan_out port")
        return 1

    # Trace each chain back from its output
    failed = False
    chained = {}
    memo = {}
    rows = []
    print(f"{'chain':>5} {'length':>6} {'clock':<9} {'inverts':<7} result")
    for index in range(chain_count):
        flops, inverted, fault = trace_chain(netlist, index)
        clocks = {trace_clock(netlist, netlist.instances[flop][2].get("CLK"), memo) for flop in flops}
        for flop in flops:
            chained.setdefault(flop, []).append(index)
        clock = clocks.pop() if len(clocks) == 1 else None
        if fault is None and not flops:
            fault = "no flops"
        elif fault is None and clock not in CLOCKS:
            fault = f"clocks {sorted(str(name) for name in clocks | {clock})}"
        clock_code = CLOCKS.index(clock) if clock in CLOCKS else len(CLOCKS)
        clock_name = clock if clock in CLOCKS else ("-" if not flops else "mixed")
        result = "ok" if fault is None else f"BROKEN, {fault}"
        print(f"{index:>5} {len(flops):>6} {clock_name:<9} {inverted:<7} {result}")
        failed |= fault is not None
        rows.append((index, len(flops) if fault is None else 0, clock_code, inverted))

    # Count chains and flops by clock
    for code, name in enumerate(CLOCKS):
        on_clock = [row for row in rows if row[2] == code and row[1] > 0]
        print(f"chains on {name}: {len(on_clock)}, with {sum(row[1] for row in on_clock)} flops")

    # Account for every scan flop
    unchained = [netlist.instances[number][1] for number in scan_flops if number not in chained]
    shared = [netlist.instances[number][1] for number, chains in chained.items() if len(chains) > 1]
    if unchained:
        print(f"FAIL: {len(unchained)} scan flops are in no chain, such as {unchained[0]}")
        failed = True
    if shared:
        print(f"FAIL: {len(shared)} scan flops are in several chains, such as {shared[0]}")
        failed = True

    # Write the table for the testbench
    if args.out:
        with args.out.open("w") as table:
            for row in rows:
                table.write(" ".join(str(value) for value in row) + "\n")
        print(f"wrote {args.out}")

    print("chain trace " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
