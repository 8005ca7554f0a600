#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import LayoutError, kit_lefs, placed_box, read_design, read_library
from signoff_run import describe_run, figure

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
QUADRANTS = ["southwest", "southeast", "northwest", "northeast"]
PIXEL_UM = 6.0
SHOWN = 10


def read_voltages(path):
    names, layers, values = [], [], []
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise LayoutError(f"{path} is empty")
        if [column.strip() for column in header] != COLUMNS:
            raise LayoutError(f"{path} has the columns {header}, not the expected {COLUMNS}")
        for number, fields in enumerate(reader, 2):
            if not fields:
                continue
            if len(fields) != len(COLUMNS):
                raise LayoutError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                point = [float(fields[i]) for i in (3, 4, 5)]
            except ValueError:
                raise LayoutError(f"{path}:{number}: cannot read '{','.join(fields)}'")
            if not all(math.isfinite(value) for value in point):
                raise LayoutError(f"{path}:{number}: a figure is not finite")
            names.append((fields[0].strip(), fields[1].strip()))
            layers.append(fields[2].strip())
            values.append(point)
    if not values:
        raise LayoutError(f"{path} holds no nodes")
    return names, layers, numpy.array(values)


def read_solver_log(path):
    """Supply voltage and worst drop as the solver printed them."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    found = {}
    for key in ("Supply voltage", "Worstcase IR drop", "Total power"):
        match = re.search(rf"^{key}\s*:\s*(\S+)\s*[VW]\s*$", text, re.MULTILINE)
        if not match:
            raise LayoutError(f"{path} has no line '{key}'")
        try:
            found[key] = float(match.group(1))
        except ValueError:
            raise LayoutError(f"{path}: cannot read '{match.group(0)}'")
    return found


class Rail:
    def __init__(self, net, signoff_dir):
        base = os.path.join(signoff_dir, "ir", net)
        self.net = net
        self.names, self.layers, points = read_voltages(base + ".voltage.csv")
        self.log = read_solver_log(base + ".log")
        self.x, self.y = points[:, 0], points[:, 1]
        self.drop = numpy.abs(points[:, 2] - self.log["Supply voltage"])
        worst = float(self.drop.max())
        printed = self.log["Worstcase IR drop"]
        # The solver prints three figures, so the two must agree to that.
        if abs(worst - printed) > 0.006 * printed + 1e-6:
            raise LayoutError(f"{net}: the worst drop of the voltage file, {1000 * worst:.3f} mV, differs from the "
                              f"solver's {1000 * printed:.3g} mV")

    def node(self, index):
        instance, terminal = self.names[index]
        return {"drop": float(self.drop[index]), "instance": instance, "terminal": terminal,
                "x": float(self.x[index]), "y": float(self.y[index]), "layer": self.layers[index]}

    def worst_where(self, mask):
        if not mask.any():
            return None
        indices = numpy.flatnonzero(mask)
        return dict(self.node(int(indices[numpy.argmax(self.drop[indices])])), count=int(mask.sum()),
                    mean=float(self.drop[indices].mean()))

    def inside(self, box):
        return (self.x >= box[0]) & (self.x <= box[2]) & (self.y >= box[1]) & (self.y <= box[3])


def macro_boxes(design, library):
    boxes = {}
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            raise LayoutError(f"{component.name} is a {component.master}, which no LEF defines")
        if macro.kind.startswith("BLOCK") and component.x is not None:
            boxes[component.name] = tuple(value / design.dbu for value in placed_box(component, macro, design.dbu))
    if not boxes:
        raise LayoutError("the DEF places no macro")
    return dict(sorted(boxes.items()))


def core_box(design):
    if not design.rows:
        raise LayoutError("the DEF has no rows, so the core is unknown")
    boxes = [row[3] for row in design.rows]
    return tuple(value / design.dbu for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                                  max(b[2] for b in boxes), max(b[3] for b in boxes)))


def quadrant_boxes(core):
    middle_x, middle_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    return {"southwest": (core[0], core[1], middle_x, middle_y), "southeast": (middle_x, core[1], core[2], middle_y),
            "northwest": (core[0], middle_y, middle_x, core[3]), "northeast": (middle_x, middle_y, core[2], core[3])}


# PICTURE
def colour_scale(values):
    stops = numpy.array([[48, 18, 59], [70, 107, 227], [40, 188, 235], [50, 241, 152],
                         [164, 252, 60], [251, 185, 56], [229, 81, 11], [122, 4, 3]], dtype=float)
    position = numpy.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    share = (position - low)[..., None]
    return (stops[low] * (1 - share) + stops[low + 1] * share).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Digits and the unit for the scale, five pixels wide and seven high
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    " ": ["00000"] * 7,
}
GLYPH_ZOOM = 2


def text_width(text):
    return len(text) * 6 * GLYPH_ZOOM - GLYPH_ZOOM


def put_text(image, text, left, top):
    for index, character in enumerate(text):
        cells = numpy.array([[bit == "1" for bit in row] for row in GLYPHS[character]])
        cells = cells.repeat(GLYPH_ZOOM, axis=0).repeat(GLYPH_ZOOM, axis=1)
        origin = left + index * 6 * GLYPH_ZOOM
        area = image[top:top + cells.shape[0], origin:origin + cells.shape[1]]
        area[cells[:area.shape[0], :area.shape[1]]] = 0


def scale_ticks(full_scale_mv):
    """Round tick values in mV, from 0 up to the full scale."""
    step = 10.0 ** math.floor(math.log10(full_scale_mv))
    for factor in (0.1, 0.2, 0.5, 1.0):
        if full_scale_mv / (step * factor) <= 9:
            step *= factor
            break
    digits = max(0, -math.floor(math.log10(step) + 1e-9))
    count = int(math.floor(full_scale_mv / step + 1e-9))
    return [(index * step, f"{index * step:.{digits}f}") for index in range(count + 1)]


def draw(path, rails, core, boxes, full_scale):
    """One panel a rail, west to east, each pixel the worst drop of its nodes; macros outlined in white."""
    columns = int(math.ceil((core[2] - core[0]) / PIXEL_UM))
    rows = int(math.ceil((core[3] - core[1]) / PIXEL_UM))
    gap = 12
    bar = 16
    tick = 5
    label = 7 * GLYPH_ZOOM
    image = numpy.full((rows + bar + tick + label + 3 * gap, len(rails) * (columns + gap) + gap, 3), 255,
                       dtype=numpy.uint8)
    for panel, rail in enumerate(rails):
        keep = rail.inside(core)
        column = ((rail.x[keep] - core[0]) / PIXEL_UM).astype(int).clip(0, columns - 1)
        row = ((core[3] - rail.y[keep]) / PIXEL_UM).astype(int).clip(0, rows - 1)
        worst = numpy.full(rows * columns, -1.0)
        numpy.maximum.at(worst, row * columns + column, rail.drop[keep])
        worst = worst.reshape(rows, columns)
        # A pixel between two nodes takes the worst of its neighbours, so that
        # the standard cell rows do not show as stripes.
        padded = numpy.pad(worst, 1, constant_values=-1.0)
        around = numpy.maximum.reduce([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
        worst = numpy.where(worst < 0, around, worst)
        tile = colour_scale(worst / full_scale)
        tile[worst < 0] = (64, 64, 64)
        for box in boxes.values():
            left, right = [int((value - core[0]) / PIXEL_UM) for value in (box[0], box[2])]
            top, bottom = [int((core[3] - value) / PIXEL_UM) for value in (box[3], box[1])]
            left, right = max(left, 0), min(right, columns - 1)
            top, bottom = max(top, 0), min(bottom, rows - 1)
            tile[top, left:right + 1] = tile[bottom, left:right + 1] = 255
            tile[top:bottom + 1, left] = tile[top:bottom + 1, right] = 255
        origin = gap + panel * (columns + gap)
        image[gap:gap + rows, origin:origin + columns] = tile

    # Colour bar from no drop at the left to the full scale at the right, ticked in mV
    unit = "mV"
    width = image.shape[1] - 2 * gap - text_width(unit) - gap
    top = gap + rows + gap
    image[top:top + bar, gap:gap + width] = colour_scale(numpy.linspace(0.0, 1.0, width))[None, :, :]
    full_scale_mv = 1000 * full_scale
    for value, text in scale_ticks(full_scale_mv):
        x = gap + int(round(value / full_scale_mv * (width - 1)))
        image[top + bar:top + bar + tick, x] = 0
        left = min(max(x - text_width(text) // 2, 0), image.shape[1] - text_width(text))
        put_text(image, text, left, top + bar + tick + 1)
    put_text(image, unit, gap + width + gap, top + (bar - label) // 2)
    write_png(path, image)


# REPORT
def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def where(entry):
    return (f"{entry['instance']}/{entry['terminal']} at ({entry['x']:g}, {entry['y']:g}) on {entry['layer']}")


def main():
    parser = argparse.ArgumentParser(description="Writes the static drop of each supply rail at peak load: worst "
                                                 "node, each macro and each quadrant of the core, with a picture.")
    parser.add_argument("signoff_dir", metavar="SIGNOFF_OUT_DIR", help="the sign-off run folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of that run")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="the rails (default VDD VSS)")
    parser.add_argument("--run", help="name of the run, as the run table gives it")
    parser.add_argument("--section", help="write the excerpt as a section with this title, to follow another")
    parser.add_argument("--out", required=True, help="the full text report")
    parser.add_argument("--rst", required=True, help="the excerpt for the documents")
    parser.add_argument("--png", required=True, help="the drop picture")
    arguments = parser.parse_args()

    try:
        run, report = describe_run(arguments.signoff_dir, arguments.run, arguments.def_file)
        power = {name: figure(report, name) for name in ("power_mw", "pad_power_mw", "macro_power_mw")}
        rails = [Rail(net, arguments.signoff_dir) for net in arguments.nets]
        nominal = max(rail.log["Supply voltage"] for rail in rails)
        if nominal <= 0:
            raise LayoutError("no rail has a supply voltage above zero")
        library = read_library(kit_lefs())
        design = read_design(arguments.def_file, library, special_geometry=False, signal_geometry=False)
        boxes = macro_boxes(design, library)
        core = core_box(design)
        quadrants = quadrant_boxes(core)
        results = {}
        for rail in rails:
            macros = {}
            for name, box in boxes.items():
                own = numpy.array([instance == name for instance, _ in rail.names])
                entry = rail.worst_where(own | rail.inside(box))
                if entry is None:
                    raise LayoutError(f"{rail.net}: the voltage file has no node of {name} or within its box")
                macros[name] = entry
            parts = {name: rail.worst_where(rail.inside(box)) for name, box in quadrants.items()}
            empty = [name for name, entry in parts.items() if entry is None]
            if empty:
                raise LayoutError(f"{rail.net}: no node in the {', '.join(empty)} quadrant of the core")
            everything = numpy.ones(len(rail.drop), dtype=bool)
            order = numpy.argsort(-rail.drop, kind="stable")[:SHOWN]
            results[rail.net] = {"worst": rail.worst_where(everything), "macros": macros, "quadrants": parts,
                                 "top": [rail.node(int(index)) for index in order]}
        full_scale = max(entry["worst"]["drop"] for entry in results.values())
        for path in (arguments.out, arguments.rst, arguments.png):
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        draw(arguments.png, rails, core, boxes, full_scale)
    except LayoutError as error:
        print(f"ir_report: {error}", file=sys.stderr)
        return 1

    def mv(value):
        return f"{1000 * value:.3f} mV"

    def pct(value):
        return f"{100 * value / nominal:.3f}%"

    core_mw = power["power_mw"] - power["pad_power_mw"]
    lines = ["Static IR drop at peak load", f"Source: {run}", f"DEF: {arguments.def_file}",
             f"Power: {power['power_mw']:.2f} mW in all, {power['pad_power_mw']:.2f} mW of it in the pads, which the "
             f"drop analysis leaves out, so {core_mw:.2f} mW on the core rails; the macros draw "
             f"{power['macro_power_mw']:.3f} mW",
             f"Core: ({core[0]:g}, {core[1]:g}) to ({core[2]:g}, {core[3]:g}) um; drop as a share of {nominal:g} V", ""]
    for rail in rails:
        result = results[rail.net]
        worst = result["worst"]
        lines += [f"{rail.net}: {worst['count']} nodes, solver's power {1000 * rail.log['Total power']:.2f} mW, "
                  f"mean drop {mv(worst['mean'])}",
                  f"  worst {mv(worst['drop'])} ({pct(worst['drop'])}) at {where(worst)}", "  macros:"]
        for name, entry in result["macros"].items():
            lines.append(f"    {name:<24} {mv(entry['drop']):>10}  {pct(entry['drop']):>7}  {plural(entry['count'], 'node'):>10}, "
                         f"worst at {where(entry)}")
        lines.append("  quadrants:")
        for name in QUADRANTS:
            entry = result["quadrants"][name]
            lines.append(f"    {name:<10} {mv(entry['drop']):>10}  {pct(entry['drop']):>7}  mean {mv(entry['mean'])}, "
                         f"{plural(entry['count'], 'node')}, worst at {where(entry)}")
        lines.append(f"  worst {SHOWN} nodes:")
        lines += [f"    {mv(entry['drop']):>10}  {where(entry)}" for entry in result["top"]]
        lines.append("")
    lines.append(f"Picture: {arguments.png}, {PIXEL_UM:g} um a pixel, {', '.join(arguments.nets)} from west to east, "
                 f"colour from 0 to {mv(full_scale)} on a scale in mV below, grey where no node lies, macros outlined in white")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    heading = arguments.section or "Static IR drop"
    rst = [heading, ("-" if arguments.section else "=") * len(heading), "",
           f"This {'section' if arguments.section else 'file'} is generated by ``scripts/ir_report.py`` from sign-off {run}. "
           f"The drop is static, at the peak-load power of {power['power_mw']:.2f} mW, and is given as a share of "
           f"{nominal:g} V. The pads' {power['pad_power_mw']:.2f} mW is left out of the analysis, so the core rails "
           f"carry {core_mw:.2f} mW, of which the SRAMs draw {power['macro_power_mw']:.3f} mW.", "",
           ".. list-table::", "   :header-rows: 1", "", "   * - Rail", "     - Worst drop", "     - Share",
           "     - Place (um)"]
    for rail in rails:
        worst = results[rail.net]["worst"]
        rst += [f"   * - {rail.net}", f"     - {mv(worst['drop'])}", f"     - {pct(worst['drop'])}",
                f"     - ``{worst['instance']}/{worst['terminal']}`` at ({worst['x']:g}, {worst['y']:g}), "
                f"{worst['layer']}"]
    rst += ["", "Each SRAM is given the worst drop of its supply pins and of the nodes within its outline.", "",
            ".. list-table::", "   :header-rows: 1", "", "   * - SRAM"]
    rst += [f"     - {rail.net}" for rail in rails]
    for name in boxes:
        rst.append(f"   * - ``{name}``")
        rst += [f"     - {mv(results[rail.net]['macros'][name]['drop'])}" for rail in rails]
    rst += ["", f"The quadrants split the core, ({core[0]:g}, {core[1]:g}) to ({core[2]:g}, {core[3]:g}) um, "
            "at its centre.", "", ".. list-table::", "   :header-rows: 1", "", "   * - Quadrant"]
    rst += [f"     - {rail.net}" for rail in rails]
    for name in QUADRANTS:
        rst.append(f"   * - {name}")
        rst += [f"     - {mv(results[rail.net]['quadrants'][name]['drop'])}" for rail in rails]
    rst += ["", f".. image:: images/{os.path.basename(arguments.png)}", f"   :alt: Drop of {' and '.join(arguments.nets)} over the core", "",
            f"The picture shows {' and '.join(arguments.nets)} from west to east, {PIXEL_UM:g} um a pixel, coloured "
            f"from no drop (dark blue) to {mv(full_scale)} (dark red), with the scale in millivolts beneath. Grey "
            "pixels hold no node, and the SRAMs are outlined in white."]
    with open(arguments.rst, "w") as stream:
        stream.write("\n".join(rst) + "\n")
    print(f"ir_report: {arguments.out}, {arguments.rst} and {arguments.png} written; "
          + "; ".join(f"{net} worst {mv(result['worst']['drop'])}" for net, result in results.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
