#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import LayoutError, kit_lefs, placed_rect, read_design, read_library, via_shapes

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SHARE = 0.70

# SG13G2 Process Specification, section 2.15: mA per um of width, or mA per cut
WIRE_LIMITS = {"Metal1": 1.0, "Metal2": 2.0, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0,
               "TopMetal1": 15.0, "TopMetal2": 16.0}
CUT_LIMITS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}
BUCKET_UM = 20.0
CUT_SEARCH_UM = 5.0


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures += 1


def read_currents(path):
    rows = []
    with open(path, newline="") as stream:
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
                values = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                raise LayoutError(f"{path}:{number}: cannot read '{','.join(fields)}'")
            if not all(math.isfinite(value) for value in values):
                raise LayoutError(f"{path}:{number}: a figure is not finite")
            rows.append((fields[0].strip(), values[0], values[1], fields[3].strip(), values[2], values[3], values[4]))
    if not rows:
        raise LayoutError(f"{path} holds no segments")
    return rows


# GEOMETRY OF ONE SUPPLY NET
class Grid:
    """Rectangles of one layer in DEF units, bucketed for search."""

    def __init__(self, size):
        self.size = size
        self.buckets = collections.defaultdict(list)
        self.rects = []

    def add(self, box):
        index = len(self.rects)
        self.rects.append(box)
        for i in range(box[0] // self.size, box[2] // self.size + 1):
            for j in range(box[1] // self.size, box[3] // self.size + 1):
                self.buckets[(i, j)].append(index)

    def near(self, box):
        found = set()
        for i in range(box[0] // self.size, box[2] // self.size + 1):
            for j in range(box[1] // self.size, box[3] // self.size + 1):
                found.update(self.buckets.get((i, j), ()))
        return [self.rects[index] for index in found]


def net_geometry(design, library, net):
    size = round(BUCKET_UM * design.dbu)
    metal = collections.defaultdict(lambda: Grid(size))
    vias = collections.defaultdict(lambda: Grid(size))
    counts = collections.defaultdict(dict)
    shapes = design.special[net]
    for layer, box, _ in shapes["wires"]:
        metal[layer].add(box)
    for name, point in shapes["vias"]:
        cuts = collections.defaultdict(list)
        for layer, box in via_shapes(design, library, name):
            moved = (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1])
            kind = library.layers[layer].kind if layer in library.layers else None
            if kind == "ROUTING":
                metal[layer].add(moved)
            elif kind == "CUT":
                cuts[layer].append(moved)
        for layer, boxes in cuts.items():
            box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            vias[layer].add(box)
            counts[layer][box] = counts[layer].get(box, 0) + len(boxes)

    pins = collections.defaultdict(set)
    everywhere = set()
    for instance, pin in design.special_connections.get(net, []):
        if instance == "*":
            everywhere.add(pin)
        else:
            pins[instance].add(pin)
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None or component.x is None:
            continue
        for pin in pins.get(component.name, set()) | (everywhere & set(macro.pins)):
            for layer, rect in macro.pins.get(pin, []):
                metal[layer].add(placed_rect(component, macro, rect, design.dbu))
    return metal, vias, counts


def width_at(grid, start, end, horizontal):
    """The narrowest cross-section of the metal along the segment, in DEF units, or None where it is bare."""
    if not horizontal:
        start, end = (start[1], start[0]), (end[1], end[0])
    (a, ya), (b, yb) = sorted((start, end))
    box = (a, min(ya, yb), b, max(ya, yb))
    if not horizontal:
        box = (box[1], box[0], box[3], box[2])
    rects = grid.near(box)
    if not horizontal:
        rects = [(r[1], r[0], r[3], r[2]) for r in rects]
    samples = {a, b, (a + b) // 2}
    samples.update(edge for r in rects for edge in (r[0], r[2]) if a < edge < b)
    narrowest = None
    for x in samples:
        y = ya if b == a else ya + (yb - ya) * (x - a) / (b - a)
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= x <= r[2])
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        width = next((high - low for low, high in merged if low <= y <= high), None)
        if width is None:
            return None
        narrowest = width if narrowest is None else min(narrowest, width)
    return narrowest


def cut_layer_between(library, bottom, top):
    order = library.layer_order
    if bottom not in order or top not in order:
        return None
    low, high = sorted((order.index(bottom), order.index(top)))
    between = order[low + 1:high]
    routing = [name for name in between if library.layers[name].kind == "ROUTING"]
    cuts = [name for name in between if library.layers[name].kind == "CUT"]
    return cuts[0] if len(cuts) == 1 and not routing else None


def distance(point, box):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


def via_of(grid, start, end, reach):
    """The via whose cuts lie nearest to either node of the connection, within reach."""
    best = None
    for node in (start, end):
        for box in grid.near((node[0] - reach, node[1] - reach, node[0] + reach, node[1] + reach)):
            gap = distance(node, box)
            if gap <= reach and (best is None or gap < best[0]):
                best = (gap, box)
    return best[1] if best else None


Density = collections.namedtuple("Density", "layer ratio milliamps allowed size place text")


def net_densities(design, library, net, rows, scale):
    """Every judged segment and via of the net, with the connections that lie on no shape or cannot be judged."""
    dbu = design.dbu
    metal, vias, counts = net_geometry(design, library, net)
    reach = round(CUT_SEARCH_UM * dbu)
    through = collections.defaultdict(float)
    found = []
    bare = []
    odd = []

    for layer0, x0, y0, layer1, x1, y1, current in rows:
        start = (round(x0 * dbu), round(y0 * dbu))
        end = (round(x1 * dbu), round(y1 * dbu))
        amperes = abs(current) * scale
        if layer0 == layer1:
            if layer0 not in WIRE_LIMITS:
                odd.append(f"{layer0} at ({x0:g}, {y0:g})")
                continue
            dx, dy = abs(end[0] - start[0]), abs(end[1] - start[1])
            horizontal = dx > dy or (dx == dy and library.layers[layer0].direction != "VERTICAL")
            width = width_at(metal[layer0], start, end, horizontal)
            if width is None:
                bare.append(f"{layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue
            allowed = SHARE * WIRE_LIMITS[layer0] * width / dbu
            text = (f"{1000 * amperes:.4g} mA in {width / dbu:g} um from ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), "
                    f"allowed {allowed:.4g} mA ({SHARE:.0%} of {WIRE_LIMITS[layer0]:g} mA/um)")
            found.append(Density(layer0, 1000 * amperes / allowed, 1000 * amperes, allowed, width / dbu,
                                 ((x0, y0), (x1, y1)), text))
            continue
        cut = cut_layer_between(library, layer0, layer1)
        if cut not in CUT_LIMITS:
            odd.append(f"{layer0} to {layer1} at ({x0:g}, {y0:g})")
            continue
        box = via_of(vias[cut], start, end, reach)
        if box is None:
            bare.append(f"{cut} connection at ({x0:g}, {y0:g}) with no via of the DEF within {CUT_SEARCH_UM:g} um")
            continue
        through[(cut, box)] += amperes

    # The solver splits a large via into groups of cuts, so a via's current is
    # summed over its connections and shared evenly among its cuts.
    for (cut, box), total in through.items():
        number = counts[cut][box]
        per_cut = total / number
        allowed = SHARE * CUT_LIMITS[cut]
        centre = ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
        text = (f"{1000 * per_cut:.4g} mA per cut ({1000 * total:.4g} mA over {number} cuts) at "
                f"({centre[0]:g}, {centre[1]:g}), allowed {allowed:.4g} mA per cut "
                f"({SHARE:.0%} of {CUT_LIMITS[cut]:g} mA per cut)")
        found.append(Density(cut, 1000 * per_cut / allowed, 1000 * per_cut, allowed, number, (centre,), text))

    total_vias = sum(len(grid.rects) for grid in vias.values())
    drawn = {layer for layer, grid in metal.items() if grid.rects} | {layer for layer, grid in vias.items() if grid.rects}
    return found, bare, odd, len(through), total_vias, drawn


def worst_by_layer(found):
    worst = {}
    for density in found:
        if density.layer not in worst or density.ratio > worst[density.layer].ratio:
            worst[density.layer] = density
    return worst


def check_net(report, design, library, net, rows, scale):
    found, bare, odd, carrying, total_vias, drawn = net_densities(design, library, net, rows, scale)
    worst = worst_by_layer(found)
    report.item(f"{net} segments", not bare and not odd,
                f"{len(rows)} segments and via connections read; {carrying} of the DEF's "
                f"{total_vias} vias carry current in the report"
                + (f"; {len(bare)} lie on no shape of the DEF ({'; '.join(bare[:3])})" if bare else "")
                + (f"; {len(odd)} cannot be judged ({'; '.join(odd[:3])})" if odd else ""))

    for layer in list(WIRE_LIMITS) + list(CUT_LIMITS):
        name = f"{net} {layer}"
        if layer in worst:
            report.item(name, worst[layer].ratio <= 1.0,
                        f"worst {100 * worst[layer].ratio:.1f}% of the allowed current: {worst[layer].text}")
        elif layer in drawn:
            report.item(name, False, "the grid has shapes on this layer but the report has no segment on it")
        else:
            report.item(name, True, "neither the grid nor the report has anything on this layer")


def main():
    parser = argparse.ArgumentParser(description="Checks the supply current of every segment and via against "
                                                 f"{SHARE:.0%} of the SG13G2 limits (metals per um of width, vias per cut).")
    parser.add_argument("signoff_dir", metavar="SIGNOFF_OUT_DIR", help="the sign-off run folder holding ir/NET.current.csv")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the reported current (default 1.25)")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the currents were found on")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, after the kit's")
    arguments = parser.parse_args()

    report = Report()
    print(f"limits: {SHARE:.0%} of the SG13G2 Process Specification, section 2.15; metals in mA per um of width, "
          f"vias in mA per cut; currents scaled by {arguments.scale:g}")
    try:
        files = sorted(glob.glob(os.path.join(arguments.signoff_dir, "ir", "*.current.csv")))
        if not files:
            raise LayoutError(f"no ir/*.current.csv in {arguments.signoff_dir}")
        library = read_library(kit_lefs() + arguments.lef)
        design = read_design(arguments.def_file, library, signal_geometry=False)
        for path in files:
            net = os.path.basename(path)[:-len(".current.csv")]
            if net not in design.special:
                report.item(net, False, f"{path} names net {net}, which the DEF's SPECIALNETS lack")
                continue
            check_net(report, design, library, net, read_currents(path), arguments.scale)
    except LayoutError as error:
        report.item("input", False, str(error))
    except Exception as error:
        report.item("input", False, f"the check stopped on {error!r}")
    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
