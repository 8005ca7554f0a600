"""Activ, GatPoly and Metal1 to Metal5 fill in tiles for the finished layout.

Run in KLayout's batch mode with -rd input=, output=, keepout_file= (boxes
in microns, one x1 y1 x2 y2 a line) and report=.
"""
import pya

MICRON = 1000

# FEOL tile
# An Activ square crossed by two GatPoly bars, which stand 0.2 um past it
# (end cap of GatPoly fill over Activ fill, 0.18 um). Activ squares keep
# 1.3 um apart, and bars 0.85 um within a tile and 0.9 um across tiles
# (GatPoly fill space, 0.8 um).
FEOL_TILE = 5.9
ACTIV_BOX = (0.65, 0.65, 5.25, 5.25)
POLY_BARS = [(0.45, 1.65, 5.45, 2.75), (0.45, 3.6, 5.45, 4.7)]
FEOL_CLEARANCE = 1.5  # from every cell, beyond the NWell, Activ and GatPoly rules

# METAL TILES
# Large squares first, small ones in what is left, as pitch and size. They
# stand 0.6 um apart and 0.8 um from other metal of the layer. Metal1 and
# Metal2, whose cells and pin access leave little room, are packed to 0.46
# um apart and 0.44 um from metal, against the rules' 0.42 um. The clearance
# is what the region gives up on top of the half space inside a tile.
METAL_TILES = {"loose": [(2.6, 2.0), (1.6, 1.0)], "tight": [(2.46, 2.0), (1.46, 1.0)]}
METAL_PACKING = {1: "tight", 2: "tight", 3: "loose", 4: "loose", 5: "loose"}
METAL_CLEARANCE = {"loose": 0.5, "tight": 0.21}
METAL_LAYERS = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
FILL_DATATYPE = 22
SEAL_MARGIN = 2.0


def microns(value):
    return int(round(value * MICRON))


def box(x1, y1, x2, y2):
    return pya.Box(microns(x1), microns(y1), microns(x2), microns(y2))


layout = pya.Layout()
layout.read(input)  # noqa: F821  (set by -rd)
if layout.dbu != 1.0 / MICRON:
    raise SystemExit(f"fill.py: database unit {layout.dbu}, 0.001 expected")
top = layout.top_cell()


def shapes_of(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


# AREAS
seal = shapes_of(39, 0).merged()
inside = seal.holes().merged()
if inside.is_empty():
    raise SystemExit("fill.py: no seal ring (39/0) with an inner edge")
inside = inside.sized(-microns(SEAL_MARGIN))

keepout = pya.Region()
for line in open(keepout_file):  # noqa: F821
    values = [float(value) for value in line.split()]
    if len(values) == 4:
        keepout.insert(box(*values))

def only_fill(cell):
    """True for a cell of fill shapes alone, such as the kit's TopMetal fill."""
    layers = [layout.get_info(index) for index in layout.layer_indexes()
              if not cell.bbox_per_layer(index).empty()]
    return bool(layers) and all(info.datatype == FILL_DATATYPE for info in layers)


# Placed cells, without the router's vias, the seal ring and fill.
cells = pya.Region()
blocks = pya.Region()
pads = pya.Region()
fill_cells = {}
for instance in top.each_inst():
    cell = instance.cell
    name = cell.name
    if name.startswith("sealring") or name.startswith("VIA_"):
        continue
    if cell.cell_index() not in fill_cells:
        fill_cells[cell.cell_index()] = only_fill(cell)
    if fill_cells[cell.cell_index()]:
        continue
    bbox = instance.bbox()
    cells.insert(bbox)
    if name.startswith("RM_IHPSG13"):
        blocks.insert(bbox)
    elif not name.startswith("sg13g2_") or name.startswith("sg13g2_IOPad") or \
            name.startswith("sg13g2_Filler") or name.startswith("sg13g2_Corner"):
        pads.insert(bbox)
cells.merge()
blocks.merge()
pads.merge()

# FILL CELLS
def tile_cell(name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), boxes in shapes:
        index = layout.layer(layer, datatype)
        for values in boxes:
            cell.shapes(index).insert(box(*values))
    return cell


def fill(region, cell, pitch):
    remaining_parts = pya.Region()
    remaining_polygons = pya.Region()
    top.fill_region(region, cell.cell_index(), box(0, 0, pitch, pitch), None, remaining_parts,
                    pya.Vector(0, 0), remaining_polygons)
    placed = sum(parent.inst().size() for parent in cell.each_parent_inst())
    return placed, remaining_parts + remaining_polygons


report_lines = []

feol_cell = tile_cell("fill_tile_feol", [((1, FILL_DATATYPE), [ACTIV_BOX]),
                                         ((5, FILL_DATATYPE), POLY_BARS)])
feol_region = inside - cells.sized(microns(FEOL_CLEARANCE)) - keepout
placed, _ = fill(feol_region, feol_cell, FEOL_TILE)
report_lines.append(f"feol tiles {placed} in {feol_region.area() / MICRON ** 2:.0f} um2")

for number, layer in METAL_LAYERS.items():
    metal = (shapes_of(layer, 0) + shapes_of(layer, 2)).merged()
    blocked = shapes_of(layer, 23) + shapes_of(layer, 24) + shapes_of(160, 0) + shapes_of(26, 0)
    packing = METAL_PACKING[number]
    region = inside - keepout - pads - blocked - metal.sized(microns(METAL_CLEARANCE[packing]))
    if number < 5:
        region -= blocks
    for pitch, size in METAL_TILES[packing]:
        margin = (pitch - size) / 2
        cell = tile_cell(f"fill_tile_metal{number}_{int(size * 10)}",
                         [((layer, FILL_DATATYPE), [(margin, margin, margin + size, margin + size)])])
        placed, region = fill(region, cell, pitch)
        report_lines.append(f"metal{number} {size} um squares {placed}")

# PINS
# Pin shapes of the top must also stand on the drawing layer, which the
# decks read as metal.
for layer in list(METAL_LAYERS.values()) + [126, 134]:
    pins = layout.find_layer(layer, 2)
    if pins is None:
        continue
    pin_shapes = pya.Region(top.shapes(pins))
    missing = pin_shapes - shapes_of(layer, 0)
    if not missing.is_empty():
        top.shapes(layout.layer(layer, 0)).insert(missing)
    report_lines.append(f"layer {layer} pins {pin_shapes.count()}, {missing.count()} copied to drawing")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
with open(report, "w") as handle:  # noqa: F821
    handle.write("\n".join(report_lines) + "\n")
print("\n".join(report_lines))
