import platform
import subprocess
from collections import Counter

import pysat

import sat

CLASSES = [
    ("detected capture", "detected by capture patterns"),
    ("detected shift", "detected by shift patterns"),
    ("detected reset", "detected by reset patterns"),
    ("tied", "tied"),
    ("blocked", "blocked by the test set-up"),
    ("unused", "unused"),
    ("spare", "spare cells"),
    ("sram shadow", "SRAM shadow"),
    ("sram read path", "SRAM read path"),
    ("redundant", "redundant"),
    ("aborted", "aborted"),
    ("not detected", "not detected"),
]
EXCLUDED = ("tied", "blocked", "unused", "redundant")
LOCATIONS = ["clock gates", "lockup latches", "synchronizers", "pads"]
SHIFT_HZ = 25e6
CAPTURE_CYCLES = 2


def percent(part, whole):
    return f"{100.0 * part / whole:6.2f}%" if whole else "   n/a"


def coverage_lines(counts, label):
    detected = sum(counts[name] for name in ("detected capture", "detected shift", "detected reset"))
    lines = []
    for spares, title in ((False, "spares excluded"), (True, "spares included")):
        total = sum(counts.values()) - (0 if spares else counts["spare"])
        testable = total - sum(counts[name] for name in EXCLUDED)
        lines.append(f"  {label:<12} {title:<16} fault coverage {percent(detected, total)} "
                     f"({detected}/{total})   test coverage {percent(detected, testable)} ({detected}/{testable})")
    return lines


def tool_versions():
    try:
        compiler = subprocess.run(["g++", "--version"], capture_output=True, text=True).stdout.splitlines()[0]
    except (OSError, IndexError):
        compiler = "g++ not found"
    return [f"  Python {platform.python_version()}", f"  python-sat {pysat.__version__} (solver {sat.SOLVER})",
            f"  {compiler}, -O2 -std=c++17 -pthread"]


def write(path, model, classes, fault_class, patterns, kinds, args, netlist_sha, timings, random_count,
          random_blocks, sat_status, mismatched, lost, changed, compacted_from):
    uncollapsed = Counter(fault_class)
    collapsed = Counter(classes.values())
    for name, _ in CLASSES:
        uncollapsed.setdefault(name, 0)
        collapsed.setdefault(name, 0)
    unknown = set(uncollapsed) - {name for name, _ in CLASSES}
    if unknown:
        raise ValueError(f"fault classes without a report row: {sorted(unknown)}")

    longest = max(len(chain.flops) for chain in model.chains)
    kind_count = Counter(kinds)
    shift_cycles = (len(patterns) + 1) * longest
    capture_cycles = len(patterns) * CAPTURE_CYCLES
    tester_ms = (shift_cycles + capture_cycles) / SHIFT_HZ * 1e3

    lines = ["Stuck-at ATPG report", ""]
    lines.append(f"Netlist {args.netlist}, sha256 {netlist_sha}")
    lines.append(f"Scan chains {args.chains}: {len(model.chains)} chains, "
                 f"{sum(len(chain.flops) for chain in model.chains)} flops, longest {longest}, "
                 f"{sum(len(chain.lockups) for chain in model.chains)} lockup latches")
    lines.append(f"{model.instance_count} cell instances ({model.spare_instances} spare), "
                 f"{len(model.nodes)} model nodes, {len(model.inputs)} pattern inputs")
    lines.append("")

    lines.append("Fault classes")
    lines.append(f"  {'class':<32} {'uncollapsed':>12} {'collapsed':>10}")
    for name, title in CLASSES:
        lines.append(f"  {title:<32} {uncollapsed[name]:>12} {collapsed[name]:>10}")
    lines.append(f"  {'all':<32} {len(fault_class):>12} {len(classes):>10}")
    lines.append("")
    lines.append("Coverage")
    lines += coverage_lines(uncollapsed, "uncollapsed")
    lines += coverage_lines(collapsed, "collapsed")
    lines.append("  fault coverage = detected / all faults")
    lines.append("  test coverage = detected / (all - tied - blocked - unused - redundant)")
    lines.append("")

    lines.append("Undetected faults by location (uncollapsed)")
    undetected = [name for name, _ in CLASSES if not name.startswith("detected")]
    lines.append(f"  {'location':<16} {'faults':>7} {'detected':>9} " + " ".join(f"{name[:9]:>9}" for name in undetected))
    for location in LOCATIONS:
        members = [name for fault, name in zip(model.faults, fault_class) if location in fault.tags]
        counts = Counter(members)
        found = sum(counts[name] for name in counts if name.startswith("detected"))
        lines.append(f"  {location:<16} {len(members):>7} {found:>9} "
                     + " ".join(f"{counts[name]:>9}" for name in undetected))
    lines.append("")

    lines.append("Patterns")
    lines.append(f"  {len(patterns)} patterns: {kind_count['capture']} capture, {kind_count['shift']} shift, "
                 f"{kind_count['reset']} reset (pattern 0 is the chain flush test)")
    lines.append(f"  {random_count} kept from {random_blocks} blocks of 64 random patterns, {compacted_from} before "
                 f"a greedy cover and reverse-order compaction")
    lines.append(f"  tester time at 25 MHz shift: ({len(patterns)} + 1) x {longest} shift cycles + "
                 f"{len(patterns)} x {CAPTURE_CYCLES} capture cycles = {shift_cycles + capture_cycles} cycles, "
                 f"{tester_ms:.2f} ms")
    lines.append("")

    lines.append("SAT top-up")
    lines.append("  queries per fault, each stopping at the first answer that settles the class:")
    lines.append("    a test under the set-up, with SRAM outputs unknown")
    lines.append("    a value opposite to the stuck value under the set-up, with every unknown free (else tied)")
    lines.append("    a test with the held inputs free (blocked)")
    lines.append("    a test with SRAM outputs free and SRAM inputs observed (SRAM shadow)")
    lines.append("    a test with both of these free (SRAM read path)")
    lines.append("    a test with held inputs, SRAMs and every unknown free (else redundant)")
    lines.append(f"  budget {args.budget} conflicts and {args.propagations} propagations per query, seed {args.seed}, "
                 f"{args.threads} threads")
    lines.append("  results: " + ", ".join(f"{name} {count}" for name, count in sorted(sat_status.items())))
    lines.append(f"  SAT tests that missed their fault in simulation: {len(mismatched)}; faults lost in compaction: "
                 f"{len(lost)}; proven untestable but detected: {changed}")
    lines.append("")

    lines.append("Clock paths from clk (by cell kind)")
    for (kind, route), count in model.clock_report:
        lines.append(f"  {count:>6} {kind}: {route}")
    lines.append("")

    lines.append("Model")
    lines += [
        "  Collapsing joins faults that give the same faulty function of one combinational cell (an AND input",
        "  stuck-at 0 with its output stuck-at 0) and the two ends of a net with one driver and one load.",
        "  Scan flops load their chain value and reset asynchronously before the strobe. A flop captures",
        "  SCE ? SCD : D when its clock pin is low before the pulse and high during it, and holds otherwise.",
        "  The clock network is evaluated twice, with clk low and with clk high, so a stuck clock pin gives no",
        "  edge. A clock gate passes the pulse when GATE | SCE is 1 before it and its own clock was low.",
        "  Lockup latches pass the loaded value of the flop before them while their clock is low.",
        "  SRAM outputs and spare flops are unknown, and an unknown value is never counted as observed.",
        "  Faults are judged in the capture frame alone: the load and unload through the chains are taken",
        "  as fault-free, so a chain fault counts only where it changes the captured or measured values.",
        "  Not detected means no test under the set-up and no proof of redundancy. The most relaxed query",
        "  found a test, but no single relaxation did, or it needed a chosen value for an unknown (a closed",
        "  latch, an SRAM output).",
    ]
    for note in model.notes:
        lines.append(f"  {note}")
    lines.append("")

    lines.append("Run")
    lines.append("  " + ", ".join(f"{name} {seconds:.1f} s" for name, seconds in timings.items()))
    lines += tool_versions()
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
