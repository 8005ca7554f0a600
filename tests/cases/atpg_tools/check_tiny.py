#!/usr/bin/env python3
import argparse
import itertools
import sys

PINS = ["u1.A", "u1.B", "u1.X", "u2.A", "u2.B", "u2.X", "u3.A", "u3.B", "u3.X"]
REDUNDANT = {("u1.A", 0), ("u1.B", 0), ("u1.B", 1), ("u1.X", 0), ("u2.B", 0)}
COLUMNS = ("a", "b", "f/Q")


def fail(message):
    print(f"check_tiny: {message}", file=sys.stderr)
    sys.exit(2)


def evaluate(a, b, q, fault=None):
    def pin(name, value):
        return fault[1] if fault and fault[0] == name else value

    n1 = pin("u1.X", pin("u1.A", a) & pin("u1.B", b))
    n2 = pin("u2.X", pin("u2.A", a) | pin("u2.B", n1))
    y = pin("u3.X", pin("u3.A", n2) ^ pin("u3.B", q))
    return y, n2


def detects(pattern, fault):
    return evaluate(*pattern) != evaluate(*pattern, fault)


def read_patterns(path):
    columns = {}
    patterns = []
    with open(path) as pattern_file:
        for number, line in enumerate(pattern_file, 1):
            words = line.split()
            if line.startswith("# column"):
                columns[words[3]] = int(words[2])
            elif words and not line.startswith("#"):
                if set(words[0]) - {"0", "1"} or len(words) != 1 or len(words[0]) != len(columns):
                    fail(f"{path}:{number}: pattern line not understood")
                patterns.append(words[0])
    if any(name not in columns for name in COLUMNS):
        fail(f"{path}: columns {COLUMNS} not all named")
    if not patterns:
        fail(f"{path}: no patterns")
    return [tuple(int(pattern[columns[name]]) for name in COLUMNS) for pattern in patterns]


def main():
    parser = argparse.ArgumentParser(description="Fault-simulate a pattern list on the tiny hand case.")
    parser.add_argument("patterns")
    args = parser.parse_args()

    faults = [(pin, value) for pin in PINS for value in (0, 1)]
    everything = list(itertools.product((0, 1), repeat=3))
    untestable = {fault for fault in faults if not any(detects(pattern, fault) for pattern in everything)}
    if untestable != REDUNDANT:
        fail(f"the hand list of redundant faults is wrong: {sorted(untestable)}")

    patterns = read_patterns(args.patterns)
    missed = [fault for fault in faults
              if fault not in REDUNDANT and not any(detects(pattern, fault) for pattern in patterns)]
    credited = len(faults) - len(REDUNDANT) - len(missed)
    print(f"{len(patterns)} patterns detect {credited} of {len(faults) - len(REDUNDANT)} testable faults")
    for pin, value in missed:
        print(f"missed {pin} stuck-at-{value}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
