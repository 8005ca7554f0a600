#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d*)?"
TRIPLE_RE = re.compile(rf"\(({NUMBER})?:({NUMBER})?:({NUMBER})?\)")
POINT_RE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


class DelayError(Exception):
    pass


# SITES
# A site line is "net fault instance/pin pattern kind", as the ATPG writes it. A site is kept when the pattern
# that detects it is in the subset that the bench runs.
def read_sites(path):
    sites = []
    with open(path) as sites_file:
        for number, line in enumerate(sites_file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 4 or "/" not in fields[2] or not fields[3].isdigit():
                raise DelayError(f"{path}:{number}: expected 'net fault instance/pin pattern kind', found "
                                 f"{line.strip()!r}")
            sites.append({"net": fields[0], "fault": fields[1], "pin": fields[2], "pattern": int(fields[3])})
    if not sites:
        raise DelayError(f"{path}: no site listed")
    return sites


def write_sites(args):
    with open(args.subset) as subset_file:
        subset = {int(word) for word in subset_file.read().split()}
    sites = [site for site in read_sites(args.sites) if site["pattern"] in subset]
    if args.site:
        sites = [site for site in sites if site["pin"] == args.site]
    if not sites:
        wanted = f"site {args.site}" if args.site else "site"
        raise DelayError(f"{args.sites}: no {wanted} whose detecting pattern is in {args.subset}")
    with open(args.output, "w") as output:
        for site in sites:
            output.write(f"{site['pin']} {site['pattern']} {site['net']} {site['fault']}\n")
    print(f"slow_cell: {len(sites)} detected sites with their pattern in the subset, written to {args.output}")


# PATH REPORT
# The timer's report holds the worst path through every site with the mode's constraints, then for the chosen
# site the worst and the fastest path without derate and uncertainty, and the site's line.
def read_path(path, name, report):
    slack = re.search(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)", report, re.M)
    setup = re.search(rf"^\s*({NUMBER})\s+{NUMBER}\s+library setup time", report, re.M)
    arrival = re.search(rf"^\s*({NUMBER})\s+data arrival time", report, re.M)
    start = re.search(r"^Startpoint: (\S+)", report, re.M)
    end = re.search(r"^Endpoint: (\S+)", report, re.M)
    if not (slack and arrival and start and end):
        raise DelayError(f"{path}: the {name} report has no slack, arrival, startpoint or endpoint")
    points, data = [], False
    for line in report.splitlines():
        if "data arrival time" in line:
            break
        match = POINT_RE.match(line)
        if match and match[3].startswith(start[1] + "/"):
            data = True
        if match and data:
            points.append((match[3], match[4]))
    return {"slack": float(slack[1]), "setup": -float(setup[1]) if setup else 0.0, "arrival": float(arrival[1]),
            "start": start[1], "end": end[1], "points": points}


def read_report(path):
    with open(path) as report_file:
        text = report_file.read()
    sections = re.split(r"^== (.+)$", text, flags=re.M)
    reports = dict(zip(sections[1::2], sections[2::2]))
    site = re.search(r"^site (\S+) pattern (\d+) net (\S+) fault (\S+)$", reports.get("chosen", ""), re.M)
    if not site:
        raise DelayError(f"{path}: no chosen site")
    result = {"pin": site[1], "pattern": int(site[2]), "net": site[3], "fault": site[4]}
    for name in ("constrained " + site[1], "bare", "fastest"):
        if name not in reports:
            raise DelayError(f"{path}: the {name} report is missing")
        result[name.split()[0]] = read_path(path, name, reports[name])
    for name in ("constrained", "bare", "fastest"):
        if not any(pin == result["pin"] for pin, _ in result[name]["points"]):
            raise DelayError(f"{path}: site {result['pin']} is not on the {name} path")
    latest = re.search(rf"^latest required ({NUMBER}) ns at (\S+)$", reports.get("latest", ""), re.M)
    if not latest:
        raise DelayError(f"{path}: no latest required time")
    result["latest"] = {"required": float(latest[1]), "end": latest[2]}
    result["points"] = result["constrained"]["points"]
    return result


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


# The site's own cell where the path goes through it, or the cell that drives the site where the path ends there.
def chosen_cell(report):
    pins = [pin for pin, _ in report["points"]]
    cells = dict((instance_of(pin), cell) for pin, cell in report["points"])
    index = pins.index(report["pin"])
    instance = instance_of(report["pin"])
    if index > 0 and instance_of(pins[index - 1]) == instance:
        return instance, cells[instance]
    if index + 1 < len(pins) and instance_of(pins[index + 1]) == instance:
        return instance, cells[instance]
    if index > 0:
        return instance_of(pins[index - 1]), cells[instance_of(pins[index - 1])]
    raise DelayError(f"no cell on the path drives or follows site {report['pin']}")


# SDF
def sdf_name(instance):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", instance)


def raise_delays(source, output, instance, increase):
    wanted = f"(INSTANCE {sdf_name(instance)})"
    arcs = 0
    state = "outside"

    def raised(match):
        return "(" + ":".join("" if value is None else f"{float(value) + increase:.4f}"
                              for value in match.groups()) + ")"

    with open(source) as sdf_in, open(output, "w") as sdf_out:
        for line in sdf_in:
            stripped = line.strip()
            if state == "outside" and stripped == wanted:
                state = "inside"
            elif state == "inside" and stripped.startswith("(CELL"):
                state = "after"
            elif state == "inside" and "(IOPATH" in stripped:
                line, count = TRIPLE_RE.subn(raised, line)
                if count == 0:
                    raise DelayError(f"{source}: IOPATH of {instance} without values: {stripped}")
                arcs += 1
            sdf_out.write(line)
    if state == "outside":
        raise DelayError(f"{source}: no cell {instance}")
    if arcs == 0:
        raise DelayError(f"{source}: cell {instance} has no IOPATH")
    return arcs


def edit(args):
    report = read_report(args.report)
    constrained, bare, fastest = report["constrained"], report["bare"], report["fastest"]
    if args.extra <= 0:
        raise DelayError("--extra must be above 0")

    # The cell models capture whatever D holds at the clock edge, so the simulation has the bare slack plus the
    # library setup time before a late transition shows. Adding the spread to the fastest path through the site
    # makes every path through it late, whichever one the detecting pattern sensitizes.
    # The latest capture of any endpoint through the site can come after the worst path's, where that one ends at an
    # early clock.
    margin = bare["slack"] + bare["setup"]
    spread = bare["arrival"] - fastest["arrival"]
    capture = max(0.0, report["latest"]["required"] - (bare["arrival"] + bare["slack"]))
    increase = max(margin, constrained["slack"]) + spread + capture + args.extra
    instance, cell = chosen_cell(report)
    arcs = raise_delays(args.sdf, args.output, instance, increase)

    cells = []
    for pin, _ in report["points"]:
        if instance_of(pin) not in cells:
            cells.append(instance_of(pin))
    print(f"slow cell: {instance} ({cell}), {arcs} IOPATH delays raised by {increase:.4f} ns in {args.output}")
    print(f"site: {report['pin']} (net {report['net']}, {report['fault']}), detected by pattern {report['pattern']}")
    print(f"path: {constrained['start']} to {constrained['end']} through {len(cells) - 2} cells: {' '.join(cells)}")
    print(f"slack at slow: {constrained['slack']:.4f} ns with the at-speed constraints")
    same = (constrained["start"], constrained["end"]) == (bare["start"], bare["end"])
    print(f"without derate and uncertainty: {bare['slack']:.4f} ns on "
          f"{'the same path' if same else bare['start'] + ' to ' + bare['end']}, arrival {bare['arrival']:.4f} ns, "
          f"capture setup {bare['setup']:.4f} ns")
    print(f"fastest path through the site: {fastest['start']} to {fastest['end']}, arrival {fastest['arrival']:.4f} "
          f"ns against {bare['arrival']:.4f} ns on the worst")
    print(f"latest capture through the site: {report['latest']['end']}, required {report['latest']['required']:.4f} ns, "
          f"{capture:.4f} ns after the worst path's")
    print(f"increase: {increase:.4f} ns = margin {max(margin, constrained['slack']):.4f} ns + spread {spread:.4f} ns "
          f"+ capture {capture:.4f} ns + {args.extra:.4f} ns")


def main():
    parser = argparse.ArgumentParser(description="Choose a detected transition site and write a copy of an SDF "
                                                 "with one cell on its worst path made slower.")
    commands = parser.add_subparsers(dest="command", required=True)
    sites = commands.add_parser("sites", help="list the detected sites whose pattern is in a subset")
    sites.add_argument("sites", help="detected site list of the ATPG")
    sites.add_argument("subset", help="subset.txt of the bench run")
    sites.add_argument("output", help="list to write")
    sites.add_argument("--site", help="keep only this instance/pin")
    slow = commands.add_parser("edit", help="write the SDF copy from the timer's path report")
    slow.add_argument("report", help="path report written by delay_path.tcl")
    slow.add_argument("sdf", help="SDF to copy")
    slow.add_argument("output", help="SDF to write")
    slow.add_argument("--extra", type=float, default=0.2, help="ns added above the margin (default 0.2)")
    args = parser.parse_args()

    try:
        if args.command == "sites":
            write_sites(args)
        else:
            edit(args)
    except (DelayError, OSError, ValueError) as error:
        print(f"slow_cell: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
