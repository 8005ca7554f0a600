from collections import Counter, deque

from report import LOCATIONS, percent, tool_versions
from scan_path import GROUPS, scan_path_pins

KIND = {0: "str", 1: "stf"}

CLASSES = [
    ("detected", "detected"),
    ("tied", "tied"),
    ("held", "held by the test set-up"),
    ("no launch", "no launch"),
    ("unused", "unused"),
    ("spare", "spare cells"),
    ("masked", "masked endpoints only"),
    ("sram shadow", "SRAM shadow"),
    ("sram read path", "SRAM read path"),
    ("redundant", "redundant"),
    ("aborted", "aborted"),
    ("not detected", "not detected"),
]
# Classes that no pattern can detect leave the test coverage. Held and no launch are untestable only under the
# at-speed set-up, so they count against it, except on the scan path, whose pins the chain test covers.
UNDETECTABLE = ("tied", "unused", "redundant")
SCAN_PATH_CLASSES = ("held", "no launch")
TREATMENT = {
    "detected": "detected",
    "tied": "left out, undetectable",
    "held": "against, scan-path pins left out",
    "no launch": "against, scan-path pins left out",
    "unused": "left out, undetectable",
    "spare": "left out, spares excluded",
    "redundant": "left out, undetectable",
}
SHIFT_HZ = 25e6
# scan_en falls one tester cycle before launch, launch and capture share one cycle, one cycle follows capture
ATSPEED_CYCLES = 3
MODULE_COLUMNS = ["detected", "tied", "unused", "redundant", "scan path", "held", "no launch", "masked", "sram",
                  "other"]


# Figures with the spares left out and counted in: fault coverage over all faults, test coverage without the
# undetectable classes and the scan-path pins, strict test coverage without the undetectable classes alone.
def figures(counts, scan_left):
    detected = counts["detected"]
    rows = []
    for spares, title in ((False, "spares excluded"), (True, "spares included")):
        total = sum(counts.values()) - (0 if spares else counts["spare"])
        strict = total - sum(counts[name] for name in UNDETECTABLE)
        rows.append((title, detected, total, strict - scan_left, strict))
    return rows


def coverage_lines(counts, scan_left, label):
    return [f"  {label:<12} {title:<16} fault coverage {percent(detected, total)} ({detected}/{total})   "
            f"test coverage {percent(detected, testable)} ({detected}/{testable})"
            for title, detected, total, testable, _ in figures(counts, scan_left)]


def strict_lines(counts, scan_left, label):
    return [f"  {label:<12} {title:<16} strict test coverage {percent(detected, strict)} ({detected}/{strict})"
            for title, detected, _, _, strict in figures(counts, scan_left)]


# A collapsed fault leaves with the scan path only where every pin of its class is a scan-path pin.
def scan_path_faults(base, fault_class, classes):
    groups = scan_path_pins(base)
    group = [groups.get((fault.instance, fault.pin)) for fault in base.faults]
    left = [group[index] is not None and fault_class[index] in SCAN_PATH_CLASSES for index in range(len(group))]
    members = {}
    for fault, representative in zip(base.faults, base.transition_representative):
        members.setdefault(representative, []).append(fault.index)
    collapsed_left = sum(1 for representative, name in classes.items()
                         if name in SCAN_PATH_CLASSES and all(left[index] for index in members[representative]))
    return groups, group, left, collapsed_left


# Logic cells lose their hierarchy in the flat netlist, so each node takes the module of the nearest register
# that it feeds.
def node_modules(base, depth=2):
    module = [None] * len(base.nodes)
    queue = deque()
    for name, _, following, _ in base.flops:
        if module[following] is None:
            module[following] = ".".join(name.split(".")[:depth])
            queue.append(following)
    while queue:
        node = queue.popleft()
        for fanin in base.nodes[node].fanins:
            if module[fanin] is None:
                module[fanin] = module[node]
                queue.append(fanin)
    return module


def fault_module(fault, modules):
    if "." in fault.instance:
        return ".".join(fault.instance.split(".")[:2])
    for node, _ in fault.sites:
        if modules[node] is not None:
            return modules[node]
    return "(none)"


def column(name):
    if name in ("sram shadow", "sram read path"):
        return "sram"
    if name in ("aborted", "not detected"):
        return "other"
    return name


def scan_path_lines(base, fault_class, groups, group, left):
    lines = ["Scan-path pins (uncollapsed, spares excluded; the chain test covers them, so their held and no-launch "
             "faults are left out of the test coverage by name)"]
    counts = {name: Counter() for name, _ in GROUPS}
    for name, member, leaves in zip(fault_class, group, left):
        if member is not None and name != "spare":
            counts[member][name] += 1
            counts[member]["left out"] += leaves
    shown = [name for name, _ in CLASSES if any(counts[member][name] for member in counts)]
    lines.append(f"  {'group':<40} {'faults':>7} " + " ".join(f"{name[:9]:>9}" for name in shown)
                 + f" {'left out':>9}")
    every = Counter()
    for member, title in GROUPS:
        every.update(counts[member])
        total = sum(counts[member][name] for name, _ in CLASSES)
        lines.append(f"  {title:<40} {total:>7} " + " ".join(f"{counts[member][name]:>9}" for name in shown)
                     + f" {counts[member]['left out']:>9}")
    total = sum(every[name] for name, _ in CLASSES)
    lines.append(f"  {'all':<40} {total:>7} " + " ".join(f"{every[name]:>9}" for name in shown)
                 + f" {every['left out']:>9}")
    cell_of = {fault.instance: fault.cell for fault in base.faults}
    loads = Counter(pin for (_, pin), member in groups.items() if member == "scan enable")
    for member, title in GROUPS:
        if member.endswith("cells"):
            kinds = Counter(cell_of[instance] for instance in {instance for (instance, _), name in groups.items()
                                                                 if name == member})
            lines.append(f"  {title}: " + (", ".join(f"{count} {cell}" for cell, count in sorted(kinds.items()))
                                           or "none"))
    lines.append("  scan-enable loads by pin: " + (", ".join(f"{pin} {count}" for pin, count in sorted(loads.items()))
                                                 or "none"))
    lines.append("")
    return lines


def write(path, model, classes, fault_class, patterns, args, netlist_sha, timings, random_count, random_blocks,
          sat_status, mismatched, lost, changed, compacted_from):
    base = model.base
    uncollapsed = Counter(fault_class)
    collapsed = Counter(classes.values())
    for name, _ in CLASSES:
        uncollapsed.setdefault(name, 0)
        collapsed.setdefault(name, 0)
    unknown = set(uncollapsed) - {name for name, _ in CLASSES}
    if unknown:
        raise ValueError(f"fault classes without a report row: {sorted(unknown)}")

    longest = max(len(chain.flops) for chain in model.chains)
    shift_cycles = (len(patterns) + 1) * longest
    atspeed_cycles = len(patterns) * ATSPEED_CYCLES
    tester_ms = (shift_cycles + atspeed_cycles) / SHIFT_HZ * 1e3

    lines = ["Transition-delay ATPG report (launch on capture)", ""]
    lines.append(f"Netlist {args.netlist}, sha256 {netlist_sha}")
    lines.append(f"Scan chains {args.chains}: {len(model.chains)} chains, "
                 f"{sum(len(chain.flops) for chain in model.chains)} flops, longest {longest}, "
                 f"{sum(len(chain.lockups) for chain in model.chains)} lockup latches")
    lines.append(f"{base.instance_count} cell instances ({base.spare_instances} spare), "
                 f"{len(base.nodes)} model nodes a frame, {len(model.nodes)} in two frames, "
                 f"{len(model.inputs)} pattern inputs")
    lines.append("")

    lines.append("Masks")
    lines.append(f"  list {args.masks}: {len(model.masked)} endpoints masked, {len(model.masked_ports)} outputs and "
                 f"{len(model.masked_registers)} registers (masks_used.txt)")
    if model.unlisted_outputs:
        lines.append(f"  outputs not on the list, not observed either: {' '.join(model.unlisted_outputs)}")
    else:
        lines.append("  every output is on the list")
    lines.append("")

    lines.append("Fault classes (slow-to-rise and slow-to-fall)")
    lines.append(f"  {'class':<32} {'uncollapsed':>12} {'collapsed':>10}")
    for name, title in CLASSES:
        lines.append(f"  {title:<32} {uncollapsed[name]:>12} {collapsed[name]:>10}")
    lines.append(f"  {'all':<32} {len(fault_class):>12} {len(classes):>10}")
    lines.append("")
    groups, group, left, collapsed_left = scan_path_faults(base, fault_class, classes)
    scan_left = sum(left)
    lines.append("Coverage")
    lines += coverage_lines(uncollapsed, scan_left, "uncollapsed")
    lines += coverage_lines(collapsed, collapsed_left, "collapsed")
    lines += strict_lines(uncollapsed, scan_left, "uncollapsed")
    lines += strict_lines(collapsed, collapsed_left, "collapsed")
    lines.append("  fault coverage = detected / all faults")
    lines.append("  test coverage = detected / (all - tied - unused - redundant - held and no-launch scan-path pins)")
    lines.append("  strict test coverage = detected / (all - tied - unused - redundant)")
    lines.append("  spares excluded: the spare cells' faults are left out of all and of the denominators")
    testable = figures(uncollapsed, scan_left)[0][3]
    lines.append(f"  cost of the masks: {uncollapsed['masked']} faults detectable only at masked endpoints, "
                 f"{percent(uncollapsed['masked'], testable).strip()} of the test coverage (uncollapsed, spares "
                 f"excluded)")
    lines.append("")

    lines.append("Test coverage by class (uncollapsed, spares excluded)")
    lines.append(f"  {'class':<32} {'faults':>8} {'left out':>9} {'counted':>8}   treatment")
    scan_by_class = Counter(name for name, leaves in zip(fault_class, left) if leaves)
    for name, title in CLASSES:
        count = uncollapsed[name]
        out = count if name in UNDETECTABLE or name == "spare" else scan_by_class[name]
        lines.append(f"  {title:<32} {count:>8} {out:>9} {count - out:>8}   {TREATMENT.get(name, 'against')}")
    lines.append(f"  {'all':<32} {len(fault_class):>8} {len(fault_class) - testable:>9} {testable:>8}")
    lines.append("")

    lines += scan_path_lines(base, fault_class, groups, group, left)

    lines.append("Undetected faults by location (uncollapsed)")
    undetected = [name for name, _ in CLASSES if name != "detected"]
    lines.append(f"  {'location':<16} {'faults':>7} {'detected':>9} " + " ".join(f"{name[:9]:>9}" for name in undetected))
    for location in LOCATIONS:
        members = [name for fault, name in zip(base.faults, fault_class) if location in fault.tags]
        counts = Counter(members)
        lines.append(f"  {location:<16} {len(members):>7} {counts['detected']:>9} "
                     + " ".join(f"{counts[name]:>9}" for name in undetected))
    lines.append("")

    lines.append("Faults by module (uncollapsed, spares excluded; logic cells go with the register they feed; "
                 "scan path is the held and no-launch faults left out by name)")
    modules = node_modules(base)
    by_module = {}
    for fault, name, leaves in zip(base.faults, fault_class, left):
        if name == "spare":
            continue
        by_module.setdefault(fault_module(fault, modules), Counter())["scan path" if leaves else column(name)] += 1
    lines.append(f"  {'module':<28} {'faults':>7} " + " ".join(f"{name[:9]:>9}" for name in MODULE_COLUMNS)
                 + f" {'coverage':>9} {'strict':>9}")
    for name, counts in sorted(by_module.items(), key=lambda item: -sum(item[1].values())):
        total = sum(counts.values())
        strict = total - sum(counts[column_name] for column_name in UNDETECTABLE)
        lines.append(f"  {name[:28]:<28} {total:>7} " + " ".join(f"{counts[column_name]:>9}"
                                                              for column_name in MODULE_COLUMNS)
                     + f" {percent(counts['detected'], strict - counts['scan path']):>9}"
                     + f" {percent(counts['detected'], strict):>9}")
    lines.append("")

    lines.append("Patterns")
    lines.append(f"  {len(patterns)} at-speed patterns")
    lines.append(f"  {random_count} kept from {random_blocks} blocks of 64 random patterns, {compacted_from} before "
                 f"a greedy cover and reverse-order compaction")
    lines.append(f"  tester time at 25 MHz shift: ({len(patterns)} + 1) x {longest} shift cycles + "
                 f"{len(patterns)} x {ATSPEED_CYCLES} launch and capture cycles = "
                 f"{shift_cycles + atspeed_cycles} cycles, {tester_ms:.2f} ms")
    lines.append("")

    lines.append("SAT top-up")
    lines.append("  queries per fault, each stopping at the first answer that settles the class:")
    lines.append("    a test under the at-speed set-up, with SRAM outputs unknown")
    lines.append("    both values at the pin in the stuck-at frame, with every unknown free (else tied)")
    lines.append("    a test with rst_n, the functional inputs and the test pins free in each frame (held)")
    lines.append("    the launch transition under the set-up, with every unknown free (else no launch)")
    lines.append("    a test with scan_en free in each frame as well (held)")
    lines.append("    a test with the masked endpoints and the outputs observed (masked)")
    lines.append("    a test with SRAM outputs free and SRAM inputs observed (SRAM shadow)")
    lines.append("    a test with the held inputs, scan_en and SRAM outputs free (SRAM read path)")
    lines.append("    a test with everything free and every endpoint observed (else redundant)")
    lines.append(f"  budget {args.budget} conflicts and {args.propagations} propagations per query, seed {args.seed}, "
                 f"{args.threads} threads")
    lines.append("  results: " + ", ".join(f"{name} {count}" for name, count in sorted(sat_status.items())))
    lines.append(f"  SAT tests that missed their fault in simulation: {len(mismatched)}; faults lost in compaction: "
                 f"{len(lost)}; proven untestable but detected: {changed}")
    lines.append("")

    lines.append("Model")
    lines += [
        "  Two copies of the stuck-at frame. The launch frame starts from the scan load, the capture frame from",
        "  the launch frame's next state, and the unload compares the capture frame's next state. test_mode=1,",
        "  scan_en=0, rst_n=1 and vin_pclk=spi_sclk=0 in both frames, every other input one value for both, and",
        "  clk pulses in each. Clock gates follow their functional enables in each frame.",
        "  A slow-to-rise fault on a pin is launched where the pin is 0 in the launch frame and 1 in the capture",
        "  frame, and then holds the pin at 0 in the capture frame (slow-to-fall likewise). A pin on the clock",
        "  network is judged by its value during the pulse.",
        "  Collapsing joins a buffer's or an inverter's input and output and the two ends of a net with one",
        "  driver and one load. The stuck-at rule for other cells does not hold over two frames.",
        "  SRAM outputs and spare flops are unknown in both frames, and an unknown value is never compared.",
        "  No output is observed. A masked register's bit is X in the unload.",
    ]
    for note in base.notes:
        lines.append(f"  {note}")
    lines.append("")

    lines.append("Run")
    lines.append("  " + ", ".join(f"{name} {seconds:.1f} s" for name, seconds in timings.items()))
    lines += tool_versions()
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
