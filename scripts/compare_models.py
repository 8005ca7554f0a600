#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(setup_slack|hold_slack|output_(?:rise|fall)_(?:min|max)) (\S+) (\S+) (-?[0-9]+\.[0-9]+)$")
LIMIT_PS = 20.0


def read_figures(path):
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            match = LINE.match(line.strip())
            if not match:
                raise RuntimeError(f"{path} line {number}: cannot read '{line.strip()}'")
            kind, port, clock, value = match.groups()
            figures[(kind, port, clock)] = float(value)
    if not figures:
        raise RuntimeError(f"{path} holds no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Prints the port figures of each timing model beside the flat "
                                                 "design's at the same corner, and fails on a difference over the limit.")
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "MODEL", "FLAT"))
    parser.add_argument("--limit-ps", type=float, default=LIMIT_PS)
    arguments = parser.parse_args()

    failures = 0
    print(f"{'corner':6} {'figure':16} {'port':14} {'clock':9} {'model ns':>9} {'flat ns':>9} {'diff ps':>8}")
    for corner, model_path, flat_path in arguments.pair:
        try:
            model = read_figures(model_path)
            flat = read_figures(flat_path)
        except (OSError, RuntimeError) as error:
            print(f"FAIL {corner}: {error}")
            failures += 1
            continue
        for key in sorted(set(model) | set(flat), key=lambda item: (item[1], item[0])):
            kind, port, clock = key
            if key not in model or key not in flat:
                print(f"FAIL {corner} {kind} {port} {clock}: only in the {'model' if key in model else 'flat design'}")
                failures += 1
                continue
            difference = (model[key] - flat[key]) * 1000.0
            over = abs(difference) > arguments.limit_ps
            failures += over
            print(f"{corner:6} {kind:16} {port:14} {clock:9} {model[key]:9.4f} {flat[key]:9.4f} {difference:8.1f}"
                  + ("  FAIL" if over else ""))
    print(f"compare_models: {len(arguments.pair)} corners, limit {arguments.limit_ps:g} ps, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
