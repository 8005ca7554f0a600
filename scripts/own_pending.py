#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(\S+)\s+\d+ s\s+(passed|failed.*)$")


def run_name(field):
    # Bench logs are named by their plusargs, e.g. test=overflow,period_ns=7.407.
    for part in field.split(","):
        if part.startswith("test="):
            return part[len("test="):]
    return field


def read_results(path):
    results = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            match = LINE.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {text}")
            results[run_name(match.group(1))] = match.group(2) == "passed"
    if not results:
        raise ValueError(f"{path}: no result line")
    return results


def read_pending(path, key):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith(key + ":"):
                rows[fields[0][len(key) + 1:]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    # An own check that failed is open when every failed run has a row KEY:NAME in the pending file and every
    # such row names a run that failed.
    parser = argparse.ArgumentParser(description="judge a failed own check against tb/pending")
    parser.add_argument("results", nargs="+")
    parser.add_argument("--key", required=True, help="row prefix, e.g. grade135:bench-cases")
    parser.add_argument("--pending", default="tb/pending")
    arguments = parser.parse_args()

    try:
        results = {}
        for path in arguments.results:
            results.update(read_results(path))
        rows = read_pending(arguments.pending, arguments.key)
    except (OSError, ValueError) as error:
        print(f"own_pending: {error}")
        return 1

    problems = []
    for name, passed in sorted(results.items()):
        if not passed and name not in rows:
            problems.append(f"{name} failed and has no row {arguments.key}:{name}")
    for name in sorted(rows):
        if name not in results:
            problems.append(f"row {arguments.key}:{name} names no run of the results")
        elif results[name]:
            problems.append(f"row {arguments.key}:{name} stands, but {name} passed")
    if problems:
        for problem in problems:
            print(f"own_pending: {problem}")
        return 1
    for name in sorted(rows):
        print(f"own_pending: open: {arguments.key}:{name} (tb/pending)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
