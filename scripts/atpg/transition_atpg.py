#!/usr/bin/env python3
import argparse
import gzip
import multiprocessing
import os
import random
import sys
import time
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import model as gate_model  # noqa: E402
import patterns as pattern_file  # noqa: E402
import sat  # noqa: E402
import transition  # noqa: E402
import transition_report  # noqa: E402
from atpg import cover, sha256  # noqa: E402
from simulator import FaultSimulator  # noqa: E402

# Shared with the SAT workers, which are forked after the model is built.
WORKER = {}


def compact_group(indices):
    return WORKER["encoder"].compact(indices)


class Generator:
    def __init__(self, model, seed):
        self.model = model
        self.seed = seed
        self.index = {name: position for position, name in enumerate(model.inputs)}
        self.fixed = {self.index[name]: value for name, value in transition.ATSPEED_VALUES.items()}

    def settle(self, pattern):
        for position, value in self.fixed.items():
            pattern[position] = value
        return "".join(pattern)

    def random(self, rng):
        return self.settle([rng.choice("01") for _ in self.model.inputs])

    def fill(self, cube, key):
        rng = random.Random(self.seed * 1000003 + key)
        pattern = [rng.choice("01") for _ in self.model.inputs]
        for source, value in cube.items():
            pattern[source] = str(value)
        return self.settle(pattern)


def reaches_observation(model):
    reach = [False] * len(model.nodes)
    queue = deque(node for node, _, _ in model.observed)
    for node in queue:
        reach[node] = True
    while queue:
        node = queue.popleft()
        for fanin in model.nodes[node].fanins:
            if not reach[fanin]:
                reach[fanin] = True
                queue.append(fanin)
    return reach


# Faults that random patterns detect once the given input groups may change between frames.
def witnesses(model, groups, faults, args, rng):
    relaxed = transition.relaxed(model, groups)
    path = os.path.join(args.out, "relaxed_model.txt")
    transition.write_model(relaxed, path, faults)
    simulator = FaultSimulator(args.faultsim, path, args.threads)
    generator = Generator(relaxed, args.seed)
    found = set()
    for _ in range(args.witness_blocks):
        found.update(simulator.simulate([generator.random(rng) for _ in range(64)]))
    simulator.close()
    os.remove(path)
    return found


def log(message):
    print(f"atpg-transition: {message}", flush=True)


def absorb(found, block, patterns, detected):
    useful = sorted(set(found.values()))
    renumber = {old: len(patterns) + new for new, old in enumerate(useful)}
    patterns += [block[old] for old in useful]
    for fault, old in found.items():
        detected[fault] = renumber[old]


def run(args):
    started = time.time()
    timings = {}
    os.makedirs(args.out, exist_ok=True)
    base = gate_model.build(args.netlist, args.chains, args.pdk_root, args.rtl)
    model = transition.unroll(base, args.masks)
    netlist_sha = sha256(args.netlist)
    with open(os.path.join(args.out, "masks_used.txt"), "w") as out:
        out.write("".join(f"{name}\n" for name in model.masked))
    timings["model"] = time.time() - started
    faults = base.faults
    representative = base.transition_representative
    representatives = sorted(set(representative))
    log(f"{len(model.nodes)} nodes in two frames, {len(model.inputs)} pattern inputs, {len(faults)} faults, "
        f"{len(representatives)} after collapsing, {len(model.masked)} masked endpoints")

    classes = {}
    for index in representatives:
        if faults[index].spare:
            classes[index] = "spare"
    targets = [index for index in representatives if index not in classes]

    stuck_encoder = sat.Encoder(base)
    stuck_encoder.budget = args.budget
    stuck_encoder.propagations = args.propagations
    encoder = transition.TransitionEncoder(model, stuck_encoder)
    encoder.budget = args.budget
    encoder.propagations = args.propagations
    WORKER["encoder"] = encoder

    # CONSTANT AND UNOBSERVED SITES
    # Tied by three-valued simulation of the stuck-at frame with every input unknown but the held test pins.
    base_path = os.path.join(args.out, "stuck_model.txt")
    gate_model.write_model(base, base_path, [])
    stuck_simulator = FaultSimulator(args.faultsim, base_path, 1)
    values = stuck_simulator.values("X" * len(base.inputs))
    stuck_simulator.close()
    os.remove(base_path)
    reach = reaches_observation(model)
    for index in targets:
        fault = faults[index]
        nets = {values[node if position < 0 else base.nodes[node].fanins[position]] for node, position in fault.sites}
        if len(nets) == 1 and nets <= {"0", "1"}:
            classes[index] = "tied"
        elif not any(reach[node] for node, _, _ in model.sites[index]):
            classes[index] = "unused"
    active = [index for index in targets if index not in classes]
    model_path = os.path.join(args.out, "model.txt")
    transition.write_model(model, model_path, targets)
    simulator = FaultSimulator(args.faultsim, model_path, args.threads)
    simulator.set_faults(active)
    generator = Generator(model, args.seed)
    log(f"{sum(value == 'tied' for value in classes.values())} tied and "
        f"{sum(value == 'unused' for value in classes.values())} unused by simulation and structure")

    # RANDOM PATTERNS
    patterns = []
    detected = {}
    rng = random.Random(args.seed)
    blocks = 0
    while blocks < args.random_blocks:
        block = [generator.random(rng) for _ in range(64)]
        found = simulator.simulate(block)
        blocks += 1
        absorb(found, block, patterns, detected)
        if blocks >= 8 and len(found) < args.random_stop:
            break
    timings["random"] = time.time() - started - timings["model"]
    random_count = len(patterns)
    log(f"random: {blocks} blocks, {random_count} patterns kept, {len(detected)} faults detected")

    # SAT TOP-UP
    # What the random patterns showed spares queries: a pin seen at 0 and at 1 is not tied, and a fault that a
    # pattern launched has a launch.
    remaining = [index for index in active if index not in detected]
    simulator.set_faults(remaining)
    encoder.seen = simulator.seen(patterns)
    encoder.launched_faults = simulator.launched(patterns)
    for setting, groups in ((transition.HELD, {"setup", "held"}), (transition.HELD_SCAN, {"setup", "held", "scan"})):
        encoder.witnesses[setting] = witnesses(model, groups, remaining, args, rng)
    encoder.prepare()
    pool = multiprocessing.get_context("fork").Pool(args.threads)
    # Neighbouring faults often need opposite values, so the groups take faults from all over the design.
    random.Random(args.seed).shuffle(remaining)
    sat_status = Counter()
    mismatched = []
    position = 0
    while position < len(remaining):
        chunk = [index for index in remaining[position:position + args.batch * args.threads] if index not in detected]
        position += args.batch * args.threads
        if not chunk:
            continue
        size = -(-len(chunk) // args.threads)
        groups = [chunk[start:start + size] for start in range(0, len(chunk), size)]
        cubes = []
        for group_patterns, group_classes in pool.imap(compact_group, groups):
            for index, name in group_classes.items():
                classes[index] = name
                sat_status[name] += 1
            for cube, members in group_patterns:
                sat_status["test"] += len(members)
                cubes.append((cube, members))
        block = [generator.fill(cube, members[0]) for cube, members in cubes]
        found = simulator.simulate(block)
        absorb(found, block, patterns, detected)
        for _, members in cubes:
            for index in members:
                if index not in detected:
                    mismatched.append(index)
                    classes[index] = "not detected"
        log(f"sat: {min(position, len(remaining))}/{len(remaining)} faults, {len(patterns)} patterns, "
            f"{len(detected)} detected, {dict(sat_status)}")
    pool.close()
    pool.join()
    timings["sat"] = time.time() - started - timings["model"] - timings["random"]

    # COMPACTION
    before = len(patterns)
    simulator.set_faults(sorted(detected))
    chosen = cover(simulator.detections(patterns, args.cover_depth), patterns) if patterns else []
    simulator.set_faults(sorted(detected))
    reverse = list(reversed(chosen))
    found = simulator.simulate(reverse)
    keep = {len(chosen) - 1 - old for old in found.values()}
    patterns = [pattern for number, pattern in enumerate(chosen) if number in keep]
    lost = set(detected) - set(found)

    # FINAL SIMULATION
    simulator.set_faults(targets)
    final = simulator.simulate(patterns)
    changed = 0
    for index in targets:
        if index in final:
            if index in classes and classes[index] != "not detected":
                changed += 1
            classes[index] = "detected"
        elif index not in classes:
            classes[index] = "not detected"
    responses = simulator.responses(patterns)
    simulator.close()
    timings["compaction"] = time.time() - started - sum(timings.values())
    log(f"compaction: {before} -> {len(patterns)} patterns, {len(final)} detected")

    # OUTPUTS
    comment = f"written by scripts/atpg/transition_atpg.py, seed {args.seed}, {args.threads} threads"
    pattern_file.write_atspeed(os.path.join(args.out, "patterns.txt"), model, patterns, responses, args.netlist,
                               netlist_sha, comment)
    fault_class = [classes[representative[fault.index]] for fault in faults]
    with gzip.open(os.path.join(args.out, "faults.txt.gz"), "wt") as out:
        out.write("# instance/pin transition class representative tags\n")
        for fault, name in zip(faults, fault_class):
            tags = ",".join(fault.tags) or "-"
            out.write(f"{fault.label} {transition_report.KIND[fault.stuck]} {name.replace(' ', '_')} "
                      f"{representative[fault.index]} {tags}\n")
    write_detected_sites(os.path.join(args.out, "detected_sites.txt"), base, final)
    timings["total"] = time.time() - started
    transition_report.write(os.path.join(args.out, "report.txt"), model=model, classes=classes,
                            fault_class=fault_class, patterns=patterns, args=args, netlist_sha=netlist_sha,
                            timings=timings, random_count=random_count, random_blocks=blocks,
                            sat_status=sat_status, mismatched=mismatched, lost=lost, changed=changed,
                            compacted_from=before)
    log(f"done in {timings['total']:.0f} s")
    if mismatched or lost or changed:
        log(f"model disagreement: {len(mismatched)} SAT tests missed, {len(lost)} lost in compaction, "
            f"{changed} proven untestable but detected")
        return 1
    return 0


def write_detected_sites(path, base, final, count=48):
    # Output pins off the clock network, spread over the design, each with the first pattern that detects it, for
    # the pattern bench's run with one cell slowed.
    candidates = []
    for index, pattern in sorted(final.items()):
        fault = base.faults[index]
        net = base.pin_nets.get((fault.instance, fault.pin))
        if net is None or net in base.clock_nets or fault.cell.startswith("sg13g2_IOPad"):
            continue
        if fault.pin in ("Y", "X", "Q"):
            candidates.append((fault, net, pattern))
    step = max(1, len(candidates) // count)
    with open(path, "w") as out:
        out.write("# net transition instance/pin first-detecting-pattern kind\n")
        for fault, net, pattern in candidates[::step][:count]:
            out.write(f"{net} {transition_report.KIND[fault.stuck]} {fault.label} {pattern} atspeed\n")


def main():
    parser = argparse.ArgumentParser(description="Transition-delay pattern generation, launch on capture.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--masks", required=True, help="endpoints left out of at-speed timing")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--faultsim", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--budget", type=int, default=20000, help="SAT conflicts per query")
    parser.add_argument("--propagations", type=int, default=20000000, help="SAT propagations per query")
    parser.add_argument("--batch", type=int, default=128, help="faults per SAT group, one group a thread")
    parser.add_argument("--random-blocks", type=int, default=256, help="most 64-pattern random blocks")
    parser.add_argument("--random-stop", type=int, default=256, help="stop when a block detects fewer faults")
    parser.add_argument("--witness-blocks", type=int, default=16,
                        help="64-pattern random blocks that look for tests with the set-up relaxed")
    parser.add_argument("--cover-depth", type=int, default=32, help="detecting patterns kept per fault for the cover")
    args = parser.parse_args()
    try:
        return run(args)
    except transition.MaskError as error:
        print(f"atpg-transition: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
