#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import kit_lefs

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
PAD_PREFIXES = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
SHOWN = 10


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures += 1


def load(path, lefs):
    import klayout.db as db

    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        root = os.environ.get("PDK_ROOT")
        if not root:
            raise RuntimeError("PDK_ROOT is not set, so the kit's layer map and LEF files cannot be found")
        kit = os.path.join(root, "ihp-sg13g2")
        config = options.lefdef_config
        config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
        config.read_lef_with_def = False
        config.lef_files = kit_lefs() + lefs
        options.lefdef_config = config

    # The reader warns on standard output. Blockages have no GDS layer and are
    # dropped on purpose, every other warning is passed on.
    sys.stdout.flush()
    saved = os.dup(1)
    with tempfile.TemporaryFile(mode="w+") as capture:
        os.dup2(capture.fileno(), 1)
        try:
            layout.read(path, options)
        finally:
            os.dup2(saved, 1)
            os.close(saved)
        capture.seek(0)
        for line in capture:
            if re.search(r"not found", line, re.IGNORECASE):
                raise RuntimeError(line.strip())
            if line.strip() and not re.search(r"purpose '(BLK|BLOCKAGE)'", line):
                print(f"    note: {line.strip()}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells, not one")
    return db, layout, tops[0]


def pad_boxes(db, layout, top):
    boxes = db.Region()
    count = 0
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith(PAD_PREFIXES):
            boxes.insert(instance.bbox())
            count += 1
    return boxes, count


def main():
    parser = argparse.ArgumentParser(description="Checks TopMetal2 against rule TM2.bR: lines wider than "
                                                 f"{WIDTH_UM:g} um keep {SPACE_UM:g} um where they run side by side "
                                                 f"for over {RUN_UM:g} um.")
    parser.add_argument("layout", metavar="GDS_OR_DEF")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF for a DEF, after the kit's")
    arguments = parser.parse_args()

    report = Report()
    try:
        db, layout, top = load(arguments.layout, arguments.lef)
        layer = layout.find_layer(*TOPMETAL2)
        if layer is None:
            raise RuntimeError(f"{arguments.layout} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) shapes")
        metal = db.Region(top.begin_shapes_rec(layer))
        metal.merge()
        if metal.is_empty():
            raise RuntimeError(f"{arguments.layout} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) shapes")
        inductor_layer = layout.find_layer(*INDUCTOR)
        inductors = db.Region(top.begin_shapes_rec(inductor_layer)) if inductor_layer is not None else db.Region()

        # As in the kit's deck: the wide parts outside inductors, against all of
        # TopMetal2. Edges do not shield here, because the wide parts' own edges
        # would hide a wide neighbour: the deck passes two wide lines 3 um apart.
        grow = round(WIDTH_UM / 2 / layout.dbu)
        wide = (metal - inductors).sized(-grow).sized(grow)
        markers = metal.separation_check(wide, round(SPACE_UM / layout.dbu), False, db.Region.Euclidian,
                                         None, round(RUN_UM / layout.dbu) + 1, None, False)
        pads, pad_count = pad_boxes(db, layout, top)
        inside = 0
        found = []
        seen = set()
        for pair in markers.each():
            key = frozenset(tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))
                            for edge in (pair.first, pair.second))
            if key in seen:
                continue
            seen.add(key)
            box = pair.bbox()
            in_pad = not (db.Region(box) & pads).is_empty() if pad_count else False
            inside += in_pad
            found.append((pair.distance() * layout.dbu, box, in_pad))
        found.sort(key=lambda entry: (entry[0], entry[1].left, entry[1].bottom))

        text = (f"{len(found)} places where TopMetal2 wider than {WIDTH_UM:g} um comes nearer than {SPACE_UM:g} um "
                f"to other TopMetal2 over a run of more than {RUN_UM:g} um ({metal.count()} merged shapes, "
                f"{wide.count()} wide parts; inductor areas left out as in the kit's deck, pad cells checked, no shielding)")
        if found:
            text += f"; {inside} touch the {pad_count} pad cells, {len(found) - inside} lie elsewhere"
        if arguments.layout.lower().endswith(".def"):
            text += "; read from a DEF, so macros and pads are their LEF pins and obstructions only"
        report.item("TM2.bR", not found, text)
        for distance, box, in_pad in found[:SHOWN]:
            print(f"    {distance:.3f} um at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to "
                  f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f})" + (" in a pad cell" if in_pad else ""))
        if len(found) > SHOWN:
            print(f"    and {len(found) - SHOWN} more")
    except Exception as error:
        report.item("input", False, f"cannot check {arguments.layout}: {error}")
    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
