#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scan"))
import scan_chains  # noqa: E402

SETUP = ("test_mode=1 scan_en=1 rst_n=1 spi_cs_n=1 spi_sclk=0 spi_mosi=0 vin_pclk=0 vin_lval=0 vin_fval=0 "
         "vin_data=00000000000000")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as netlist:
        for block in iter(lambda: netlist.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def flip(bit):
    return "1" if bit == "0" else "0"


def main():
    parser = argparse.ArgumentParser(description="Write a pattern file of chain-test (shift) patterns only.")
    parser.add_argument("chains", help="scan chain file")
    parser.add_argument("netlist", help="netlist the chain file belongs to")
    parser.add_argument("output", help="pattern file to write")
    parser.add_argument("--count", type=int, default=16, help="patterns after the flush pattern (default 16)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wrong-bit", nargs=3, type=int, metavar=("PATTERN", "CHAIN", "POSITION"),
                        help="write this expected unload bit inverted")
    args = parser.parse_args()

    try:
        chains = scan_chains.read_chains(args.chains)
        sha256 = sha256_of(args.netlist)
    except (scan_chains.ChainError, OSError) as error:
        print(f"shift_patterns: {error}", file=sys.stderr)
        return 1
    if args.wrong_bit:
        pattern, chain, position = args.wrong_bit
        if not (0 <= pattern <= args.count and 0 <= chain < len(chains) and 0 <= position < chains[chain].length):
            print(f"shift_patterns: --wrong-bit {pattern} {chain} {position} is outside the file", file=sys.stderr)
            return 1

    generator = random.Random(args.seed)
    lines = [
        "nacre-scan-patterns 1",
        f"# Written by tests/atpg/shift_patterns.py from {args.chains}, seed {args.seed}",
        f"netlist {os.path.basename(args.netlist)} sha256 {sha256}",
        f"chains {len(chains)}",
    ]
    lines += [f"chain {chain.index} length {chain.length} in vin_data[{chain.index}] out vout_data[{chain.index}]"
              for chain in chains]
    lines.append(f"setup {SETUP}")

    for number in range(args.count + 1):
        if number == 0:
            loads = [("0011" * chain.length)[:chain.length] for chain in chains]
        else:
            loads = ["".join(generator.choice("01") for _ in range(chain.length)) for chain in chains]
        vin_data = "".join(generator.choice("01") for _ in range(14))
        scan_in = [vin_data[13 - chain.index] for chain in chains]

        # One shift edge: every flop takes its neighbour's bit and the first takes the scan input.
        unloads = [scan_in[chain.index] + loads[chain.index][:-1] for chain in chains]
        if args.wrong_bit and args.wrong_bit[0] == number:
            _, chain, position = args.wrong_bit
            text = unloads[chain]
            unloads[chain] = text[:position] + flip(text[position]) + text[position + 1:]
            lines.append(f"# unload {chain} position {position} written wrong on purpose")

        chain_ends = "".join(loads[chain.index][-1] for chain in reversed(chains))
        lines.append(f"pattern {number} shift")
        lines += [f"load {chain.index} {loads[chain.index]}" for chain in chains]
        lines.append(f"force scan_en=1 rst_n=1 vin_data={vin_data}")
        lines.append(f"measure vout_data={chain_ends}")
        lines.append("pulse clk")
        lines += [f"unload {chain.index} {unloads[chain.index]}" for chain in chains]
        lines.append("end")

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"shift_patterns: {args.count + 1} shift patterns written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
