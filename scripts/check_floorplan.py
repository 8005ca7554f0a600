#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import (LayoutError, Design, kit_lefs, overlap, placed_box, read_design,
                          read_library, read_settings, via_shapes)

UTILIZATION_TARGET = 53.0
UTILIZATION_MARGIN = 0.5
KEEPOUT_SHARE = 5
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_COUNT = 10
SRAM_ORIENTATIONS = {"N": "R0", "FS": "MX"}
GRID_UM = 0.005
CHAIN_COUNT = 8
LOWEST_SIGNAL_LAYER = "Metal1"
HIGHEST_SIGNAL_LAYER = "Metal5"
LOWEST_POWER_ONLY_LAYER = "TopMetal1"
PADS_PER_SIDE = 17
SPARE = re.compile(r"spare_\d+_\w+$")

PAD_IN = "sg13g2_IOPadIn"
PAD_OUT = "sg13g2_IOPadOut16mA"
CORE_SIDE_PIN = {PAD_IN: "p2c", PAD_OUT: "c2p"}
SUPPLY_PIN = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss",
              "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss"}


def _ports():
    ports = {"vin_pclk": ("west", PAD_IN), "vin_lval": ("west", PAD_IN), "vin_fval": ("west", PAD_IN)}
    ports.update({f"vin_data[{bit}]": ("west", PAD_IN) for bit in range(14)})
    for name in ("vout_clk", "vout_de", "vout_lval", "vout_fval"):
        ports[name] = ("east", PAD_OUT)
    ports.update({f"vout_data[{bit}]": ("east", PAD_OUT) for bit in range(8)})
    for name in ("spi_sclk", "spi_cs_n", "spi_mosi", "scan_en", "test_mode"):
        ports[name] = ("north", PAD_IN)
    ports["spi_miso"] = ("north", PAD_OUT)
    ports["clk"] = ("south", PAD_IN)
    ports["rst_n"] = ("south", PAD_IN)
    ports["stat_irq"] = ("south", PAD_OUT)
    return ports


PORTS = _ports()
SUPPLY_PADS = {
    "north": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 3, "sg13g2_IOPadIOVss": 4},
    "south": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 5, "sg13g2_IOPadIOVss": 5},
    "east": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 2, "sg13g2_IOPadIOVss": 1},
    "west": {},
}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures += 1


def plain(name):
    return name.replace("\\", "")


def sample(names, count=3):
    names = sorted(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


def area_um2(box, dbu):
    return (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu


# ROUTING WATCH
class RoutingWatch:
    """Collects signal routing above the top signal layer and below TopMetal1 in the keep-out."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.top_signal = library.routing_index(HIGHEST_SIGNAL_LAYER)
        self.power_only = library.routing_index(LOWEST_POWER_ONLY_LAYER)
        self.keepout = None
        self.wires = collections.Counter()
        self.vias = 0
        self.above = collections.Counter()
        self.above_nets = set()
        self.inside = collections.Counter()
        self.inside_nets = set()

    def _keepout(self):
        if self.keepout is None:
            self.keepout = keepout_box(self.design)
        return self.keepout

    def wire(self, net, layer, box):
        self.wires[layer] += 1
        index = self.library.routing_index(layer)
        if index > self.top_signal:
            self.above[layer] += 1
            self.above_nets.add(net)
        if index < self.power_only and overlap(box, self._keepout()):
            self.inside[layer] += 1
            self.inside_nets.add(net)

    def via(self, net, name, point):
        self.vias += 1
        for layer, box in via_shapes(self.design, self.library, name):
            index = self.library.routing_index(layer)
            if index > self.top_signal:
                self.above[layer] += 1
                self.above_nets.add(net)
            moved = (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1])
            if index < self.power_only and overlap(moved, self._keepout()):
                self.inside[layer] += 1
                self.inside_nets.add(net)


def core_box(design):
    boxes = [box for _, _, kind, box in design.rows if kind == "CORE"]
    if not boxes:
        raise LayoutError("the DEF has no rows of a CORE site, so the core cannot be found")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def keepout_box(design):
    core = core_box(design)
    width = (core[2] - core[0]) // KEEPOUT_SHARE
    height = (core[3] - core[1]) // KEEPOUT_SHARE
    return (core[0], core[1], core[0] + width, core[1] + height)


def masters_known(design, library):
    missing = {c.master for c in design.components.values() if c.master not in library.macros}
    if missing:
        raise LayoutError(f"no LEF defines the masters {sample(missing)}; add them with --lef")


# UTILIZATION
def utilization(design, library, fill_cells):
    """Cell and macro area over the core, without fill and decap, with the spare cells' share."""
    cells = macros = spares = 0.0
    counted = spare_count = 0
    for component in design.components.values():
        macro = library.macros[component.master]
        if component.master in fill_cells or macro.kind.startswith("CORE SPACER"):
            continue
        if macro.kind.startswith("CORE"):
            cells += macro.size[0] * macro.size[1]
            counted += 1
            if SPARE.match(plain(component.name)):
                spares += macro.size[0] * macro.size[1]
                spare_count += 1
        elif macro.kind.startswith("BLOCK"):
            macros += macro.size[0] * macro.size[1]
            counted += 1
    core_area = area_um2(core_box(design), design.dbu)
    return {"share": 100.0 * (cells + macros) / core_area, "cells": cells, "macros": macros, "spares": spares,
            "counted": counted, "spare_count": spare_count, "core_area": core_area}


def check_utilization(report, design, library, fill_cells, margin):
    figures = utilization(design, library, fill_cells)
    share, cells, macros, spares = figures["share"], figures["cells"], figures["macros"], figures["spares"]
    counted, spare_count, core_area = figures["counted"], figures["spare_count"], figures["core_area"]
    passed = abs(share - UTILIZATION_TARGET) <= margin
    report.item("utilization", passed,
                f"{share:.1f}% ({cells:,.0f} um2 of standard cells and {macros:,.0f} um2 of macros, "
                f"{counted} instances without fill and decap, {spare_count} of them spare cells of "
                f"{spares:,.0f} um2 ({100.0 * spares / core_area:.2f} points), over a core of {core_area:,.0f} um2; "
                f"target {UTILIZATION_TARGET:g} +- {margin:g} points)")


# KEEP-OUT
def check_keepout(report, design, library, watch, routed):
    dbu = design.dbu
    keepout = keepout_box(design)
    where = (f"({keepout[0] / dbu:g}, {keepout[1] / dbu:g}) to ({keepout[2] / dbu:g}, {keepout[3] / dbu:g}) um")

    inside = []
    unplaced = []
    for component in design.components.values():
        macro = library.macros[component.master]
        if not (macro.kind.startswith("CORE") or macro.kind.startswith("BLOCK")):
            continue
        if component.x is None:
            unplaced.append(component.name)
            continue
        if overlap(placed_box(component, macro, dbu), keepout):
            inside.append(component.name)
    if unplaced:
        report.item("keepout_cells", False, f"{len(unplaced)} cells are not placed ({sample(unplaced)}), "
                                            f"so the keep-out {where} cannot be judged")
    else:
        report.item("keepout_cells", not inside,
                    f"{len(inside)} cells or macros overlap the keep-out {where}"
                    + (f": {sample(inside)}" if inside else ""))

    rows = [name for name, _, kind, box in design.rows if kind == "CORE" and overlap(box, keepout)]
    report.item("keepout_rows", not rows,
                f"{len(rows)} core rows enter the keep-out" + (f": {sample(rows)}" if rows else ""))

    if not routed:
        report.item("keepout_routing", True, "the DEF holds no signal routing, so none enters the keep-out")
    else:
        detail = ", ".join(f"{count} on {layer}" for layer, count in sorted(watch.inside.items()))
        report.item("keepout_routing", not watch.inside,
                    f"{sum(watch.inside.values())} signal wire or via shapes below {LOWEST_POWER_ONLY_LAYER} "
                    f"enter the keep-out" + (f" ({detail}; nets {sample(watch.inside_nets)})" if detail else ""))

    power_only = library.routing_index(LOWEST_POWER_ONLY_LAYER)
    supply = collections.Counter()
    for net, shapes in design.special.items():
        for layer, box, _ in shapes["wires"]:
            if library.routing_index(layer) < power_only and overlap(box, keepout):
                supply[f"{net} {layer}"] += 1
        for name, point in shapes["vias"]:
            for layer, box in via_shapes(design, library, name):
                moved = (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1])
                if library.routing_index(layer) < power_only and overlap(moved, keepout):
                    supply[f"{net} {layer}"] += 1
    detail = ", ".join(f"{count} on {key}" for key, count in sorted(supply.items()))
    report.item("keepout_supply", not supply,
                f"{sum(supply.values())} supply shapes below {LOWEST_POWER_ONLY_LAYER} enter the keep-out"
                + (f" ({detail})" if detail else ""))


# PADS
def pad_side(box, die):
    center_x = (box[0] + box[2]) / 2
    center_y = (box[1] + box[3]) / 2
    distances = {"west": center_x - die[0], "east": die[2] - center_x,
                 "south": center_y - die[1], "north": die[3] - center_y}
    return min(distances, key=distances.get)


def port_of_net(design, net):
    for pin in design.pin_nets.get(net, []):
        if plain(pin) in PORTS:
            return plain(pin)
    return plain(net) if plain(net) in PORTS else None


def port_of_core_net(net):
    tail = re.split(r"[/.]", plain(net))[-1]
    found = []
    for port in PORTS:
        match = re.fullmatch(r"([a-z_]+?)(?:\[(\d+)\])?", port)
        base, bit = match.groups()
        pattern = re.escape(base) + r"(_[A-Za-z0-9]+)?" + (rf"\[{bit}\]" if bit else "")
        if re.fullmatch(pattern, tail):
            found.append(port)
    return found[0] if len(found) == 1 else None


def check_pads(report, design, library):
    dbu = design.dbu
    found = {}
    problems = []
    supply_problems = []
    sides = {side: {"signal": [], "supply": collections.Counter(), "total": 0} for side in SUPPLY_PADS}
    placed = 0
    wildcard = {}
    for net, pairs in design.special_connections.items():
        for instance, pin in pairs:
            if instance == "*":
                wildcard[pin] = net

    for component in design.components.values():
        macro = library.macros[component.master]
        if not macro.kind.startswith("PAD") or macro.kind.startswith("PAD SPACER"):
            continue
        if component.x is None:
            problems.append(f"pad {component.name} ({component.master}) is not placed")
            continue
        side = pad_side(placed_box(component, macro, dbu), design.die)
        sides[side]["total"] += 1
        pins = design.connections.get(component.name, {})
        if component.master in SUPPLY_PIN:
            pin = SUPPLY_PIN[component.master]
            net = None
            for special, pairs in design.special_connections.items():
                if (component.name, pin) in pairs:
                    net = special
            net = net or wildcard.get(pin) or pins.get(pin)
            if net is None:
                supply_problems.append(f"{component.name} has nothing on its {pin} pin")
            sides[side]["supply"][component.master] += 1
            continue
        if component.master not in CORE_SIDE_PIN:
            problems.append(f"pad {component.name} is a {component.master}, which the pin table does not use")
            continue
        core_pin = CORE_SIDE_PIN[component.master]
        core_net = pins.get(core_pin)
        port = port_of_net(design, pins["pad"]) if pins.get("pad") else None
        if port is None and core_net:
            port = port_of_core_net(core_net)
        if core_net is None:
            problems.append(f"pad {component.name} has nothing on its core-side pin {core_pin}")
        if port is None:
            problems.append(f"pad {component.name} ({component.master}, pad net {pins.get('pad')}, "
                            f"core net {core_net}) carries no port of the pin table")
            continue
        if port in found:
            problems.append(f"{port} has two pads: {found[port][0]} and {component.name}")
            continue
        found[port] = (component.name, core_net, side)
        expected_side, expected_master = PORTS[port]
        if side != expected_side:
            problems.append(f"{port} ({component.name}) is on the {side} side, the pin table puts it {expected_side}")
        elif component.master != expected_master:
            problems.append(f"{port} ({component.name}) is a {component.master}, the pin table gives {expected_master}")
        elif core_net is not None:
            placed += 1
        sides[side]["signal"].append(port)

    for side, expected in SUPPLY_PADS.items():
        seen = sides[side]
        text = [f"{seen['total']} pads", f"{len(seen['signal'])} signal"]
        supply = ", ".join(f"{count} {master[len('sg13g2_IOPad'):]}" for master, count in sorted(seen["supply"].items()))
        text.append(f"supply {supply or 'none'}")
        wanted = ", ".join(f"{count} {master[len('sg13g2_IOPad'):]}" for master, count in sorted(expected.items()))
        passed = seen["total"] == PADS_PER_SIDE and dict(seen["supply"]) == expected
        report.item(f"pads_{side}", passed,
                    "; ".join(text) + f" (want {PADS_PER_SIDE} pads, supply {wanted or 'none'})")

    missing = sorted(set(PORTS) - set(found))
    if missing:
        problems.append(f"no pad carries {sample(missing, 6)}")
    report.item("pad_signals", not problems,
                f"{placed} of {len(PORTS)} signal pads on their sides with their pad cells and core nets"
                + ("" if not problems else "; " + "; ".join(problems)))
    supplies = sum(sum(seen["supply"].values()) for seen in sides.values())
    report.item("pad_supplies", not supply_problems,
                f"{supplies - len(supply_problems)} of {supplies} supply pads have a net on their own supply pin"
                + ("" if not supply_problems else f" ({sample(supply_problems)})"))
    return found


# MACROS
def check_macros(report, design):
    grid = round(GRID_UM * design.dbu)
    macros = [c for c in design.components.values() if c.master == SRAM]
    report.item("macro_count", len(macros) == SRAM_COUNT, f"{len(macros)} {SRAM} (want {SRAM_COUNT})")
    for component in sorted(macros, key=lambda c: c.name):
        problems = []
        if component.x is None:
            report.item(f"macro {plain(component.name)}", False, "not placed")
            continue
        orientation = SRAM_ORIENTATIONS.get(component.orient)
        if orientation is None:
            problems.append(f"orientation {component.orient} is neither R0 (N) nor MX (FS)")
        if component.x % grid or component.y % grid:
            problems.append(f"origin off the {GRID_UM} um grid")
        report.item(f"macro {plain(component.name)}", not problems,
                    f"{orientation or component.orient} at ({component.x / design.dbu:g}, {component.y / design.dbu:g}) um, "
                    f"{component.status}" + ("; " + "; ".join(problems) if problems else ""))


# SCAN CHAINS
def read_chains(path):
    chains = []
    chain = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            match = re.fullmatch(r"chain (\d+) in (\S+)(?: out (\S+))?", " ".join(words))
            if match:
                if chain is not None:
                    raise LayoutError(f"{path}:{number}: chain {match.group(1)} starts before chain {chain['index']} ends")
                chain = {"index": int(match.group(1)), "in": match.group(2), "out": match.group(3),
                         "items": [], "length": None}
                continue
            match = re.fullmatch(r"end chain (\d+) length (\d+)(?: out (\S+))?", " ".join(words))
            if match and chain is not None and int(match.group(1)) == chain["index"]:
                chain["length"] = int(match.group(2))
                chain["out"] = match.group(3) or chain["out"]
                chains.append(chain)
                chain = None
                continue
            if chain is not None and words[0] == "lockup" and len(words) == 5 and words[3] == "->":
                chain["items"].append(("lockup", words[1]))
                continue
            if chain is not None and len(words) == 2:
                chain["items"].append(("flop", words[0]))
                continue
            raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
    if chain is not None:
        raise LayoutError(f"{path}: chain {chain['index']} has no end line")
    return chains


class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.loads = collections.defaultdict(list)
        self.kinds = {}
        for instance, pins in design.connections.items():
            master = library.macros[design.components[instance].master]
            for pin, net in pins.items():
                if master.directions.get(pin) == "INPUT":
                    self.loads[plain(net)].append((instance, pin))

    def net(self, instance, pin):
        net = self.design.connections.get(instance, {}).get(pin)
        return plain(net) if net else None

    def outputs(self, instance):
        master = self.library.macros[self.design.components[instance].master]
        return [plain(net) for pin, net in self.design.connections.get(instance, {}).items()
                if master.directions.get(pin) == "OUTPUT"]

    def repeater(self, instance):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        master = self.library.macros[self.design.components[instance].master]
        if master.name not in self.kinds:
            directions = list(master.directions.values())
            kind = None
            if directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1:
                if re.search(r"buf|dly", master.name):
                    kind = 0
                elif re.search(r"inv", master.name):
                    kind = 1
            self.kinds[master.name] = kind
        return self.kinds[master.name]

    def reach(self, net, depth=16):
        """Nets that carry the net's value through buffers and pairs of inverters."""
        reached = {(net, 0)}
        frontier = [(net, 0)]
        for _ in range(depth):
            following = []
            for current, parity in frontier:
                for instance, _ in self.loads.get(current, []):
                    kind = self.repeater(instance)
                    if kind is None:
                        continue
                    for output in self.outputs(instance):
                        state = (output, parity ^ kind)
                        if state not in reached:
                            reached.add(state)
                            following.append(state)
            frontier = following
        return {current for current, parity in reached if parity == 0}


def check_chains(report, design, library, path, pads):
    if not os.path.isfile(path):
        report.item("scan_chains", False, f"no chain list at {path}")
        return
    try:
        chains = read_chains(path)
    except (OSError, LayoutError) as error:
        report.item("scan_chains", False, str(error))
        return
    indices = sorted(chain["index"] for chain in chains)
    report.item("scan_chains", indices == list(range(CHAIN_COUNT)),
                f"{len(chains)} chains numbered {indices} in {path} (want {CHAIN_COUNT}, numbered 0 to {CHAIN_COUNT - 1})")

    netlist = Netlist(design, library)
    for chain in sorted(chains, key=lambda c: c["index"]):
        index = chain["index"]
        problems = []
        source = pads.get(f"vin_data[{index}]")
        sink = pads.get(f"vout_data[{index}]")
        scan_in = plain(source[1]) if source and source[1] else None
        scan_out_pad = plain(sink[1]) if sink and sink[1] else None
        if scan_in is None:
            problems.append(f"no core-side net found for the vin_data[{index}] pad")
        elif plain(chain["in"]) != scan_in:
            problems.append(f"starts at {chain['in']}, not at scan_in[{index}] ({scan_in}, the vin_data[{index}] pad's core side)")

        flops = [name for kind, name in chain["items"] if kind == "flop"]
        lockups = len(chain["items"]) - len(flops)
        if chain["length"] != len(flops):
            problems.append(f"lists {len(flops)} flops but declares length {chain['length']}")
        missing = [name for _, name in chain["items"] if name not in design.components]
        if missing:
            problems.append(f"{len(missing)} listed cells are not in the DEF ({sample(missing)})")
        if not chain["items"]:
            problems.append("holds no cells")
        if problems:
            report.item(f"scan_chain_{index}", False, "; ".join(problems))
            continue

        pins = {"flop": ("SCD", "Q"), "lockup": ("D", "Q")}
        previous = scan_in
        breaks = []
        for kind, name in chain["items"]:
            entry, exit_pin = pins[kind]
            into = netlist.net(name, entry)
            if into is None or into not in netlist.reach(previous):
                breaks.append(name)
            previous = netlist.net(name, exit_pin)
            if previous is None:
                breaks.append(name)
                previous = ""
        if breaks:
            problems.append(f"{len(breaks)} links do not follow the list ({sample(breaks)})")

        ending = None
        if scan_out_pad is None:
            problems.append(f"no core-side net found for the vout_data[{index}] pad")
        elif previous:
            reached = netlist.reach(previous)
            for net in reached:
                for instance, pin in netlist.loads.get(net, []):
                    if any(scan_out_pad in netlist.reach(output) for output in netlist.outputs(instance)):
                        ending = (instance, pin)
            if ending is None:
                problems.append(f"the last cell {chain['items'][-1][1]} does not reach the vout_data[{index}] pad "
                                f"({scan_out_pad}) through one cell")
            elif chain["out"] and "/" in chain["out"]:
                instance, pin = chain["out"].rsplit("/", 1)
                if netlist.net(instance, pin) not in reached:
                    problems.append(f"the list ends at {chain['out']}, but the last cell reaches "
                                    f"{plain(ending[0])}/{ending[1]}")
        text = (f"{len(flops)} flops and {lockups} lockup latches from scan_in[{index}] ({scan_in} on the "
                f"vin_data[{index}] pad's core side) to scan_out[{index}]"
                + (f" (through {plain(ending[0])}/{ending[1]} to the vout_data[{index}] pad)" if ending else ""))
        report.item(f"scan_chain_{index}", not problems, text + ("; " + "; ".join(problems) if problems else ""))


# ROUTING LAYERS
def check_layers(report, watch, settings_path):
    try:
        settings = read_settings(settings_path)
    except LayoutError as error:
        report.item("routing_settings", False, str(error))
    else:
        low = settings.get("MIN_ROUTING_LAYER")
        high = settings.get("MAX_ROUTING_LAYER")
        report.item("routing_settings", (low, high) == (LOWEST_SIGNAL_LAYER, HIGHEST_SIGNAL_LAYER),
                    f"MIN_ROUTING_LAYER {low or 'unset'}, MAX_ROUTING_LAYER {high or 'unset'} in {settings_path} "
                    f"(want {LOWEST_SIGNAL_LAYER} and {HIGHEST_SIGNAL_LAYER})")

    total = sum(watch.wires.values())
    if total == 0 and watch.vias == 0:
        report.item("routing_layers", True, "the DEF holds no signal routing, so none lies above "
                                            f"{HIGHEST_SIGNAL_LAYER}")
        return
    used = ", ".join(f"{layer} {count}" for layer, count in sorted(watch.wires.items()))
    above = ", ".join(f"{count} on {layer}" for layer, count in sorted(watch.above.items()))
    report.item("routing_layers", not watch.above,
                f"{total} signal wires ({used}) and {watch.vias} vias; "
                + (f"above {HIGHEST_SIGNAL_LAYER}: {above} (nets {sample(watch.above_nets)})" if above
                   else f"none above {HIGHEST_SIGNAL_LAYER}"))


def main():
    parser = argparse.ArgumentParser(description="Checks a placed or routed DEF against the floorplan and scan targets.")
    parser.add_argument("def_file", metavar="DEF")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--settings", default=os.path.join(root, "flow", "config.mk"),
                        help="flow settings with MIN_ROUTING_LAYER and MAX_ROUTING_LAYER (default flow/config.mk)")
    parser.add_argument("--chains", help="chain list of the scan step (default scan_chains.txt beside the DEF)")
    parser.add_argument("--utilization-margin", type=float, default=UTILIZATION_MARGIN,
                        help=f"allowed distance from {UTILIZATION_TARGET:g}%% in points (default {UTILIZATION_MARGIN:g})")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, after the kit's")
    arguments = parser.parse_args()
    chains = arguments.chains or os.path.join(os.path.dirname(os.path.abspath(arguments.def_file)), "scan_chains.txt")

    report = Report()
    try:
        library = read_library(kit_lefs() + arguments.lef)
        design = Design()
        watch = RoutingWatch(design, library)
        read_design(arguments.def_file, library, keep_connections=lambda master: True,
                    on_wire=watch.wire, on_via=watch.via, design=design)
        masters_known(design, library)
        fill_cells = set()
        if os.path.isfile(arguments.settings):
            fill_cells = set(read_settings(arguments.settings).get("FILL_CELLS", "").split())
        routed = bool(watch.wires) or watch.vias > 0
        check_utilization(report, design, library, fill_cells, arguments.utilization_margin)
        check_keepout(report, design, library, watch, routed)
        pads = check_pads(report, design, library)
        check_macros(report, design)
        check_chains(report, design, library, chains, pads)
        check_layers(report, watch, arguments.settings)
    except LayoutError as error:
        report.item("input", False, str(error))
    except Exception as error:
        report.item("input", False, f"the check stopped on {error!r}")
    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
