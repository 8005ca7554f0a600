#!/usr/bin/env python3
import argparse
import collections
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, plain, sample
from layout_files import LayoutError, kit_lefs, read_design, read_library

SPARE = re.compile(r"spare_(\d+)_(\w+)$")
TIES = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
CLOCK_PINS = {"CLK"}

# Output as a function of the inputs, for a flop its next state.
FUNCTIONS = {
    "sg13g2_nand2_1": lambda pins: 1 - (pins["A"] & pins["B"]),
    "sg13g2_nor2_1": lambda pins: 1 - (pins["A"] | pins["B"]),
    "sg13g2_inv_1": lambda pins: 1 - pins["A"],
    "sg13g2_buf_1": lambda pins: pins["A"],
    "sg13g2_buf_4": lambda pins: pins["A"],
    "sg13g2_mux2_1": lambda pins: pins["A1"] if pins["S"] else pins["A0"],
    "sg13g2_sdfrbpq_1": lambda pins: (pins["SCD"] if pins["SCE"] else pins["D"]) if pins["RESET_B"] else 0,
}


class Spare:
    def __init__(self, name, island, master):
        self.name = name
        self.island = island
        self.master = master
        self.inputs = {}     # pin -> net or None
        self.outputs = {}    # pin -> net or None
        self.used = False


def read_spares(design, library):
    spares = {}
    for name, component in design.components.items():
        match = SPARE.match(plain(name))
        if not match:
            continue
        spare = Spare(name, int(match.group(1)), component.master)
        macro = library.macros[component.master]
        pins = design.connections.get(name, {})
        for pin, direction in macro.directions.items():
            if direction == "INPUT":
                spare.inputs[pin] = pins.get(pin)
            elif direction == "OUTPUT":
                spare.outputs[pin] = pins.get(pin)
        spares[name] = spare
    return spares


def net_pins(design):
    pins = collections.defaultdict(list)
    for instance, connections in design.connections.items():
        for pin, net in connections.items():
            pins[net].append((instance, pin))
    for pin, net in design.pins.items():
        if net is not None:
            pins[net].append(("PIN", pin))
    return pins


def tie_nets(spares):
    """Nets driven by a spare tie cell: net -> (island, value)."""
    ties = {}
    for spare in spares.values():
        if spare.master in TIES:
            for net in spare.outputs.values():
                if net is not None:
                    ties[net] = (spare.island, TIES[spare.master])
    return ties


def drives(spare, pins):
    return any(net is not None and any(pair != (spare.name, pin) for pair in pins.get(net, []))
               for pin, net in spare.outputs.items())


def inconsistency(spare, ties):
    """Why a used logic spare cannot work with its tied inputs, or None."""
    function = FUNCTIONS[spare.master]
    tied = {pin: ties[net][1] for pin, net in spare.inputs.items() if net in ties}
    free = [pin for pin, net in spare.inputs.items() if net is not None and net not in ties]
    clocks = sorted(pin for pin in tied if pin in CLOCK_PINS)
    if clocks:
        return f"clock pin {', '.join(clocks)} still on a tie net"
    data = [pin for pin in free if pin not in CLOCK_PINS]
    outputs = set()
    for values in itertools.product((0, 1), repeat=len(data)):
        outputs.add(function({**tied, **dict(zip(data, values))}))
    if len(outputs) < 2:
        held = ", ".join(f"{pin}={value}" for pin, value in sorted(tied.items()))
        return f"the tied inputs ({held}) hold the output at {outputs.pop()}"
    for pin in data:
        others = [other for other in data if other != pin]
        if not any(function({**tied, **dict(zip(others, values)), pin: 0})
                   != function({**tied, **dict(zip(others, values)), pin: 1})
                   for values in itertools.product((0, 1), repeat=len(others))):
            held = ", ".join(f"{name}={value}" for name, value in sorted(tied.items()))
            return f"signal input {pin} has no effect with the tied inputs ({held})"
    return None


def classify(spares, pins):
    """Marks the used spares and returns what is wrong with their connections."""
    ties = tie_nets(spares)
    problems = []
    for spare in spares.values():
        if spare.master in TIES:
            continue
        floating = sorted(pin for pin, net in spare.inputs.items() if net is None)
        if floating:
            problems.append(f"{plain(spare.name)}: input {', '.join(floating)} on no net")
            continue
        own = all(ties.get(net, (None,))[0] == spare.island for net in spare.inputs.values())
        spare.used = not own or drives(spare, pins)
        if not spare.used:
            continue
        if spare.master not in FUNCTIONS:
            problems.append(f"{plain(spare.name)}: no rule for {spare.master}")
        elif not drives(spare, pins):
            problems.append(f"{plain(spare.name)}: takes signal inputs but drives nothing")
        else:
            reason = inconsistency(spare, ties)
            if reason:
                problems.append(f"{plain(spare.name)}: {reason}")

    # A tie cell counts as used where its net reaches any pin but an unused spare's input.
    for spare in spares.values():
        if spare.master not in TIES:
            continue
        loads = [pair for net in spare.outputs.values() if net is not None for pair in pins.get(net, [])
                 if pair[0] != spare.name]
        spare.used = any(pair[0] not in spares or spares[pair[0]].used for pair in loads)
    return problems


def report_connections(report, spares, problems):
    used = sorted(plain(spare.name) for spare in spares.values() if spare.used)
    report.item("spare_connections", not problems,
                f"{len(spares)} spare cells, {len(used)} used" + (f" ({sample(used, 8)})" if used else "")
                + ("; " + "; ".join(problems[:10]) + (f"; and {len(problems) - 10} more" if len(problems) > 10 else "")
                   if problems else "; every used spare works with its tied inputs, every unused one is tied"))


def check_reference(report, spares, reference):
    missing = sorted(plain(name) for name in reference if name not in spares)
    changed = sorted(plain(name) for name, master in reference.items()
                     if name in spares and spares[name].master != master)
    added = sorted(plain(name) for name in spares if name not in reference)
    problems = []
    if missing:
        problems.append(f"{len(missing)} gone ({sample(missing)})")
    if changed:
        problems.append(f"{len(changed)} with another master ({sample(changed)})")
    if added:
        problems.append(f"{len(added)} not in the reference ({sample(added)})")
    report.item("spare_cells", not problems,
                f"{len(spares)} spare cells, {len(reference)} in the reference"
                + ("; " + "; ".join(problems) if problems else ""))


def tables(spares):
    rows = collections.OrderedDict()
    for spare in sorted(spares.values(), key=lambda spare: (spare.island, spare.name)):
        for key in (("island", f"spare_{spare.island}"), ("master", spare.master), ("total", "-")):
            counts = rows.setdefault(key, [0, 0])
            counts[1 if spare.used else 0] += 1
    order = {"island": 0, "master": 1, "total": 2}
    return sorted(rows.items(), key=lambda item: (order[item[0][0]], item[0][1] if item[0][0] != "island"
                                                  else int(item[0][1].split("_")[1])))


def format_table(rows):
    lines = [f"{'kind':<7} {'name':<18} {'unused':>6} {'used':>5}"]
    for (kind, name), (unused, used) in rows:
        lines.append(f"{kind:<7} {name:<18} {unused:>6} {used:>5}")
    return lines


def read_expected(path):
    expected = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words or words[:2] == ["kind", "name"]:
                continue
            if len(words) != 4 or words[0] not in ("island", "master", "total") \
                    or not words[2].isdigit() or not words[3].isdigit():
                raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
            expected[(words[0], words[1])] = [int(words[2]), int(words[3])]
    if not expected:
        raise LayoutError(f"{path} holds no rows")
    return expected


def check_expected(report, rows, expected, path):
    found = dict(rows)
    problems = []
    for key, counts in expected.items():
        if key not in found:
            problems.append(f"{key[0]} {key[1]} has no spare cells")
        elif found[key] != counts:
            problems.append(f"{key[0]} {key[1]}: {found[key][0]} unused and {found[key][1]} used, "
                            f"{counts[0]} and {counts[1]} expected")
    report.item("spare_table", not problems,
                f"{len(expected)} rows of {path}" + ("; " + "; ".join(problems) if problems else " as found"))


def main():
    parser = argparse.ArgumentParser(description="Counts the spare cells that are used and those still tied, by "
                                                 "island and by master, and checks the used ones' tied inputs.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--reference", required=True, help="the DEF whose spare cells must all still be there")
    parser.add_argument("--expected", help="table of unused and used counts to match, as --write writes it")
    parser.add_argument("--write", help="write the table of counts to this file")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, after the kit's")
    arguments = parser.parse_args()

    report = Report()
    try:
        library = read_library(kit_lefs() + arguments.lef)
        expected = read_expected(arguments.expected) if arguments.expected else None
        reference = read_design(arguments.reference, library, special_geometry=False, signal_geometry=False)
        reference_spares = {name: component.master for name, component in reference.components.items()
                            if SPARE.match(plain(name))}
        if not reference_spares:
            raise LayoutError(f"{arguments.reference} holds no spare cells")
        design = read_design(arguments.def_file, library, keep_connections=lambda master: True,
                             special_geometry=False, signal_geometry=False)
        unknown = {component.master for component in design.components.values()
                   if component.master not in library.macros}
        if unknown:
            raise LayoutError(f"no LEF defines the masters {sample(unknown)}; add them with --lef")
        spares = read_spares(design, library)
        problems = classify(spares, net_pins(design))
        rows = tables(spares)
        for line in format_table(rows):
            print(line)
        if arguments.write:
            with open(arguments.write, "w") as stream:
                stream.write("\n".join(format_table(rows)) + "\n")
        check_reference(report, spares, reference_spares)
        report_connections(report, spares, problems)
        if expected is not None:
            check_expected(report, rows, expected, arguments.expected)
    except (LayoutError, OSError) as error:
        report.item("input", False, str(error))
    except Exception as error:
        report.item("input", False, f"the check stopped on {error!r}")
    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
