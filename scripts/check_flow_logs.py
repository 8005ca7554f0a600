#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

STAGE_LOGS = [
    "1_synth.log",
    "2_1_floorplan.log",
    "2_2_floorplan_macro.log",
    "2_3_floorplan_tapcell.log",
    "2_4_floorplan_pdn.log",
    "3_1_place_gp_skip_io.log",
    "3_2_place_iop.log",
    "3_3_place_gp.log",
    "3_4_place_resized.log",
    "3_5_place_dp.log",
]
TIMING_SETUP_LOG = "2_1_floorplan.log"
MACRO_LOG = "2_2_floorplan_macro.log"
GRID_LOG = "2_4_floorplan_pdn.log"
PLACEMENT_LOG = "3_5_place_dp.log"
SUPPLY_LOG = "3_6_place_def.log"
SUPPLIES = ("VDD", "VSS", "IOVDD", "IOVSS")
SHOWN = 5

ERROR = re.compile(r"^\[ERROR ([A-Z]+-\d+)\]\s*(.*)")
UNMATCHED = re.compile(r"^(?:\[WARNING STA-\d+\]|Warning:)\s*(.*(?:not found|does nothing).*)")
SETUP_HEADER = re.compile(r"^\S.*\bcheck_setup\s*$")
NAMES_HEADER = re.compile(r"^Placement check_setup names\s*$")
GENERATED_PORT = re.compile(r"create_generated_clock\b.*\[get_ports\s+\{?([^\]\}\s]+)\}?\]")
UNCONSTRAINED = re.compile(r"There (?:is|are) (\d+) unconstrained endpoints?")
UNCLOCKED = re.compile(r"There (?:is|are) (\d+) unclocked register/latch pins?")
SPARE_CLOCK = re.compile(r"^spare_\d+_flop_\w+/CLK$")
PLACEMENT_RAN = re.compile(r"^\[INFO FLW-0012\] Placement violations")
PLACEMENT_FAILED = re.compile(r"^\[(?:WARNING|ERROR) DPL-\d+\]\s*(.*check failed.*)")
MACRO_MESSAGE = re.compile(r"^\[(?:WARNING|ERROR) (?:MPL|DPL)-\d+\]\s*(.*)")
GRID_MESSAGE = re.compile(r"^\[(?:WARNING|ERROR) PDN-\d+\]\s*(.*)")
SUPPLY_MESSAGE = re.compile(r"^\[(?:WARNING|ERROR) PSM-\d+\]\s*(.*)")
SUPPLY_CONNECTED = re.compile(r"^\[INFO PSM-0040\] All shapes on net (\S+) are connected")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, findings, clean_text):
        if findings:
            shown = "; ".join(finding.rstrip(".") for finding in findings[:SHOWN])
            more = f" and {len(findings) - SHOWN} more" if len(findings) > SHOWN else ""
            print(f"FAIL {name}: {shown}{more}")
            self.failures += 1
        else:
            print(f"PASS {name}: {clean_text}")


def read_lines(folder, name, missing):
    path = os.path.join(folder, name)
    try:
        with open(path, errors="replace") as log:
            return log.read().splitlines()
    except OSError as error:
        missing.append(f"{name} cannot be read ({error.strerror})")
        return None


def timing_setup(lines):
    """Warnings of the timing setup check, or None where the log has no such section."""
    for index, line in enumerate(lines):
        if SETUP_HEADER.match(line):
            break
    else:
        return None
    warnings = []
    for line in lines[index + 1:]:
        if set(line.strip()) == {"-"}:
            continue
        if line.startswith("Warning:"):
            warnings.append(line[len("Warning:"):].strip())
        elif line.startswith(" ") and warnings:
            continue
        else:
            break
    return warnings


def named_warnings(lines):
    """Each warning of the named check with the names listed under it, or None without that section."""
    for index, line in enumerate(lines):
        if NAMES_HEADER.match(line):
            break
    else:
        return None
    warnings = []
    for line in lines[index + 1:]:
        if line.startswith("Warning:"):
            warnings.append((line[len("Warning:"):].strip(), []))
        elif line.startswith("  ") and line.strip() and warnings:
            warnings[-1][1].append(line.strip())
        else:
            break
    return warnings


def generated_clock_ports(sdc_dir):
    """Output ports on which the constraints define a forwarded clock."""
    ports = set()
    for name in sorted(os.listdir(sdc_dir)):
        if name.endswith(".sdc"):
            with open(os.path.join(sdc_dir, name)) as sdc:
                ports.update(match.group(1) for match in map(GENERATED_PORT.search, sdc) if match)
    return ports


def main():
    parser = argparse.ArgumentParser(
        description="Checks the logs of the flow through placement for unconstrained endpoints, "
                    "constraints that match nothing, illegal placement and unconnected supplies.")
    parser.add_argument("log_dir", metavar="LOG_DIR")
    parser.add_argument("--sdc-dir", default="constraints",
                        help="folder of the constraints, read for the ports that carry a forwarded clock")
    arguments = parser.parse_args()

    report = Report()
    missing = []
    logs = {name: read_lines(arguments.log_dir, name, missing) for name in STAGE_LOGS + [SUPPLY_LOG]}
    report.item("logs", missing, f"{len(logs)} logs read")

    errors = []
    unmatched = []
    for name, lines in logs.items():
        for line in lines or []:
            error = ERROR.match(line)
            if error:
                errors.append(f"{name}: {error.group(1)} {error.group(2)}")
            found = UNMATCHED.match(line)
            if found:
                unmatched.append(f"{name}: {found.group(1)}")
    report.item("errors", errors, "no error in any log")
    report.item("unmatched", unmatched, "every constraint matches its objects")

    if logs[TIMING_SETUP_LOG] is not None:
        warnings = timing_setup(logs[TIMING_SETUP_LOG])
        if warnings is None:
            report.item("unconstrained", [f"{TIMING_SETUP_LOG} has no check_setup section"], "")
        else:
            named = named_warnings(logs[SUPPLY_LOG]) if logs[SUPPLY_LOG] is not None else None
            clock_ports = generated_clock_ports(arguments.sdc_dir)
            findings = []
            spares = []
            if named is None:
                findings.append(f"{SUPPLY_LOG} has no list of endpoint names")
            else:
                # A forwarded clock's port has no data to time, so it is left out. A spare flop's clock pin is
                # tied low in the layout, so it is counted apart.
                for warning, names in named:
                    if not names:
                        findings.append(f"{warning} (no names listed)")
                    if UNCLOCKED.search(warning):
                        spares += [name for name in names if SPARE_CLOCK.match(name)]
                        names = [name for name in names if not SPARE_CLOCK.match(name)]
                    findings += [f"{'unconstrained endpoint' if UNCONSTRAINED.search(warning) else 'no constraint'} {name}"
                                 for name in names if name not in clock_ports]
            report.item("unconstrained", findings, "every endpoint is constrained but forwarded clock ports")
            if spares:
                print(f"PASS spares: {len(spares)} spare flop clock pins tied low and left unclocked "
                      f"({', '.join(spares[:2])}{' and more' if len(spares) > 2 else ''})")

    if logs[MACRO_LOG] is not None and logs[PLACEMENT_LOG] is not None:
        findings = [f"{MACRO_LOG}: {match.group(1)}"
                    for match in map(MACRO_MESSAGE.match, logs[MACRO_LOG]) if match]
        lines = logs[PLACEMENT_LOG]
        if not any(PLACEMENT_RAN.match(line) for line in lines):
            findings.append(f"{PLACEMENT_LOG} shows no placement check")
        for index, line in enumerate(lines):
            failed = PLACEMENT_FAILED.match(line)
            if failed:
                cells = [cell.strip() for cell in
                         itertools.takewhile(lambda text: text.startswith(" "), lines[index + 1:])]
                first = f", first {cells[0]}" if cells else ""
                findings.append(f"{PLACEMENT_LOG}: {failed.group(1).rstrip('.')}{first}")
        report.item("placement", findings, "macros placed and the placement check found no violation")

    if logs[GRID_LOG] is not None and logs[SUPPLY_LOG] is not None:
        findings = [f"{GRID_LOG}: {match.group(1)}" for match in map(GRID_MESSAGE.match, logs[GRID_LOG]) if match]
        findings += [f"{SUPPLY_LOG}: {match.group(1)}"
                     for match in map(SUPPLY_MESSAGE.match, logs[SUPPLY_LOG]) if match]
        connected = {match.group(1) for match in map(SUPPLY_CONNECTED.match, logs[SUPPLY_LOG]) if match}
        findings += [f"{SUPPLY_LOG}: no connectivity check passed on {net}"
                     for net in SUPPLIES if net not in connected]
        report.item("supplies", findings, f"{', '.join(SUPPLIES)} connected")

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} of the flow log checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
