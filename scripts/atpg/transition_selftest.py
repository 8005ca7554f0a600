#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import model as gate_model  # noqa: E402
import patterns as pattern_file  # noqa: E402
import transition  # noqa: E402
from atpg import sha256  # noqa: E402
from selftest import COMBINATIONAL_INPUTS, INSTANCE_RE, SelftestError  # noqa: E402
from simulator import FaultSimulator  # noqa: E402


def simulate(netlist, args, name):
    built = transition.unroll(gate_model.build(netlist, args.chains, args.pdk_root, args.rtl), args.masks)
    model_path = os.path.join(args.work, f"{name}.model.txt")
    transition.write_model(built, model_path, [])
    simulator = FaultSimulator(args.faultsim, model_path, 1)
    try:
        stimuli, expected = pattern_file.read_atspeed(args.patterns, built)
        actual = simulator.responses(stimuli)
    finally:
        simulator.close()
    return pattern_file.mismatches(expected, actual), len(stimuli), built


# The first detected input pin of a logic cell off the clock network, so that the copy keeps its clocks.
def choose_site(faults_path, model):
    with gzip.open(faults_path, "rt") as faults:
        for line in faults:
            if line.startswith("#"):
                continue
            label, kind, fault_class = line.split()[:3]
            instance, pin = label.rsplit("/", 1)
            net = model.pin_nets.get((instance, pin))
            if fault_class == "detected" and COMBINATIONAL_INPUTS.match(pin) and net is not None \
                    and net not in model.clock_nets and not instance.startswith(("spare_", "pad_")):
                return instance, pin, kind
    raise SelftestError(f"{faults_path}: no detected input-pin fault to inject")


# The pin is moved to a new net behind a buffer that the at-speed model holds at its launch-frame value.
def inject(netlist, copy, instance, pin):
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
    held_net = f"{transition.HOLD_PREFIX}_net"
    original = None
    for number in range(start, len(lines)):
        match = re.search(rf"\.{re.escape(pin)}\(\s*([^()]*?)\s*\)", lines[number])
        if match:
            original = match[1]
            lines[number] = lines[number][:match.start()] + f".{pin}({held_net})" + lines[number][match.end():]
            break
        if lines[number].rstrip().endswith(";"):
            break
    if not original:
        raise SelftestError(f"{instance}/{pin}: no connection to move")
    for number in range(len(lines) - 1, -1, -1):
        if lines[number].strip() == "endmodule":
            lines[number:number] = [f" wire {held_net};\n",
                                    f" sg13g2_buf_1 {transition.HOLD_PREFIX} (.A({original} ), .X({held_net}));\n"]
            break
    else:
        raise SelftestError(f"{netlist} has no endmodule")
    with open(copy, "w") as out:
        out.writelines(lines)
    return original


def main():
    parser = argparse.ArgumentParser(description="Check the at-speed set against its netlist and a copy with a "
                                                 "transition fault.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--masks", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--faultsim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--site", help="INSTANCE/PIN to hold instead of the first detected input pin")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    with open(args.patterns) as header:
        lines = [header.readline() for _ in range(3)]
    digest = sha256(args.netlist)
    if not any(line.startswith("netlist ") and line.split()[-1] == digest for line in lines):
        print(f"selftest: FAIL, {args.patterns} was not written for {args.netlist} (sha256 {digest})")
        return 1

    clean, count, built = simulate(args.netlist, args, "clean")
    if args.site:
        instance, pin = args.site.rsplit("/", 1)
        chosen = "given site"
    else:
        instance, pin, kind = choose_site(args.faults, built)
        chosen = f"{kind} detected"
    copy = os.path.join(args.work, "injected.v")
    net = inject(args.netlist, copy, instance, pin)
    faulty, _, _ = simulate(copy, args, "injected")
    print(f"selftest: {count} patterns, {clean} mismatching bits on {args.netlist}")
    print(f"selftest: {faulty} mismatching bits with {instance}/{pin} ({chosen}, net {net}) held at its "
          f"launch value in {copy}")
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
    try:
        sys.exit(main())
    except (SelftestError, transition.MaskError, pattern_file.PatternError) as error:
        print(f"selftest: FAIL, {error}")
        sys.exit(1)
