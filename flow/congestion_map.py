"""Picture of a placement with the global router's congestion markers.

Run in KLayout's batch mode with -rd def_file=, lefs= (their names, blank
separated), markers= (the router's congestion report), output= and size=
(pixels). Cells are blue, blocks and pads grey, and an edge over its
capacity by one track is yellow, by up to three orange, by more red.
"""
import re
import pya

sizes = {}
classes = {}
for lef in lefs.split():  # noqa: F821
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
        elif name and len(words) >= 2 and words[0] == "CLASS":
            classes[name] = words[1]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
cells_layer = layout.layer(1, 0)
blocks_layer = layout.layer(2, 0)
die_layer = layout.layer(3, 0)
units = 1000.0
in_components = False
component = re.compile(r"^-\s+\S+\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
statement = ""
for line in open(def_file):  # noqa: F821
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(n) for n in re.findall(r"-?\d+", line)]
        top.shapes(die_layer).insert(pya.DBox(numbers[0] / units, numbers[1] / units,
                                              numbers[2] / units, numbers[3] / units))
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        in_components = False
    elif in_components:
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            found = component.match(statement.strip())
            statement = ""
            if not found or found.group(1) not in sizes:
                continue
            master = found.group(1)
            width, height = sizes[master]
            if found.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(found.group(2)) / units, float(found.group(3)) / units
            layer = blocks_layer if classes.get(master) in ("BLOCK", "PAD") else cells_layer
            top.shapes(layer).insert(pya.DBox(x, y, x + width, y + height))

pattern = re.compile(r"capacity:(\d+) usage:(\d+).*?bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)
count = 0
if markers:  # noqa: F821
    for block in open(markers).read().split("violation type:")[1:]:  # noqa
        found = pattern.search(block)
        if not found:
            continue
        over = int(found.group(2)) - int(found.group(1))
        level = 1 if over <= 1 else 2 if over <= 3 else 3
        box = pya.DBox(*(float(found.group(i)) for i in range(3, 7)))
        top.shapes(layout.layer(10 + level, 0)).insert(box.enlarged(2.0, 2.0))
        count += 1
print(f"congestion_map: {count} gcell edges over capacity")

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = [("3/0", 0xa0a0a0, 0x000000, 1), ("1/0", 0x3060a0, 0x3060a0, 0), ("2/0", 0x909090, 0x505050, 0),
          ("11/0", 0xffd000, 0xffd000, 0), ("12/0", 0xff8000, 0xff8000, 0), ("13/0", 0xff0000, 0xff0000, 0)]
for source, frame, fill, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(output, int(size), int(size))  # noqa: F821
