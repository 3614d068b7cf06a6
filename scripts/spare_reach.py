#!/usr/bin/env python3
# Spare cell reach check

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# Units whose every register must have each spare type within reach
UNITS = {
    "flip": r"u_flip\.",
    "scheduler": r"u_scheduler\.",
    "config": r"u_config\.",
    "ring": r"u_ring\.",
    "lanes": r"g_lane\\?\[\d+\\?\]\.",
    "builder": r"u_builder\.",
}
REGISTER = re.compile(r"^(SDFH|DFF)")
SPARE = re.compile(r"^spare_(\d\d)_([a-z0-9]+)_(\d+)$")

# Spare types and their masters, the same as in flow/spares.tcl
SPARE_MASTERS = {
    "inv": "INVx1", "buf": "BUFx4", "nand2": "NAND2x1", "nor2": "NOR2x1",
    "and2": "AND2x2", "or2": "OR2x2", "xor2": "XOR2x1", "xnor2": "XNOR2x1",
    "aoi21": "AOI21x1", "oai21": "OAI21x1", "aoi22": "AOI22x1", "oai22": "OAI22x1",
    "sdf": "SDFHx1",
}

# Reach budget: the main clock's cycle and the share that a spare gate and its two wires may take
CYCLE_PS = 666.0
SHARE = 0.15
INPUT_SLEW_PS = 40.0
DRIVER = "INVx1"
REGISTER_MASTER = "SDFHx1"

# Wire estimate of the platform's signal layers, kohm and fF per um
WIRE_RC_FILE = "setRC.tcl"
LIBERTY_GROUPS = ["SIMPLE", "INVBUF", "AO", "OA", "SEQ"]


def liberty_files(platform):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for group in LIBERTY_GROUPS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_LVT_SS_nldm_*.lib*"))
        if not found:
            raise SystemExit(f"FAIL: no SS LVT Liberty of group {group} in {folder}")
        files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Return the text inside the braces that open at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


class Cell:
    def __init__(self, body):
        self.input_caps = {}
        self.tables = []
        for match in re.finditer(r"\n\s+pin \((\w+)\)", body):
            pin_body = group_body(body, match.end())
            direction = re.search(r"direction : (\w+);", pin_body).group(1)
            if direction == "input":
                self.input_caps[match.group(1)] = float(re.search(r"\bcapacitance : ([\d.]+);", pin_body).group(1))
                continue
            for kind in ("cell_rise", "cell_fall"):
                for table in re.finditer(rf"{kind} \(\w+\)", pin_body):
                    table_body = group_body(pin_body, table.end())
                    slews = numbers(re.search(r"index_1 \(\"([^\"]+)\"\)", table_body).group(1))
                    loads = numbers(re.search(r"index_2 \(\"([^\"]+)\"\)", table_body).group(1))
                    values = numbers(re.search(r"values \((.*?)\);", table_body, re.S).group(1).replace("\\", " "))
                    rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
                    self.tables.append((slews, loads, rows))

    def delay(self, slew, load):
        """Worst delay over every arc, rise and fall, interpolated in both indices."""
        return max(interpolate(table, slew, load) for table in self.tables)


def bracket(axis, value):
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def interpolate(table, slew, load):
    slews, loads, rows = table
    i, fraction_slew = bracket(slews, slew)
    j, fraction_load = bracket(loads, load)
    low = rows[i][j] + fraction_load * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + fraction_load * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + fraction_slew * (high - low)


def read_cells(platform, names):
    text = "".join(read_text(path) for path in liberty_files(platform))
    cells = {}
    for name in names:
        match = re.search(rf"cell \({name}_ASAP7_75t_L\)", text)
        if not match:
            raise SystemExit(f"FAIL: {name}_ASAP7_75t_L is not in the SS LVT Liberty")
        cells[name] = Cell(group_body(text, match.end()))
    return cells


def signal_wire_rc(platform):
    text = (Path(platform) / WIRE_RC_FILE).read_text()
    match = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", text)
    if not match:
        raise SystemExit(f"FAIL: no signal wire RC in {WIRE_RC_FILE}")
    return float(match.group(1)), float(match.group(2))


def added_delay(length, gate, driver, register_cap, resistance, capacitance):
    """Delay that a spare gate adds when it stands length um from the register it feeds.

    The register's old driver stands beside the register, so the path gains two wires of
    the given length: driver to spare and spare to register."""
    wire_cap = capacitance * length
    gate_cap = max(gate.input_caps.values())
    driver_extra = driver.delay(INPUT_SLEW_PS, gate_cap + wire_cap) - driver.delay(INPUT_SLEW_PS, register_cap)
    gate_delay = gate.delay(INPUT_SLEW_PS, wire_cap + register_cap)
    wires = 2 * 0.5 * resistance * capacitance * length ** 2 + resistance * length * (gate_cap + register_cap)
    return driver_extra + gate_delay + wires


def derive_reach(platform, verbose=True):
    resistance, capacitance = signal_wire_rc(platform)
    gate_names = [name for kind, name in SPARE_MASTERS.items() if kind != "sdf"]
    cells = read_cells(platform, set(gate_names + [DRIVER, REGISTER_MASTER]))
    register_cap = cells[REGISTER_MASTER].input_caps["D"]
    budget = SHARE * CYCLE_PS
    if verbose:
        print(f"budget {budget:.1f} ps ({SHARE:.0%} of {CYCLE_PS:.0f} ps), input slew {INPUT_SLEW_PS:.0f} ps, "
              f"driver {DRIVER}, wire {resistance * 1000:.1f} ohm/um and {capacitance:.3f} fF/um")
    reaches = {}
    for kind, name in SPARE_MASTERS.items():
        if kind == "sdf":
            continue
        gate = cells[name]
        low, high = 0.0, 1000.0
        if added_delay(low, gate, cells[DRIVER], register_cap, resistance, capacitance) > budget:
            raise SystemExit(f"FAIL: {name} alone takes more than the budget")
        for _ in range(60):
            middle = (low + high) / 2
            if added_delay(middle, gate, cells[DRIVER], register_cap, resistance, capacitance) > budget:
                high = middle
            else:
                low = middle
        reaches[kind] = low
        if verbose:
            alone = added_delay(0.0, gate, cells[DRIVER], register_cap, resistance, capacitance)
            print(f"  {kind:6s} {name:8s} {alone:5.1f} ps without wire, reach {low:6.1f} um")
    reach = min(reaches.values())
    if verbose:
        print(f"reach {reach:.1f} um, the least of the gate types, for every type")
    return reach


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(path, sizes):
    """Yield name, master and centre in um of every placed component."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"FAIL: no UNITS in {path}")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL: no COMPONENTS in {path}")
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
    for match in pattern.finditer(section.group(1)):
        name, master, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        yield name.replace("\\", ""), master, int(x) / scale + width / 2, int(y) / scale + height / 2


def main():
    parser = argparse.ArgumentParser(description="Check that every register of the named units has each spare type within reach.")
    parser.add_argument("def_file", type=Path, help="placed or final DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for the centres of the cells")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--reach", type=float, help="reach in um, in place of the one derived from the Liberty")
    args = parser.parse_args()

    # Derive the reach
    reach = args.reach if args.reach is not None else derive_reach(args.platform)

    # Read registers and spares
    if not args.def_file.is_file():
        print(f"FAIL: {args.def_file} does not exist")
        return 1
    print(f"reading {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    unit_patterns = {unit: re.compile(pattern) for unit, pattern in UNITS.items()}
    registers = {unit: [] for unit in UNITS}
    spares = {kind: [] for kind in SPARE_MASTERS}
    for name, master, x, y in read_components(args.def_file, sizes):
        spare = SPARE.match(name)
        if spare:
            if spare.group(2) in spares:
                spares[spare.group(2)].append((x, y))
            continue
        if not REGISTER.match(master):
            continue
        for unit, pattern in unit_patterns.items():
            if pattern.match(name):
                registers[unit].append((name, x, y))
                break

    # Find each register's nearest spare of each type
    failures = []
    for kind, places in spares.items():
        if not places:
            failures.append(f"no spare of type {kind}")
    header = f"{'unit':10s} {'registers':>9s} " + " ".join(f"{kind:>6s}" for kind in SPARE_MASTERS)
    print(f"largest distance from a register to the nearest spare of each type, um (reach {reach:.1f} um)")
    print(header)
    for unit, members in registers.items():
        if not members:
            failures.append(f"no register of unit {unit}")
            print(f"{unit:10s} {0:9d}")
            continue
        row = f"{unit:10s} {len(members):9d} "
        for kind, places in spares.items():
            if not places:
                row += f" {'-':>6s}"
                continue
            worst, worst_name = -1.0, ""
            for name, x, y in members:
                nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in places)
                if nearest > worst:
                    worst, worst_name = nearest, name
            row += f" {worst:6.1f}"
            if worst > reach:
                failures.append(f"{unit}: {worst_name} is {worst:.1f} um from the nearest {kind}")
        print(row)
    print("spares by type: " + ", ".join(f"{kind} {len(places)}" for kind, places in spares.items()))

    # Judge
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL: {len(failures)} misses of the spare reach")
        return 1
    print(f"PASS: every register of the {len(UNITS)} units has each of {len(SPARE_MASTERS)} spare types within {reach:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
