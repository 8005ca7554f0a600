#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ("func", "scan", "bist")
SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"
STEP = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")


class ReportError(Exception):
    pass


def unit(name):
    parts = name.split("/")[0].split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    if parts[0].startswith("scan_lockup"):
        return "scan lockup"
    if parts[0].startswith("pad_"):
        return "pads"
    if len(parts) == 1 and "_" in parts[0] and not parts[0].startswith("_"):
        return "port"
    return "top"


def read_paths(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such report")
    paths = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            if text.startswith("Startpoint:"):
                current = {"start": text.split()[1], "cells": [], "arrival": None}
            elif current is None:
                continue
            elif text.startswith("Endpoint:"):
                current["end"] = text.split()[1]
            elif text.startswith("Path Group:"):
                current["group"] = text.split(":", 1)[1].strip()
            elif text.strip().endswith("data arrival time") and current["arrival"] is None:
                current["arrival"] = float(text.split()[0])
            elif "slack (" in text:
                fields = text.split()
                try:
                    current["slack"] = float(fields[0])
                except ValueError:
                    raise ReportError(f"{path}:{number}: cannot read the slack in '{text.strip()}'")
                if "end" not in current or current["arrival"] is None:
                    raise ReportError(f"{path}:{number}: a path without endpoint or arrival")
                paths.append(current)
                current = None
            elif current["arrival"] is None:
                match = STEP.match(text)
                if match:
                    current["cells"].append((match.group(4), match.group(5), float(match.group(2))))
    if current is not None:
        raise ReportError(f"{path}: the last path has no slack line")
    if not paths:
        raise ReportError(f"{path}: no paths")
    return paths


def describe(path):
    cells = path["cells"]
    launch = next((index for index, cell in enumerate(cells)
                   if cell[0].endswith("/CLK") or cell[0].endswith("/A_CLK") or cell[0].endswith("/CLK_N")), None)
    data = cells[launch + 1:] if launch is not None else cells
    logic = [cell for cell in data if not re.match(r"sg13g2_(buf|inv)_", cell[1])]
    buffers = len(data) - len(logic)
    clock = cells[launch][2] if launch is not None else 0.0
    source = "SRAM" if any(cell[1].startswith("RM_IHPSG13") for cell in data[:1]) else ""
    return {"levels": len(logic), "buffers": buffers, "launch_ns": clock, "source": source}


def main():
    parser = argparse.ArgumentParser(description="Lists the worst setup paths per mode at the slow corner and "
                                     "the worst hold paths at the fast corner from a sign-off run.")
    parser.add_argument("signoff_dir", help="the sign-off run's output folder")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()
    try:
        for check, corner in (("setup", SETUP_CORNER), ("hold", HOLD_CORNER)):
            for mode in MODES:
                report = os.path.join(arguments.signoff_dir, "timing", mode, corner, f"{check}.rpt")
                paths = sorted(read_paths(report), key=lambda item: item["slack"])[:arguments.count]
                print(f"{check} {mode} {corner}")
                print(f"  {'slack':>7}  {'group':<12} {'levels':>6} {'bufs':>4} {'launch':>6}  start unit -> end unit"
                      "  (start -> end)")
                for item in paths:
                    info = describe(item)
                    print(f"  {item['slack']:7.3f}  {item.get('group', '-'):<12} {info['levels']:6d} "
                          f"{info['buffers']:4d} {info['launch_ns']:6.3f}  {unit(item['start'])} -> {unit(item['end'])}"
                          f"  ({item['start']} -> {item['end']})")
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
