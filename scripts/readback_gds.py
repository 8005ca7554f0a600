#!/usr/bin/env python3
import argparse
import re
import sys

SEAL_RING = {"EdgeSeal.drawing": (39, 0), "EdgeSeal.boundary": (39, 4)}
FILL = {"Activ.filler": (1, 22), "GatPoly.filler": (5, 22), "Metal1.filler": (8, 22), "Metal2.filler": (10, 22),
        "Metal3.filler": (30, 22), "Metal4.filler": (50, 22), "Metal5.filler": (67, 22),
        "TopMetal1.filler": (126, 22), "TopMetal2.filler": (134, 22)}
METAL = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
         "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
SEAL_SPAN = 0.9  # of the die edge


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures += 1


def abstract(path):
    text = open(path).read()
    match = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise RuntimeError(f"{path} has no complete MACRO")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(2), re.MULTILINE)
    origin = re.search(r"^\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;", match.group(2), re.MULTILINE)
    if not size:
        raise RuntimeError(f"{path}: macro {match.group(1)} has no SIZE")
    x0, y0 = (-float(origin.group(1)) + 0.0, -float(origin.group(2)) + 0.0) if origin else (0.0, 0.0)
    return match.group(1), (x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2)))


def main():
    parser = argparse.ArgumentParser(description="Reads the final GDS back: one top cell named as the abstract, "
                                                 "its box the abstract's, seal ring, fill and metal layers present.")
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True, help="the block's abstract, for the cell name and die")
    arguments = parser.parse_args()

    report = Report()
    try:
        import klayout.db as db

        name, die = abstract(arguments.lef)
        layout = db.Layout()
        layout.read(arguments.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{arguments.gds} has {len(tops)} top cells, not one")
        top = tops[0]
    except Exception as error:
        report.item("input", False, str(error))
        print("readback_gds: 1 failed")
        return 1

    report.item("top_cell", top.name == name, f"{top.name}, the abstract names {name}")
    box = top.dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    tolerance = layout.dbu
    report.item("die", all(abs(a - b) <= tolerance for a, b in zip(found, die)),
                "box %.3f %.3f %.3f %.3f um, die %.3f %.3f %.3f %.3f um" % (*found, *die))

    def present(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return None
        shape_box = top.dbbox_per_layer(index)
        return None if shape_box.empty() else shape_box

    for layer_name, layer in SEAL_RING.items():
        shape_box = present(layer)
        if shape_box is None:
            report.item(f"seal_ring {layer_name}", False, f"no shapes on {layer[0]}/{layer[1]}")
            continue
        spans = shape_box.width() >= SEAL_SPAN * (die[2] - die[0]) and shape_box.height() >= SEAL_SPAN * (die[3] - die[1])
        report.item(f"seal_ring {layer_name}", spans,
                    f"{layer[0]}/{layer[1]} spans {shape_box.width():.1f} x {shape_box.height():.1f} um")
    for group in (FILL, METAL):
        for layer_name, layer in group.items():
            shape_box = present(layer)
            report.item(f"layer {layer_name}", shape_box is not None,
                        f"{layer[0]}/{layer[1]} " + ("present" if shape_box is not None else "has no shapes"))

    print(f"readback_gds: {len(layout.layer_indexes())} layers in {arguments.gds}, "
          f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
