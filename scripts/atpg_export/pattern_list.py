#!/usr/bin/env python3
import argparse
import json
import re
import sys

QUAIGH_LINE_RE = re.compile(r"^\s*(?:(\d+)\s*:)?\s*([01]+)\s*$")


def fail(message):
    sys.exit(f"pattern_list: {message}")


def read_map(path):
    inputs, held = [], []
    with open(path) as map_file:
        for line in map_file:
            if line.startswith("#"):
                continue
            role, bench_name, verilog_name, kind, origin = line.rstrip("\n").split("\t")
            if role == "input":
                inputs.append((bench_name, verilog_name, kind, origin))
            elif role == "held":
                held.append(f"{bench_name}={origin}")
    if not inputs:
        fail(f"{path}: no inputs")
    return inputs, held


def read_quaigh(path, width):
    patterns = []
    with open(path) as test_file:
        for number, line in enumerate(test_file, 1):
            if not line.strip() or line.lstrip().startswith("*"):
                continue
            match = QUAIGH_LINE_RE.match(line)
            if not match:
                fail(f"{path}:{number}: not a single-frame pattern line")
            if match[1] is not None and int(match[1]) != len(patterns) + 1:
                fail(f"{path}:{number}: pattern {match[1]} out of order")
            if len(match[2]) != width:
                fail(f"{path}:{number}: {len(match[2])} values for {width} inputs")
            patterns.append(match[2])
    return patterns


def read_fault_json(path, inputs):
    with open(path) as json_file:
        data = json.load(json_file)
    names = [port["name"] for port in data["inputs"]]
    for port in data["inputs"]:
        if port["from"] != port["to"]:
            fail(f"{path}: port {port['name']} is a bus")
    by_verilog = {verilog_name: index for index, (_, verilog_name, _, _) in enumerate(inputs)}
    missing = [name for name in names if name not in by_verilog]
    if missing or len(names) != len(inputs):
        fail(f"{path}: inputs do not match the map ({len(names)} against {len(inputs)}, unknown {missing[:3]})")
    patterns = []
    for entry in data["coverageList"]:
        values = ["0"] * len(inputs)
        for name, (_, value) in zip(names, entry["vector"]):
            values[by_verilog[name]] = str(int(value))
        patterns.append("".join(values))
    return patterns


def main():
    parser = argparse.ArgumentParser(description="Write a tool's patterns as a plain list in the view's input order.")
    parser.add_argument("--map", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--quaigh")
    source.add_argument("--fault-json")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    inputs, held = read_map(args.map)
    if args.quaigh:
        patterns, origin = read_quaigh(args.quaigh, len(inputs)), args.quaigh
    else:
        patterns, origin = read_fault_json(args.fault_json, inputs), args.fault_json
    with open(args.output, "w") as output:
        output.write(f"# written by scripts/atpg_export/pattern_list.py from {origin}\n")
        output.write(f"# {len(patterns)} patterns of {len(inputs)} inputs\n")
        output.write(f"# held {' '.join(held) or 'none'}\n")
        for column, (bench_name, _, kind, origin) in enumerate(inputs):
            output.write(f"# column {column} {bench_name} {kind} {origin}\n")
        for pattern in patterns:
            output.write(pattern + "\n")
    print(f"{len(patterns)} patterns of {len(inputs)} inputs written to {args.output}")


if __name__ == "__main__":
    main()
