#!/usr/bin/env python3
import argparse
import os
import re
import sys

HEADER = ["pad", "side", "order", "x_um", "y_um", "cell", "dir", "supplies", "net"]
LIBERTY = os.path.join("ihp-sg13g2", "libs.ref", "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.DOTALL)


class PadListError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]


def read_liberty(path):
    """Groups and simple attributes of a Liberty file; complex attributes keep their arguments."""
    try:
        with open(path) as stream:
            text = stream.read().replace("\\\n", " ")
    except OSError as error:
        raise PadListError(f"cannot read {path}: {error}")
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*")]
    top = Group("", "")
    stack = [top]
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                stack.pop()
                position += 1
            elif tokens[position + 1] == ":":
                stack[-1].attributes[token] = tokens[position + 2].strip('"')
                position += 4 if tokens[position + 3] == ";" else 3
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
                if tokens[end + 1] == "{":
                    group = Group(token, arguments[0] if arguments else "")
                    stack[-1].groups.append(group)
                    stack.append(group)
                    position = end + 2
                else:
                    stack[-1].attributes.setdefault(token, arguments)
                    position = end + 2 if tokens[end + 1] == ";" else end + 1
            else:
                raise PadListError(f"{path}: cannot read the Liberty near '{' '.join(tokens[position:position + 4])}'")
    except (IndexError, ValueError):
        raise PadListError(f"{path}: the Liberty ends inside a group or statement")
    if len(stack) != 1 or len(top.groups) != 1:
        raise PadListError(f"{path}: the Liberty's groups are not closed")
    return top.groups[0]


def pad_cells(library):
    """For each cell: drive of its pad pin, and the supply pairs of its pad side and core side."""
    cells = {}
    for cell in library.find("cell"):
        pins = {pin.name: pin.attributes for pin in cell.find("pin")}
        supplies = {pin.name: pin.attributes for pin in cell.find("pg_pin")}
        cells[cell.name] = (pins, supplies)
    return cells


def voltage_map(path):
    """voltage_map is a complex attribute that repeats, so it is read from the text."""
    with open(path) as stream:
        found = re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE]+)\s*\)", stream.read())
    if not found:
        raise PadListError(f"{path} has no voltage_map")
    return {name: float(value) for name, value in found}


def supply_pairs(cells):
    """Power and ground pins that the cells' signal pins name together, and whether they serve a bond pad."""
    pairs = {}
    for pins, _ in cells.values():
        for attributes in pins.values():
            power, ground = attributes.get("related_power_pin"), attributes.get("related_ground_pin")
            if power and ground:
                pairs[(power, ground)] = pairs.get((power, ground), False) or attributes.get("is_pad") == "true"
    if not pairs:
        raise PadListError("the Liberty relates no signal pin to a supply pair")
    return pairs


# PAD LIST
def read_pad_list(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise PadListError(f"cannot read {path}: {error}")
    if not lines or lines[0].split() != HEADER:
        raise PadListError(f"{path} does not begin with the columns {' '.join(HEADER)}")
    pads = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != len(HEADER):
            raise PadListError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
        pad = dict(zip(HEADER, fields))
        try:
            pad["order"] = int(pad["order"])
            pad["x_um"] = float(pad["x_um"])
            pad["y_um"] = float(pad["y_um"])
            pad["supplies"] = dict(item.split("=", 1) for item in pad["supplies"].split(","))
        except ValueError:
            raise PadListError(f"{path}:{number}: cannot read '{line.strip()}'")
        if pad["side"] not in ("west", "north", "east", "south"):
            raise PadListError(f"{path}:{number}: side '{pad['side']}' is not a side of the die")
        if pad["dir"] not in ("input", "output", "inout", "power", "ground"):
            raise PadListError(f"{path}:{number}: direction '{pad['dir']}' is unknown")
        pads.append(pad)
    if not pads:
        raise PadListError(f"{path} lists no pad")
    return pads


def describe(pad, cells, pairs, volts):
    if pad["cell"] not in cells:
        raise PadListError(f"{pad['pad']}: the Liberty has no cell {pad['cell']}")
    pins, supplies = cells[pad["cell"]]
    if "pad" in pins:
        attributes = pins["pad"]
        drive = attributes.get("drive_current")
        drive = f"{float(drive):g} mA" if drive and pad["dir"] in ("output", "inout") else "none"
        pair = (attributes.get("related_power_pin"), attributes.get("related_ground_pin"))
    else:
        drive = "none"
        bonded = [name for name, attributes in supplies.items() if attributes.get("is_pad") == "true"]
        if len(bonded) != 1:
            raise PadListError(f"{pad['pad']}: {pad['cell']} has {len(bonded)} supply pins on its bond pad, not one")
        pair = next((pair for pair in pairs if bonded[0] in pair), None)
    if pair not in pairs:
        raise PadListError(f"{pad['pad']}: no supply pair of the Liberty serves the bond pad of {pad['cell']}")
    missing = [name for name in pair if name not in pad["supplies"] or name not in volts]
    if missing:
        raise PadListError(f"{pad['pad']}: supply pin {', '.join(missing)} has no net or no voltage")
    nets = "/".join(pad["supplies"][name] for name in pair)
    ring = "I/O ring" if pairs[pair] else "core"
    return drive, f"{ring} {nets}, {volts[pair[0]]:g} V"


def main():
    parser = argparse.ArgumentParser(description="Writes the pad list of the views step as a table for the documents.")
    parser.add_argument("pad_list", help="the pad list that flow/pad_list.tcl writes")
    parser.add_argument("table", help="the RST file to write")
    parser.add_argument("--liberty", help="the I/O cells' Liberty (default: the kit's typical corner)")
    arguments = parser.parse_args()

    try:
        liberty = arguments.liberty
        if liberty is None:
            if not os.environ.get("PDK_ROOT"):
                raise PadListError("PDK_ROOT is not set, so the kit's I/O Liberty cannot be found")
            liberty = os.path.join(os.environ["PDK_ROOT"], LIBERTY)
        cells = pad_cells(read_liberty(liberty))
        pairs = supply_pairs(cells)
        volts = voltage_map(liberty)
        pads = read_pad_list(arguments.pad_list)
        rows = [(pad, *describe(pad, cells, pairs, volts)) for pad in pads]
        core = [pair for pair, bonded in pairs.items() if not bonded]
        if len(core) != 1 or not all(name in pads[0]["supplies"] for name in core[0]):
            raise PadListError("the Liberty gives no single core supply pair for the signal pads' core side")
        core = "/".join(pads[0]["supplies"][name] for name in core[0])
    except PadListError as error:
        print(f"pad_list_rst: {error}", file=sys.stderr)
        return 1

    text = ["Pad list", "========", "",
            "This file is generated by ``scripts/pad_list_rst.py`` from the pad list that ``flow/pad_list.tcl`` "
            "writes from the final layout in the views step. Drive and supply domain come from the kit's I/O "
            "Liberty at the typical corner. Pads are counted from the west on the north and south sides and from "
            f"the south on the east and west sides, and positions are pad centres. A signal pad is given the supply "
            f"of its bond pad, and its core side runs on {core}. The ring holds {len(pads)} pads.",
            "", ".. list-table::", "   :header-rows: 1", "",
            "   * - Pad", "     - Side", "     - Index", "     - X (um)", "     - Y (um)", "     - Cell",
            "     - Direction", "     - Drive", "     - Supply domain", "     - Signal or supply"]
    for pad, drive, domain in rows:
        text += [f"   * - ``{pad['pad']}``", f"     - {pad['side']}", f"     - {pad['order']}",
                 f"     - {pad['x_um']:.3f}", f"     - {pad['y_um']:.3f}", f"     - ``{pad['cell']}``",
                 f"     - {pad['dir']}", f"     - {drive}", f"     - {domain}", f"     - ``{pad['net']}``"]
    try:
        with open(arguments.table, "w") as stream:
            stream.write("\n".join(text) + "\n")
    except OSError as error:
        print(f"pad_list_rst: cannot write {arguments.table}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
