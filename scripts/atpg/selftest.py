#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import model as gate_model  # noqa: E402
import patterns as pattern_file  # noqa: E402
from atpg import sha256  # noqa: E402
from simulator import FaultSimulator  # noqa: E402

INSTANCE_RE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
COMBINATIONAL_INPUTS = re.compile(r"^(A|B|C|D|A1|A2|B1|B2|C1|A_N|B_N|S|A0)$")


class SelftestError(Exception):
    pass


def simulate(built, netlist, args, name):
    model_path = os.path.join(args.work, f"{name}.model.txt")
    gate_model.write_model(built, model_path, [])
    simulator = FaultSimulator(args.faultsim, model_path, 1)
    try:
        stimuli, expected, _ = pattern_file.read(args.patterns, built)
        actual = simulator.responses(stimuli)
    finally:
        simulator.close()
    return pattern_file.mismatches(expected, actual), len(stimuli)


# The first detected input pin of a logic cell off the clock network, so that the copy keeps its clocks.
def choose_site(faults_path, model):
    with gzip.open(faults_path, "rt") as faults:
        for line in faults:
            if line.startswith("#"):
                continue
            label, stuck, fault_class = line.split()[:3]
            instance, pin = label.rsplit("/", 1)
            net = model.pin_nets.get((instance, pin))
            if fault_class == "detected_capture" and COMBINATIONAL_INPUTS.match(pin) and net is not None \
                    and net not in model.clock_nets and not instance.startswith(("spare_", "pad_")):
                return instance, pin, int(stuck[2])
    raise SelftestError(f"{faults_path}: no detected input-pin fault to inject")


def inject(netlist, copy, instance, pin, stuck):
    with open(netlist) as source:
        lines = source.readlines()
    start = None
    for number, line in enumerate(lines):
        match = INSTANCE_RE.match(line)
        if match and match[2].lstrip("\\") == instance:
            start = number
            break
    if start is None:
        raise SelftestError(f"{instance} is not in {netlist}")
    edited = 0
    for number in range(start, len(lines)):
        lines[number], count = re.subn(rf"\.{re.escape(pin)}\(\s*[^()]*?\s*\)", f".{pin}(1'b{stuck})", lines[number])
        edited += count
        if lines[number].rstrip().endswith(";"):
            break
    if edited != 1:
        raise SelftestError(f"{instance}/{pin}: {edited} connections edited where one was expected")
    with open(copy, "w") as out:
        out.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description="Check the pattern set against its netlist and a faulty copy.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--faultsim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--site", help="INSTANCE/PIN:STUCK to inject instead of the first detected input pin")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    with open(args.patterns) as header:
        lines = [header.readline() for _ in range(3)]
    digest = sha256(args.netlist)
    if not any(line.startswith("netlist ") and line.split()[-1] == digest for line in lines):
        print(f"selftest: FAIL, {args.patterns} was not written for {args.netlist} (sha256 {digest})")
        return 1

    clean_model = gate_model.build(args.netlist, args.chains, args.pdk_root, args.rtl)
    if args.site:
        label, stuck = args.site.rsplit(":", 1)
        instance, pin = label.rsplit("/", 1)
        stuck = int(stuck)
    else:
        instance, pin, stuck = choose_site(args.faults, clean_model)
    copy = os.path.join(args.work, "injected.v")
    inject(args.netlist, copy, instance, pin, stuck)

    clean, count = simulate(clean_model, args.netlist, args, "clean")
    faulty, _ = simulate(gate_model.build(copy, args.chains, args.pdk_root, args.rtl), copy, args, "injected")
    print(f"selftest: {count} patterns, {clean} mismatching bits on {args.netlist}")
    print(f"selftest: {faulty} mismatching bits with {instance}/{pin} tied to 1'b{stuck} in {copy}")
    failed = []
    if clean != 0:
        failed.append("the unchanged netlist mismatches")
    if faulty == 0:
        failed.append("the injected fault is not seen")
    if failed:
        print("selftest: FAIL, " + " and ".join(failed))
        return 1
    print("selftest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
