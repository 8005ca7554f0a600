#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import heapq
import multiprocessing
import os
import random
import sys
import time
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import model as gate_model  # noqa: E402
import patterns as pattern_file  # noqa: E402
import report  # noqa: E402
import sat  # noqa: E402
from simulator import FaultSimulator  # noqa: E402

UNTESTABLE = ("tied", "blocked", "unused", "redundant")

# Shared with the SAT workers, which are forked after the model is built.
WORKER = {}


def compact_group(indices):
    return WORKER["encoder"].compact(indices)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Generator:
    def __init__(self, model, seed):
        self.model = model
        self.seed = seed
        self.index = {name: position for position, name in enumerate(model.inputs)}

    def flush(self):
        pattern = ["0"] * len(self.model.inputs)
        for chain in self.model.chains:
            for position in range(len(chain.flops)):
                pattern[self.index[f"load {chain.index} {position}"]] = "0011"[position % 4]
        for name, value in (("rst_n", "1"), ("scan_en", "1"), ("spi_cs_n", "1"), ("pulse", "1")):
            pattern[self.index[name]] = value
        return "".join(pattern)

    def random(self, rng):
        pattern = [rng.choice("01") for _ in self.model.inputs]
        draw = rng.random()
        if draw < 0.07:
            pattern[self.index["rst_n"]] = "0"
        else:
            pattern[self.index["rst_n"]] = "1"
            pattern[self.index["pulse"]] = "1"
            pattern[self.index["scan_en"]] = "1" if draw < 0.15 else "0"
        return "".join(pattern)

    def fill(self, cube, key):
        rng = random.Random(self.seed * 1000003 + key)
        pattern = [rng.choice("01") for _ in self.model.inputs]
        for source, value in cube.items():
            pattern[source] = str(value)
        reset, pulse, scan = self.index["rst_n"], self.index["pulse"], self.index["scan_en"]
        if pulse not in cube:
            pattern[pulse] = "1"
        if reset not in cube:
            pattern[reset] = "0" if pattern[pulse] == "0" else "1"
        if scan not in cube:
            pattern[scan] = "0"
        return "".join(pattern)


def cover(detections, patterns):
    by_pattern = {}
    for fault, numbers in detections.items():
        for number in numbers:
            by_pattern.setdefault(number, set()).add(fault)
    uncovered = set(detections) - by_pattern.get(0, set())
    chosen = {0}
    queue = [(-len(faults), number) for number, faults in by_pattern.items() if number != 0]
    heapq.heapify(queue)
    while uncovered and queue:
        _, number = heapq.heappop(queue)
        gain = len(by_pattern[number] & uncovered)
        if gain == 0:
            continue
        if queue and gain < -queue[0][0]:
            heapq.heappush(queue, (-gain, number))
            continue
        chosen.add(number)
        uncovered -= by_pattern[number]
    return [pattern for number, pattern in enumerate(patterns) if number in chosen]


def reaches_observation(model):
    fanouts = [[] for _ in model.nodes]
    for index, node in enumerate(model.nodes):
        for fanin in node.fanins:
            fanouts[fanin].append(index)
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


def log(message):
    print(f"atpg: {message}", flush=True)


def run(args):
    started = time.time()
    timings = {}
    os.makedirs(args.out, exist_ok=True)
    model = gate_model.build(args.netlist, args.chains, args.pdk_root, args.rtl)
    netlist_sha = sha256(args.netlist)
    timings["model"] = time.time() - started
    faults = model.faults
    representatives = sorted(set(model.representative))
    log(f"{len(model.nodes)} nodes, {len(model.inputs)} pattern inputs, {len(faults)} faults, "
        f"{len(representatives)} after collapsing")

    classes = {}
    for index in representatives:
        if faults[index].spare:
            classes[index] = "spare"
    targets = [index for index in representatives if index not in classes]

    encoder = sat.Encoder(model)
    encoder.budget = args.budget
    encoder.propagations = args.propagations
    WORKER["model"], WORKER["encoder"] = model, encoder
    pool = multiprocessing.get_context("fork").Pool(args.threads)

    model_path = os.path.join(args.out, "model.txt")
    gate_model.write_model(model, model_path, targets)
    simulator = FaultSimulator(args.faultsim, model_path, args.threads)
    generator = Generator(model, args.seed)

    # CONSTANT AND UNOBSERVED SITES
    open_pattern = "X" * len(model.inputs)
    values = simulator.values(open_pattern)
    reach = reaches_observation(model)
    for index in targets:
        fault = faults[index]
        nets = [node if position < 0 else model.nodes[node].fanins[position] for node, position in fault.sites]
        if all(values[net] == str(fault.stuck) for net in nets):
            classes[index] = "tied"
        elif not any(reach[node] for node, _ in fault.sites):
            classes[index] = "unused"
    active = [index for index in targets if index not in classes]
    simulator.set_faults(active)
    log(f"{sum(value == 'tied' for value in classes.values())} tied and "
        f"{sum(value == 'unused' for value in classes.values())} unused by simulation and structure")

    # RANDOM PATTERNS
    patterns = [generator.flush()]
    detected = {}
    for fault, _ in simulator.simulate(patterns).items():
        detected[fault] = 0
    rng = random.Random(args.seed)
    blocks = 0
    while blocks < args.random_blocks:
        block = [generator.random(rng) for _ in range(64)]
        found = simulator.simulate(block)
        blocks += 1
        useful = sorted(set(found.values()))
        renumber = {old: len(patterns) + new for new, old in enumerate(useful)}
        patterns += [block[old] for old in useful]
        for fault, old in found.items():
            detected[fault] = renumber[old]
        if blocks >= 8 and len(found) < args.random_stop:
            break
    timings["random"] = time.time() - started - timings["model"]
    random_count = len(patterns)
    log(f"random: {blocks} blocks, {random_count} patterns kept, {len(detected)} faults detected")

    # SAT TOP-UP
    # Neighbouring faults often need opposite values, so the groups take faults from all over the design.
    remaining = [index for index in active if index not in detected]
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
        useful = sorted(set(found.values()))
        renumber = {old: len(patterns) + new for new, old in enumerate(useful)}
        patterns += [block[old] for old in useful]
        for fault, old in found.items():
            detected[fault] = renumber[old]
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
    # A greedy cover over each fault's first detecting patterns, then reverse-order fault simulation. The flush
    # pattern stays first.
    before = len(patterns)
    simulator.set_faults(sorted(detected))
    chosen = cover(simulator.detections(patterns, args.cover_depth), patterns)
    simulator.set_faults(sorted(detected))
    reverse = list(reversed(chosen))
    found = simulator.simulate(reverse)
    keep = {len(chosen) - 1 - old for old in found.values()} | {0}
    patterns = [pattern for number, pattern in enumerate(chosen) if number in keep]
    lost = set(detected) - set(found)

    # FINAL SIMULATION
    simulator.set_faults(targets)
    final = simulator.simulate(patterns)
    kinds = [pattern_file.kind(model, pattern) for pattern in patterns]
    changed = 0
    for index in targets:
        if index in final:
            if index in classes and classes[index] != "not detected":
                changed += 1
            classes[index] = "detected " + kinds[final[index]]
        elif index not in classes:
            classes[index] = "not detected"
    responses = simulator.responses(patterns)
    simulator.close()
    timings["compaction"] = time.time() - started - sum(timings.values())
    log(f"compaction: {before} -> {len(patterns)} patterns, {len(final)} detected")

    # OUTPUTS
    comment = f"written by scripts/atpg/atpg.py, seed {args.seed}, {args.threads} threads"
    pattern_file.write(os.path.join(args.out, "patterns.txt"), model, patterns, responses, args.netlist,
                       netlist_sha, comment)
    fault_class = [classes[model.representative[fault.index]] for fault in faults]
    with gzip.open(os.path.join(args.out, "faults.txt.gz"), "wt") as out:
        out.write("# instance/pin stuck class representative tags\n")
        for fault, name in zip(faults, fault_class):
            tags = ",".join(fault.tags) or "-"
            out.write(f"{fault.label} sa{fault.stuck} {name.replace(' ', '_')} "
                      f"{model.representative[fault.index]} {tags}\n")
    write_detected_sites(os.path.join(args.out, "detected_sites.txt"), model, final, kinds)
    timings["total"] = time.time() - started
    report.write(os.path.join(args.out, "report.txt"), model=model, classes=classes, fault_class=fault_class,
                 patterns=patterns, kinds=kinds, args=args, netlist_sha=netlist_sha, timings=timings,
                 random_count=random_count, random_blocks=blocks, sat_status=sat_status, mismatched=mismatched,
                 lost=lost, changed=changed, compacted_from=before)
    log(f"done in {timings['total']:.0f} s")
    if mismatched or lost or changed:
        log(f"model disagreement: {len(mismatched)} SAT tests missed, {len(lost)} lost in compaction, "
            f"{changed} proven untestable but detected")
        return 1
    return 0


def write_detected_sites(path, model, final, kinds, count=48):
    # Output pins off the clock network, spread over the design, so that each names a net the bench can force.
    candidates = []
    for index, pattern in sorted(final.items()):
        fault = model.faults[index]
        net = model.pin_nets.get((fault.instance, fault.pin))
        if net is None or net in model.clock_nets or fault.cell.startswith("sg13g2_IOPad"):
            continue
        if fault.pin in ("Y", "X", "Q"):
            candidates.append((fault, net, pattern))
    step = max(1, len(candidates) // count)
    with open(path, "w") as out:
        out.write("# net stuck instance/pin first-detecting-pattern kind\n")
        for fault, net, pattern in candidates[::step][:count]:
            out.write(f"{net} sa{fault.stuck} {fault.label} {pattern} {kinds[pattern]}\n")


def main():
    parser = argparse.ArgumentParser(description="Stuck-at pattern generation for the full-scan netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--faultsim", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--budget", type=int, default=20000, help="SAT conflicts per query")
    parser.add_argument("--propagations", type=int, default=20000000, help="SAT propagations per query")
    parser.add_argument("--batch", type=int, default=128, help="faults per SAT group, one group a thread")
    parser.add_argument("--random-blocks", type=int, default=128, help="most 64-pattern random blocks")
    parser.add_argument("--random-stop", type=int, default=256, help="stop when a block detects fewer faults")
    parser.add_argument("--cover-depth", type=int, default=32, help="detecting patterns kept per fault for the cover")
    args = parser.parse_args()
    sys.exit(run(args))


if __name__ == "__main__":
    main()
