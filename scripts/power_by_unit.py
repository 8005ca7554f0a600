#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNITS = ["u_window", "u_divider", "u_tone", "u_linebuf", "u_lb0", "u_lb1", "u_lb2", "u_lb3", "u_lb4", "u_lb5",
         "u_lb6", "u_lb7", "u_hist", "u_lut", "u_vin", "u_vout", "u_spi", "u_regs", "u_mbist", "u_clkrst", "u_detail"]
WINDOW_PARTS = {"g_lane": "lanes", "u_sums": "sums"}
TREE = "clock tree"
GATES = "clock gates"
PADS = "pads"
PHYSICAL = "fill and antenna"
SPARES = "spare cells"
UNASSIGNED = "unassigned"

# Output pins of the kit's standard cells. Any other pin is taken as an input.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TREE_PREFIXES = ("clkbuf_", "clkload", "clkinv", "sram_clock_tap_")
GATE_CELLS = re.compile(r"sg13g2_s?lgcp_\d+$")
RING_CELLS = re.compile(r"sg13g2_(IOPad\w+|Filler\d+|Corner)$|bondpad_")
PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")

# Nets wider than this (resets, scan enable, constants) would join unrelated units, so labels do not spread over them.
SPREAD_FANOUT = 16


class Failure(Exception):
    pass


# POWER TABLE
def read_instances(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}:1: the columns are {header}, not {COLUMNS}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if not all(math.isfinite(value) for value in watts):
                raise Failure(f"{path}:{number}: a figure is not finite")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *watts)
    if not rows:
        raise Failure(f"{path} holds no instances")
    return rows


# NETLIST
STATEMENT = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    return name.strip().removeprefix("\\")


def nets_of(connection):
    if connection.startswith("{"):
        return [plain(net) for net in re.findall(r"\\\S+\s|[^{},\s]+", connection[1:-1])]
    return [plain(connection)] if connection.strip() else []


def read_netlist(path):
    """{instance: (cell, {pin: [nets]})} of a flat gate-level netlist."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body or "endmodule" in body[1]:
        raise Failure(f"{path} does not hold exactly one module")
    instances = {}
    for statement in body[1].split(";"):
        if not statement.strip() or re.match(r"\s*(input|output|inout|wire|assign)\b", statement):
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise Failure(f"{path}: cannot read '{' '.join(statement.split())[:120]}'")
        pins = {pin: nets_of(connection) for pin, connection in CONNECTION.findall(match[3])}
        if CONNECTION.sub("", match[3]).strip(", \n\t"):
            raise Failure(f"{path}: cannot read the connections of {plain(match[2])}")
        instances[plain(match[2])] = (match[1], pins)
    if not instances:
        raise Failure(f"{path} holds no instances")
    return instances


# UNITS
def unit_of_name(name):
    """The unit that a hierarchical instance or net name lies in, or None."""
    parts = re.split(r"[./]", name)
    if parts[0] != "u_core" or len(parts) < 3:
        return None
    unit = parts[1]
    if unit == "u_window":
        part = re.sub(r"\[.*", "", parts[2])
        return f"u_window.{WINDOW_PARTS[part]}" if part in WINDOW_PARTS else "u_window"
    return re.sub(r"^(u_scan_mux)\d+$", r"\1", unit)


def fixed_group(name, cell):
    if PHYSICAL_CELLS.match(cell):
        return PHYSICAL
    if re.match(r"spare_\d+_", name):
        return SPARES
    if RING_CELLS.match(cell) or name.startswith(("pad_", "IO_")):
        return PADS
    if GATE_CELLS.match(cell):
        return GATES
    if name.startswith(TREE_PREFIXES):
        return TREE
    return None


def assign(power, netlist):
    groups = {}
    for name, (cell, *_) in power.items():
        groups[name] = fixed_group(name, cell) or unit_of_name(name)
        if name not in netlist and groups[name] not in (PHYSICAL, PADS):
            raise Failure(f"{name} ({cell}) has power but is not in the netlist")

    loads = collections.defaultdict(list)
    for name, (_, pins) in netlist.items():
        for nets in pins.values():
            for net in nets:
                if not re.match(r"\d*'[bh]", net):
                    loads[net].append(name)

    # Cells that drive a net of a unit's own name take that unit.
    for name, (_, pins) in netlist.items():
        if name in groups and groups[name] is None:
            driven = [unit_of_name(net) for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
            driven = [unit for unit in driven if unit]
            if driven:
                groups[name] = collections.Counter(driven).most_common(1)[0][0]

    # Labels then spread to unnamed cells, round by round, from the units of their neighbours.
    neighbours = collections.defaultdict(set)
    for net, names in loads.items():
        if len(names) <= SPREAD_FANOUT:
            for name in names:
                neighbours[name].update(names)
    spreading = {PADS, TREE, GATES, PHYSICAL, SPARES}
    while True:
        found = {}
        for name, group in groups.items():
            if group is not None:
                continue
            votes = collections.Counter(groups[other] for other in neighbours[name]
                                        if other != name and groups.get(other) not in spreading and groups.get(other))
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not found:
            break
        groups.update(found)
    return {name: group or UNASSIGNED for name, group in groups.items()}


# TABLE
def macro_milliwatts(config):
    if not config.is_file():
        raise Failure(f"{config} is missing")
    with open(config, "rb") as stream:
        settings = tomllib.load(stream)
    given = settings.get("power", {}).get("macro_mw", {})
    if not all(isinstance(value, (int, float)) and value > 0 for value in given.values()):
        raise Failure(f"{config}: [power] macro_mw holds a figure that is not a positive number")
    return given


def order(group):
    if group.startswith("u_window"):
        return (0, group)
    if group in UNITS:
        return (UNITS.index(group), group)
    fixed = [TREE, GATES, PADS, SPARES, PHYSICAL, UNASSIGNED]
    return (len(UNITS) + 1 + fixed.index(group), group) if group in fixed else (len(UNITS), group)


def table(power, groups, macros):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        group = groups[name]
        row = sums[group]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += macros.get(cell, 0.0) / 1e3
        row[5] += total + macros.get(cell, 0.0) / 1e3
    return sums


def print_table(sums, total_w, source):
    print(f"Power by unit, from {source}")
    print()
    print(f"{'unit':<22}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>10}{'macro':>9}{'total':>10}{'share':>8}")
    print(f"{'':<22}{'':>8}{'mW':>11}{'mW':>11}{'mW':>10}{'mW':>9}{'mW':>10}{'%':>8}")

    def line(label, row):
        print(f"{label:<22}{row[0]:>8}{row[1] * 1e3:>11.3f}{row[2] * 1e3:>11.3f}{row[3] * 1e3:>10.4f}"
              f"{row[4] * 1e3:>9.3f}{row[5] * 1e3:>10.3f}{100 * row[5] / total_w:>8.1f}")

    window = [group for group in sums if group.startswith("u_window")]
    if window:
        line("u_window", [sum(sums[group][i] for group in window) for i in range(6)])
        for group in sorted(window):
            line("  " + (group.split(".", 1)[1] if "." in group else "control"), sums[group])
    for group in sorted((group for group in sums if not group.startswith("u_window")), key=order):
        line(group, sums[group])
    print(f"{'total':<22}{sum(row[0] for row in sums.values()):>8}{'':>51}{total_w * 1e3:>10.3f}")


def main():
    parser = argparse.ArgumentParser(description="Sums the power of a sign-off run by unit of u_core, "
                                     "with the clock tree, clock gates and pads on rows of their own.")
    parser.add_argument("signoff_dir", type=Path, help="the sign-off run folder, with power/instances.tsv and report.json")
    parser.add_argument("--netlist", type=Path, required=True, help="the final netlist that the run measured")
    parser.add_argument("--config", type=Path, required=True, help="the configuration of that run, for [power] macro_mw")
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest gap to the run's power_mw, in percent")
    args = parser.parse_args()

    try:
        power = read_instances(args.signoff_dir / "power" / "instances.tsv")
        report_path = args.signoff_dir / "report.json"
        if not report_path.is_file():
            raise Failure(f"{report_path} is missing")
        figures = json.loads(report_path.read_text()).get("figures", {})
        if "power_mw" not in figures:
            raise Failure(f"{report_path} gives no power_mw, so the power check did not finish")
        macros = macro_milliwatts(args.config)
        groups = assign(power, read_netlist(args.netlist))
    except Failure as error:
        print(f"power_by_unit: {error}", file=sys.stderr)
        return 1

    sums = table(power, groups, macros)
    total_w = sum(row[5] for row in sums.values())
    print_table(sums, total_w, args.signoff_dir)
    gap = 100 * abs(total_w * 1e3 - figures["power_mw"]) / figures["power_mw"]
    print(f"the run's power_mw is {figures['power_mw']:.3f} mW, {gap:.3f} % from this table")
    if gap > args.tolerance:
        print(f"power_by_unit: the table's total lies {gap:.2f} % from the run's power_mw", file=sys.stderr)
        return 1
    if UNASSIGNED in sums:
        print(f"note: {sums[UNASSIGNED][0]} cells reach no unit through the netlist and stand as {UNASSIGNED}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
