#!/usr/bin/env python3
"""Which mask layers differ between two GDS files of one design.

Each layer's mask is its drawing, pin and fill shapes (datatypes 0, 2 and 22 of the kit's layer map). Each layer of
the two files is XORed hierarchically; a layer whose XOR is empty is the same mask.

Usage: layer_diff.py OLD.gds NEW.gds [--top CELL] [--expect LAYER,...] [--allow LAYER,...]
Exits 1 if a file cannot be read, the top cells differ, the changed layers are not exactly those of --expect, or a
layer outside --allow changed.
"""
import argparse
import os
import sys

import klayout.db as db

MASK_DATATYPES = (0, 2, 22)


def layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    names = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 4 and fields[2].isdigit():
                names.setdefault(int(fields[2]), fields[0])
    if not names:
        sys.exit(f"layer_diff: no layers read from {path}")
    return names


def read(path, top_name):
    if not os.path.isfile(path):
        sys.exit(f"layer_diff: {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"layer_diff: {path} cannot be read: {error}")
    tops = [cell for cell in layout.top_cells()]
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"layer_diff: {path} has no cell {top_name}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        sys.exit(f"layer_diff: {path} has {len(tops)} top cells; name one with --top")
    return layout, top


def mask_layers(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype in MASK_DATATYPES:
            layers.setdefault(info.layer, []).append(index)
    return layers


def region(layout, top, indexes, store):
    merged = db.Region()
    for index in indexes:
        merged += db.Region(top.begin_shapes_rec(index), store)
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top")
    parser.add_argument("--expect", help="comma-separated layer names that must differ, and no others")
    parser.add_argument("--allow", help="comma-separated layer names that may differ")
    args = parser.parse_args()

    names = layer_names()
    old = read(args.old, args.top)
    new = read(args.new, args.top)
    if old[1].name != new[1].name:
        sys.exit(f"layer_diff: top cells differ ({old[1].name}, {new[1].name})")
    if old[0].dbu != new[0].dbu:
        sys.exit("layer_diff: the files have different database units")
    old_layers = mask_layers(old[0])
    new_layers = mask_layers(new[0])

    store = db.DeepShapeStore()
    store.threads = int(os.environ.get("LAYER_DIFF_THREADS", "4"))
    changed = {}
    for number in sorted(set(old_layers) | set(new_layers)):
        old_region = region(old[0], old[1], old_layers.get(number, []), store)
        new_region = region(new[0], new[1], new_layers.get(number, []), store)
        difference = (old_region ^ new_region).merged()
        if not difference.is_empty():
            changed[number] = (difference.count(), difference.area() * old[0].dbu ** 2)

    print(f"{'layer':<12}{'number':>7}{'shapes':>9}{'area_um2':>12}")
    for number in sorted(set(old_layers) | set(new_layers)):
        name = names.get(number, f"layer{number}")
        if number in changed:
            count, area = changed[number]
            print(f"{name:<12}{number:>7}{count:>9}{area:>12.3f}")
    changed_names = sorted(names.get(number, f"layer{number}") for number in changed)
    print(f"layers changed: {len(changed_names)} ({', '.join(changed_names) if changed_names else 'none'})")
    if args.expect is not None:
        expected = sorted(name for name in args.expect.split(",") if name)
        if expected != changed_names:
            print(f"layer_diff: expected {', '.join(expected) or 'none'}")
            return 1
    if args.allow is not None:
        outside = sorted(set(changed_names) - set(name for name in args.allow.split(",") if name))
        if outside:
            print(f"layer_diff: changed outside the allowed layers: {', '.join(outside)}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
