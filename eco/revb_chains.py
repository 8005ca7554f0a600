#!/usr/bin/env python3
"""Insert OUT_CTRL.POLARITY into release 1.4's scan chain file, ahead of the output stage's phase[0]."""
import re
import sys

POLARITY = "spare_8_flop_a"
AFTER = r"u_core.u_vout.ev_frame$_DFF_PP0_"
BEFORE = r"u_core.u_vout.phase\[0\]$_DFF_PP0_"
END = re.compile(r"^end chain (\d+) length (\d+)( .*)$")


def main(source, target):
    lines = open(source).read().splitlines()
    names = [line.split()[0] if line.startswith("  ") else None for line in lines]
    hits = [index for index, name in enumerate(names) if name == AFTER]
    if len(hits) != 1 or hits[0] + 1 >= len(names) or names[hits[0] + 1] != BEFORE:
        sys.exit(f"revb_chains: {AFTER} is not once in {source}, directly ahead of {BEFORE}")
    if POLARITY in names:
        sys.exit(f"revb_chains: {POLARITY} is already in {source}")
    clock_source = lines[hits[0] + 1].split()[1]
    lines.insert(hits[0] + 1, f"  {POLARITY} {clock_source}")

    # The chain's closing line gives its length, which grows by one.
    for index in range(hits[0] + 2, len(lines)):
        match = END.match(lines[index])
        if match:
            lines[index] = f"end chain {match[1]} length {int(match[2]) + 1}{match[3]}"
            break
        if lines[index].startswith("chain "):
            index = len(lines)
            break
    else:
        index = len(lines)
    if index == len(lines):
        sys.exit(f"revb_chains: the chain that holds {AFTER} has no closing line in {source}")
    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: revb_chains.py SOURCE TARGET")
    main(sys.argv[1], sys.argv[2])
