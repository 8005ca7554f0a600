#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import model as gate_model  # noqa: E402
import patterns as pattern_file  # noqa: E402
from atpg import sha256  # noqa: E402
from simulator import FaultSimulator, SimulatorError  # noqa: E402

# Classes that the project's ATPG gives to faults it found no test for.
UNTESTABLE = ("tied", "blocked", "unused", "redundant", "sram_shadow", "sram_read_path", "not_detected")
DETECTED = ("detected_capture", "detected_shift", "detected_reset")
CLASS_ORDER = DETECTED + UNTESTABLE + ("aborted", "spare")

COUNT_RE = re.compile(r"^# (\d+) patterns of (\d+) inputs$")
COLUMN_RE = re.compile(r"^# column (\d+) (\S+) (\S+) (\S+)$")
PATTERN_RE = re.compile(r"^[01]+$")
MACRO_PREFIX = "macro:"


class CrosscheckError(Exception):
    pass


# PATTERN LIST
class PatternList:
    def __init__(self, path):
        self.path = path
        self.columns = []       # (bench name, kind, origin)
        self.held = {}
        self.patterns = []
        declared = None
        with open(path) as list_file:
            for number, line in enumerate(list_file, 1):
                line = line.rstrip("\n")
                where = f"{path}:{number}"
                if match := COLUMN_RE.match(line):
                    if int(match[1]) != len(self.columns):
                        raise CrosscheckError(f"{where}: column {match[1]} out of order")
                    self.columns.append((match[2], match[3], match[4]))
                elif match := COUNT_RE.match(line):
                    declared = (int(match[1]), int(match[2]))
                elif line.startswith("# held "):
                    for item in line.split()[2:]:
                        if item == "none":
                            continue
                        port, _, value = item.partition("=")
                        self.held[port] = value
                elif line.startswith("# written by "):
                    continue
                elif PATTERN_RE.match(line):
                    if len(line) != len(self.columns):
                        raise CrosscheckError(f"{where}: {len(line)} values for {len(self.columns)} columns")
                    self.patterns.append(line)
                else:
                    raise CrosscheckError(f"{where}: line not understood: {line[:80]!r}")
        if declared is None:
            raise CrosscheckError(f"{path}: no pattern count line")
        if declared != (len(self.patterns), len(self.columns)):
            raise CrosscheckError(f"{path}: header gives {declared[0]} patterns of {declared[1]} inputs, "
                                  f"the file holds {len(self.patterns)} of {len(self.columns)}")


# CONVERSION
class Conversion:
    def __init__(self, model, pattern_list):
        self.model = model
        self.list = pattern_list
        self.index = {name: position for position, name in enumerate(model.inputs)}
        self.mapped = []        # (list column, model input)
        self.dropped = Counter()
        self.unknown = {node.name for node in model.nodes
                        if node.kind == "input" and node.source < 0 and node.value == "X"}
        self.check_setup()
        self.map_columns()

    # The list must assume the set-up that the model holds.
    def check_setup(self):
        wanted = {port: str(value) for port, value in gate_model.HELD_INPUTS.items()}
        wanted.update({"scan_en": "0", gate_model.CAPTURE_CLOCK: "0"})
        wrong = [f"{port}={self.list.held.get(port, 'free')} (model {value})" for port, value in wanted.items()
                 if self.list.held.get(port) != value]
        if wrong:
            raise CrosscheckError(f"{self.list.path}: set-up differs from the model: {', '.join(wrong)}")
        extra = sorted(set(self.list.held) - set(wanted))
        if extra:
            raise CrosscheckError(f"{self.list.path}: holds inputs that the model leaves free: {extra}")

    def map_columns(self):
        targets = Counter()
        for column, (name, kind, origin) in enumerate(self.list.columns):
            if kind == "port":
                if name not in gate_model.FREE_INPUTS or name == "scan_en":
                    raise CrosscheckError(f"column {column}: port {name} is not a free input of the model")
                target = self.index[name]
            elif kind == "flop":
                place = self.model.chain_flops.get(origin)
                if place is None:
                    if origin.startswith("spare_"):
                        self.dropped["spare flop"] += 1
                        continue
                    raise CrosscheckError(f"column {column}: flop {origin} is in no scan chain")
                target = self.index[f"load {place[0]} {place[1]}"]
            elif kind == "macro":
                self.check_macro(column, name, origin)
                self.dropped["macro outputs left unknown"] += 1
                continue
            else:
                raise CrosscheckError(f"column {column}: {name} of kind {kind} has no place in the model")
            targets[target] += 1
            self.mapped.append((column, target))
        twice = [self.model.inputs[target] for target, count in targets.items() if count > 1]
        if twice:
            raise CrosscheckError(f"model inputs set by more than one column: {twice[:5]}")
        fixed = {self.index["scan_en"], self.index["pulse"], self.index["rst_n"]}
        missing = [name for position, name in enumerate(self.model.inputs)
                   if position not in targets and position not in fixed]
        if missing:
            raise CrosscheckError(f"{len(missing)} model inputs have no column, e.g. {missing[:5]}")
        self.rst_n_column = next((column for column, target in self.mapped if target == self.index["rst_n"]), None)

    # A macro output column is left out, so the model's own unknown value stands. The model must have that
    # value, else a pattern could be credited with a detection through a known macro output.
    def check_macro(self, column, name, origin):
        if not name.startswith(MACRO_PREFIX + origin + "/"):
            raise CrosscheckError(f"column {column}: macro output {name} is not named after its macro {origin}")
        if name[len(MACRO_PREFIX):] not in self.unknown:
            raise CrosscheckError(f"column {column}: {name} is not an unknown input of the model")

    # scan_en low and one clk pulse, so every pattern is a capture frame, or a reset frame where rst_n is low.
    def convert(self, rst_n_high):
        converted = []
        base = ["0"] * len(self.model.inputs)
        base[self.index["pulse"]] = "1"
        base[self.index["rst_n"]] = "1"
        for line in self.list.patterns:
            pattern = list(base)
            for column, target in self.mapped:
                pattern[target] = line[column]
            if rst_n_high:
                pattern[self.index["rst_n"]] = "1"
            converted.append("".join(pattern))
        return converted

    # Every kept value must come back from the written file in its place.
    def check_round_trip(self, stimuli, rst_n_high):
        if len(stimuli) != len(self.list.patterns):
            raise CrosscheckError(f"{len(self.list.patterns)} patterns converted, {len(stimuli)} read back")
        rst_n = self.index["rst_n"]
        for number, (line, pattern) in enumerate(zip(self.list.patterns, stimuli)):
            for column, target in self.mapped:
                want = "1" if rst_n_high and target == rst_n else line[column]
                if pattern[target] != want:
                    raise CrosscheckError(f"pattern {number}: {self.model.inputs[target]} reads back as "
                                          f"{pattern[target]}, column {column} gives {want}")
            if pattern[self.index["scan_en"]] != "0" or pattern[self.index["pulse"]] != "1":
                raise CrosscheckError(f"pattern {number}: not a capture frame after reading back")


# FAULT LIST
def read_fault_list(path, model):
    classes = []
    with gzip.open(path, "rt") as fault_file:
        for number, line in enumerate(fault_file, 1):
            if line.startswith("#"):
                continue
            # Tags may hold spaces ("lockup latches").
            words = line.split(maxsplit=4)
            if len(words) != 5:
                raise CrosscheckError(f"{path}:{number}: line not understood: {line.strip()!r}")
            label, stuck, name, representative = words[:4]
            position = len(classes)
            if position >= len(model.faults):
                raise CrosscheckError(f"{path}:{number}: more faults than the model has ({len(model.faults)})")
            fault = model.faults[position]
            if label != fault.label or stuck != f"sa{fault.stuck}" \
                    or int(representative) != model.representative[position]:
                raise CrosscheckError(f"{path}:{number}: {label} {stuck} where the model has fault {position} "
                                      f"{fault.label} sa{fault.stuck}, representative "
                                      f"{model.representative[position]}")
            if name not in CLASS_ORDER:
                raise CrosscheckError(f"{path}:{number}: unknown class {name}")
            classes.append(name)
    if len(classes) != len(model.faults):
        raise CrosscheckError(f"{path}: {len(classes)} faults, the model has {len(model.faults)}")
    for index, name in enumerate(classes):
        if name != classes[model.representative[index]]:
            raise CrosscheckError(f"{path}: fault {index} is {name} but its representative is "
                                  f"{classes[model.representative[index]]}")
    return classes


# REPORT
def table(title, classes, columns):
    widths = [max(12, len(name)) for name, _ in columns]
    lines = [title, f"  {'class':<18} {'faults':>8} "
             + " ".join(f"{name:>{width}}" for (name, _), width in zip(columns, widths))]
    totals = Counter(classes)
    for name in CLASS_ORDER:
        counts = [sum(1 for index in members if classes[index] == name) for _, members in columns]
        lines.append(f"  {name:<18} {totals[name]:>8} "
                     + " ".join(f"{count:>{width}}" for count, width in zip(counts, widths)))
    lines.append(f"  {'all':<18} {len(classes):>8} "
                 + " ".join(f"{len(members):>{width}}" for (_, members), width in zip(columns, widths)))
    return lines


def log(message):
    print(f"crosscheck: {message}", flush=True)


def run(args):
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    pattern_list = PatternList(args.pattern_list)
    log(f"{len(pattern_list.patterns)} patterns of {len(pattern_list.columns)} columns in {args.pattern_list}")

    digest = sha256(args.netlist)
    with open(args.patterns) as header:
        lines = [header.readline() for _ in range(3)]
    if not any(line.startswith("netlist ") and line.split()[-1] == digest for line in lines):
        raise CrosscheckError(f"{args.patterns} was not written for {args.netlist} (sha256 {digest})")

    model = gate_model.build(args.netlist, args.chains, args.pdk_root, args.rtl)
    classes = read_fault_list(args.faults, model)
    conversion = Conversion(model, pattern_list)
    log(f"{len(conversion.mapped)} columns mapped, dropped: "
        + (", ".join(f"{count} {kind}" for kind, count in sorted(conversion.dropped.items())) or "none"))
    if conversion.rst_n_column is None:
        log("rst_n is not a column, held high")

    representatives = sorted(set(model.representative))
    model_path = os.path.join(args.out, "model.txt")
    gate_model.write_model(model, model_path, representatives)
    simulator = FaultSimulator(args.faultsim, model_path, args.threads)
    base = os.path.splitext(os.path.basename(args.pattern_list))[0]
    sets = []
    try:
        # CONVERSION AND GOOD MACHINE
        # rst_n low resets the loaded flops in the model but not in the other tool's view, so the list is also
        # run with rst_n held high.
        for label, rst_n_high in (("as listed", False), ("rst_n high", True)):
            converted = conversion.convert(rst_n_high)
            responses = simulator.responses(converted)
            path = os.path.join(args.out, f"{base}{'_rst_n_high' if rst_n_high else ''}.txt")
            comment = (f"converted by scripts/atpg/crosscheck.py from {args.pattern_list}"
                       + (", rst_n held high" if rst_n_high else ""))
            pattern_file.write(path, model, converted, responses, args.netlist, digest, comment)
            stimuli, expected, kinds = pattern_file.read(path, model)
            conversion.check_round_trip(stimuli, rst_n_high)
            wrong = pattern_file.mismatches(expected, simulator.responses(stimuli))
            if wrong:
                raise CrosscheckError(f"{path}: {wrong} expected bits differ from the good machine")
            sets.append((label, path, stimuli, kinds))
            log(f"{label}: {len(stimuli)} patterns written to {path} ({dict(Counter(kinds))})")
        stimuli, _, kinds = pattern_file.read(args.patterns, model)
        sets.insert(0, ("project", args.patterns, stimuli, kinds))

        # FAULT SIMULATION
        found = {}
        for label, _, stimuli, kinds in sets:
            simulator.set_faults(representatives)
            found[label] = simulator.simulate(stimuli)
            log(f"{label}: {len(found[label])} of {len(representatives)} collapsed faults detected")
    finally:
        simulator.close()

    detected = {label: [index for index in range(len(classes)) if model.representative[index] in hits]
                for label, hits in found.items()}
    failures = []
    flagged = []
    for label, _, _, kinds in sets:
        hits = found[label]
        for index in detected[label]:
            if classes[index] in UNTESTABLE:
                pattern = hits[model.representative[index]]
                flagged.append((label, index, pattern, kinds[pattern]))
    if flagged:
        failures.append(f"{len(flagged)} detections of faults that the ATPG classed untestable")

    # The project's own set must detect exactly its detected classes, else the model or fault list is not the
    # one the ATPG used.
    project = set(detected["project"])
    claimed = {index for index, name in enumerate(classes) if name in DETECTED}
    if project != claimed:
        failures.append(f"the project's patterns disagree with the fault list: {len(project - claimed)} detected "
                        f"but not classed detected, {len(claimed - project)} classed detected but missed")

    # REPORT
    lines = ["Cross-check of the stuck-at ATPG with another pattern set", ""]
    lines.append(f"Netlist {args.netlist}, sha256 {digest}")
    lines.append(f"Fault list {args.faults}: {len(classes)} faults, {len(representatives)} after collapsing")
    held = " ".join(f"{port}={value}" for port, value in pattern_list.held.items())
    lines.append(f"Other set {args.pattern_list}: {len(pattern_list.patterns)} patterns of "
                 f"{len(pattern_list.columns)} columns, held {held}")
    lines.append(f"  {len(conversion.mapped)} columns mapped to model inputs, dropped: "
                 + (", ".join(f"{count} {kind}" for kind, count in sorted(conversion.dropped.items())) or "none"))
    lines.append("  converted with scan_en=0 and one clk pulse; expected values from the model's good machine")
    lines.append("")
    lines.append("Pattern sets")
    for label, path, stimuli, kinds in sets:
        count = Counter(kinds)
        lines.append(f"  {label:<12} {len(stimuli):>6} patterns ({count['capture']} capture, {count['shift']} shift, "
                     f"{count['reset']} reset), {len(found[label])} collapsed and {len(detected[label])} "
                     f"uncollapsed faults detected, {path}")
    lines.append("")
    columns = [(label, detected[label]) for label, _, _, _ in sets]
    lines += table("Detected faults by ATPG class (uncollapsed)", classes, columns)
    lines.append("")
    only = []
    for label, _, _, _ in sets[1:]:
        other = set(detected[label])
        only.append((f"project, not {label}", sorted(project - other)))
        only.append((f"{label}, not project", sorted(other - project)))
    lines += table("Detected by one set and not the other (uncollapsed)", classes, only)
    lines.append("")
    lines.append("Untestable-classed faults detected by a set")
    if flagged:
        for label, index, pattern, kind in flagged:
            fault = model.faults[index]
            lines.append(f"  {fault.label} sa{fault.stuck} {classes[index]} by {label} pattern {pattern} ({kind})")
    else:
        lines.append("  none")
    lines.append("")
    lines.append("Result")
    lines += [f"  FAIL: {failure}" for failure in failures] or ["  PASS"]
    lines.append(f"  run time {time.time() - started:.1f} s, {args.threads} fault simulation threads")
    report_path = os.path.join(args.out, "report.txt")
    with open(report_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Fault-simulate another tool's full-scan patterns on the ATPG model.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--patterns", required=True, help="the project's pattern file")
    parser.add_argument("--faults", required=True, help="the project's fault list")
    parser.add_argument("--pattern-list", required=True, help="the other set, as written by pattern_list.py")
    parser.add_argument("--faultsim", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()
    try:
        return run(args)
    except (CrosscheckError, pattern_file.PatternError, gate_model.ModelError, SimulatorError, OSError) as error:
        print(f"crosscheck: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
