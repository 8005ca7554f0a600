#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# Cumulative ratio that the kit's deck stores for each layer of rules b to f
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
SINGLE = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4",
          "TopVia1": "tv1", "TopVia2": "tv2"}

# A metal ratio up to 10% over the limit without diode stands as a note.
NOTE_FACTOR = {"Ant.b": 1.1}

SHOWN = 40


class Unreadable(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{what} is not a number: {text!r}") from None


def polygon_points(text):
    match = re.fullmatch(r"polygon: \(([^)]*)\)(?: in cell \S+)?", text)
    if not match:
        raise Unreadable(f"marker shape is not a plain polygon: {text!r}")
    points = []
    for pair in match.group(1).split(";"):
        x, y = pair.split(",")
        points.append((number(x, "coordinate"), number(y, "coordinate")))
    if len(points) < 3:
        raise Unreadable(f"marker polygon has {len(points)} points: {text!r}")
    return points


def polygon_area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(str(error)) from None
    if root.tag != "report-database":
        raise Unreadable(f"root element is {root.tag}, not report-database")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise Unreadable("no categories or no items section")

    limits = {}
    for category in categories.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        match = re.search(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?$", description)
        limits[name] = float(match.group(1)) if match else None
    if not any(name and name.startswith("Ant.b_") for name in limits):
        raise Unreadable("no Ant.b categories, so this is not an antenna report")

    top = root.findtext("top-cell")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        if category not in limits:
            raise Unreadable(f"marker in unknown category {category!r}")
        shape = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = number(match.group(2), match.group(1))
            elif text.startswith("polygon: "):
                shape = text
            else:
                raise Unreadable(f"unparsed value in {category}: {text!r}")
        if shape is None:
            raise Unreadable(f"marker in {category} has no polygon")
        polygon_points(shape)
        # A marker in a cell below the top has that cell's own coordinates.
        if cell != top:
            shape = f"{shape} in cell {cell}"
        markers.append((category, shape, values))
    return limits, markers


def main():
    parser = argparse.ArgumentParser(description="Summarizes a report of the kit's antenna deck by rule and "
                                                 "by gate, and fails on any marker except a metal ratio of at "
                                                 "most 1.1 times its limit (220 against 200).")
    parser.add_argument("report", metavar="LYRDB")
    parser.add_argument("--csv", help="writes one row a gate")
    arguments = parser.parse_args()

    try:
        limits, markers = read_report(arguments.report)
    except Unreadable as error:
        print(f"FAIL input: cannot read {arguments.report}: {error}")
        return 1

    # BY RULE
    by_rule = Counter(category for category, _, _ in markers)
    print(f"{arguments.report}: {len(markers)} markers")
    for category in sorted(by_rule, key=lambda name: (name.split("_")[0], LAYER_ORDER.index(name.split("_")[1])
                                                      if "_" in name else 0)):
        print(f"    {category:<16} {by_rule[category]:6d}")

    # BY GATE
    gates = {}
    for category, shape, values in markers:
        gate = gates.setdefault(shape, {"rules": {}, "values": values})
        rule, _, layer = category.partition("_")
        ratio = None
        if layer:
            if CUMULATIVE[layer] not in values:
                print(f"FAIL input: marker in {category} has no {CUMULATIVE[layer]} value")
                return 1
            ratio = values[CUMULATIVE[layer]]
        entry = gate["rules"].setdefault(rule, {"first": layer, "ratio": ratio, "limit": limits[category]})
        if ratio is not None and ratio > entry["ratio"]:
            entry["ratio"] = ratio
        if layer and LAYER_ORDER.index(layer) < LAYER_ORDER.index(entry["first"]):
            entry["first"] = layer

    rows = []
    for shape, gate in gates.items():
        points = polygon_points(shape)
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        failed = False
        parts = []
        for rule, entry in sorted(gate["rules"].items()):
            if entry["ratio"] is None:
                failed = True
                parts.append(rule)
                continue
            failed |= entry["ratio"] > NOTE_FACTOR.get(rule, 1.0) * entry["limit"]
            contributions = {layer: gate["values"].get(SINGLE[layer] + "_ratio", 0.0) for layer in SINGLE
                             if (layer.startswith("Metal") or layer.startswith("TopMetal")) == (rule in ("Ant.b", "Ant.e"))}
            largest = max(contributions, key=contributions.get)
            parts.append(f"{rule} from {entry['first']}, ratio {entry['ratio']:.1f} (limit {entry['limit']:g}), "
                         f"most on {largest} ({contributions[largest]:.1f})")
            rows.append({"verdict": "FAIL" if failed else "NOTE", "rule": rule, "first": entry["first"],
                         "ratio": f"{entry['ratio']:.2f}", "limit": f"{entry['limit']:g}", "largest": largest,
                         "largest_ratio": f"{contributions[largest]:.2f}",
                         "x1": f"{min(xs):.3f}", "y1": f"{min(ys):.3f}", "x2": f"{max(xs):.3f}", "y2": f"{max(ys):.3f}",
                         "gate_area": f"{polygon_area(points):.4f}"})
        place = shape.partition(" in cell ")[2]
        worst = max((entry["ratio"] or 0.0) for entry in gate["rules"].values())
        gate["line"] = (failed, worst, f"gate ({min(xs):.3f}, {min(ys):.3f}) to ({max(xs):.3f}, {max(ys):.3f}) um"
                                + (f" in cell {place}" if place else "") + ", "
                                f"{polygon_area(points):.3f} um2: " + "; ".join(parts))

    failures = sum(1 for gate in gates.values() if gate["line"][0])
    notes = len(gates) - failures
    print(f"{len(gates)} gates marked, {failures} failing, {notes} as notes (metal ratio at most 1.1 times its limit)")
    lines = sorted((gate["line"] for gate in gates.values()), key=lambda line: (not line[0], -line[1], line[2]))
    for failed, _, line in lines[:SHOWN]:
        print(f"{'FAIL' if failed else 'NOTE'} {line}")
    if len(lines) > SHOWN:
        print(f"    and {len(lines) - SHOWN} more")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=["verdict", "rule", "first", "ratio", "limit", "largest",
                                                        "largest_ratio", "x1", "y1", "x2", "y2", "gate_area"])
            writer.writeheader()
            writer.writerows(rows)

    print(f"{failures} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
