#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PS = 5.0
OTHER_LIMIT_PS = 20.0
REQUIRED = ("setup", "hold")
COMPARED = ("setup", "hold", "recovery", "removal", "output_setup", "output_hold")
HEADER = {"sdc": re.compile(r"^sdc (\S+)$"), "corner": re.compile(r"^corner (\S+)$"),
          "spef": re.compile(r"^spef (\S+)$"), "clock": re.compile(r"^clock (\S+) (-?[0-9.]+)$")}
CHECK = re.compile(r"^check (\S+) ends ([0-9]+) worst (-?[0-9]+\.[0-9]+) from (\S+) to (\S+)$")
ITEM = re.compile(r"^(-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?) ns\b")
ITEM_PATH = re.compile(r", (\S+) to ([^\s;]+)")


def read_readback(path):
    checks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            match = CHECK.match(line)
            if match:
                kind, ends, slack, start, end = match.groups()
                checks[kind] = (float(slack), int(ends), start, end)
            elif not any(pattern.match(line) for pattern in HEADER.values()):
                raise RuntimeError(f"{path} line {number}: cannot read '{line}'")
    for kind in REQUIRED:
        if kind not in checks or checks[kind][1] == 0:
            raise RuntimeError(f"{path} times no {kind} check")
    return checks


SIGNOFF_REPORTS = {}


def read_signoff(path):
    if path in SIGNOFF_REPORTS:
        return SIGNOFF_REPORTS[path]
    with open(path) as source:
        report = json.load(source)
    try:
        items = report["checks"]["slack"]["items"]
        figures = report.get("figures", {})
    except (KeyError, TypeError):
        raise RuntimeError(f"{path} has no slack items")
    slacks = {}
    for item in items:
        match = ITEM.match(item.get("text", ""))
        if not match:
            continue
        route = ITEM_PATH.search(item["text"])
        slacks[item["name"]] = (float(match.group(1)),) + (route.groups() if route else (None, None))

    # The items round to five digits, and the setup and hold figures keep six decimals.
    for name in list(slacks):
        kind, _, scene = name.partition("/")
        figure = figures.get(f"{kind}_slack_{scene.replace('/', '_')}_ns")
        if kind in REQUIRED and isinstance(figure, (int, float)):
            slacks[name] = (float(figure),) + slacks[name][1:]
    SIGNOFF_REPORTS[path] = slacks
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compares the worst slack of each check, as the hand-off "
                                                 "constraints time it, with the sign-off run's slack items, "
                                                 "and fails on a difference over the limit.")
    parser.add_argument("--pair", nargs=4, action="append", required=True,
                        metavar=("NAME", "SIGNOFF_REPORT", "MODE/CORNER", "READBACK"))
    parser.add_argument("--limit-ps", type=float, default=LIMIT_PS, help="setup and hold")
    parser.add_argument("--other-limit-ps", type=float, default=OTHER_LIMIT_PS,
                        help="recovery, removal and the output checks")
    arguments = parser.parse_args()

    failures = 0
    compared = 0
    worst = 0.0
    print(f"{'constraints':18} {'corner':16} {'check':13} {'read-back ns':>12} {'sign-off ns':>12} "
          f"{'diff ps':>8}  ends")
    for name, signoff_path, scene, readback_path in arguments.pair:
        try:
            checks = read_readback(readback_path)
            signoff = read_signoff(signoff_path)
        except (OSError, ValueError, RuntimeError) as error:
            print(f"FAIL {name} {scene}: {error}")
            failures += 1
            continue
        corner = scene.partition("/")[2]
        for kind in COMPARED:
            item = signoff.get(f"{kind}/{scene}")
            if kind not in checks and item is None:
                continue
            if kind not in checks or item is None:
                where = "the read-back" if item is None else "the sign-off run"
                print(f"FAIL {name} {corner} {kind}: only in {where}")
                failures += 1
                continue
            slack, ends, start, end = checks[kind]
            difference = (slack - item[0]) * 1000.0
            limit = arguments.limit_ps if kind in REQUIRED else arguments.other_limit_ps
            over = abs(difference) > limit
            failures += over
            compared += 1
            if kind in REQUIRED:
                worst = max(worst, abs(difference))
            same = "" if item[2] is None or item[2] == end else f"  (sign-off ends at {item[2]})"
            print(f"{name:18} {corner:16} {kind:13} {slack:12.4f} {item[0]:12.4f} {difference:8.1f}  {ends}"
                  + ("  FAIL" if over else "") + same)
    print(f"compare_signoff_slack: {len(arguments.pair)} read-backs, {compared} slacks compared, "
          f"largest setup or hold difference {worst:.1f} ps, limits {arguments.limit_ps:g} ps for setup and hold "
          f"and {arguments.other_limit_ps:g} ps for the others, {failures} failed")
    return 1 if failures or compared == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
