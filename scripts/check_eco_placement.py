#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, core_box, masters_known, sample, utilization
from layout_files import LayoutError, kit_lefs, read_design, read_library, read_settings


def placement(component):
    return (component.master, component.x, component.y, component.orient)


def describe(component, dbu):
    if component.x is None:
        return f"{component.master} unplaced"
    return f"{component.master} at ({component.x / dbu:g}, {component.y / dbu:g}) {component.orient}"


def check_components(report, release, revision):
    dbu = revision.dbu
    missing = set(release.components) - set(revision.components)
    added = set(revision.components) - set(release.components)
    changed = [name for name in set(release.components) & set(revision.components)
               if placement(release.components[name]) != placement(revision.components[name])]
    problems = []
    if missing:
        problems.append(f"{len(missing)} missing ({sample(missing)})")
    if added:
        problems.append(f"{len(added)} added ({sample(added)})")
    if changed:
        first = sorted(changed)[0]
        problems.append(f"{len(changed)} with another master, location or orientation ({sample(changed)}; "
                        f"{first}: {describe(release.components[first], release.dbu)} in the release, "
                        f"{describe(revision.components[first], dbu)} in the revision)")
    report.item("components", not problems,
                f"{len(revision.components)} components in the revision, {len(release.components)} in the release"
                + ("; " + "; ".join(problems) if problems else "; every name, master, location and orientation equal"))


def check_core(report, release, revision, library, fill_cells):
    dbu = revision.dbu
    boxes = [core_box(release), core_box(revision)]
    figures = [utilization(release, library, fill_cells), utilization(revision, library, fill_cells)]
    shares = [figure["share"] for figure in figures]
    report.item("core", boxes[0] == boxes[1] and release.dbu == dbu,
                "core (%g, %g) to (%g, %g) um in the revision" % tuple(value / dbu for value in boxes[1])
                + ("" if boxes[0] == boxes[1] else
                   ", (%g, %g) to (%g, %g) um in the release" % tuple(value / release.dbu for value in boxes[0])))
    report.item("utilization", shares[0] == shares[1],
                f"{shares[1]:.4f}% in the revision ({figures[1]['counted']} instances without fill and decap, "
                f"{figures[1]['spare_count']} spare), {shares[0]:.4f}% in the release "
                f"({figures[0]['counted']} instances, {figures[0]['spare_count']} spare)")


def main():
    parser = argparse.ArgumentParser(description="Checks that a metal-only revision keeps the release's components "
                                                 "and core utilization.")
    parser.add_argument("release_def", metavar="RELEASE_DEF")
    parser.add_argument("revision_def", metavar="REVISION_DEF")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--settings", default=os.path.join(root, "flow", "config.mk"),
                        help="flow settings with FILL_CELLS (default flow/config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, after the kit's")
    arguments = parser.parse_args()

    report = Report()
    try:
        library = read_library(kit_lefs() + arguments.lef)
        fill_cells = set()
        if os.path.isfile(arguments.settings):
            fill_cells = set(read_settings(arguments.settings).get("FILL_CELLS", "").split())
        designs = []
        for path in (arguments.release_def, arguments.revision_def):
            design = read_design(path, library, special_geometry=False, signal_geometry=False)
            if "COMPONENTS" not in design.sections or not design.components:
                raise LayoutError(f"{path} has no components")
            masters_known(design, library)
            designs.append(design)
        check_components(report, *designs)
        check_core(report, *designs, library, fill_cells)
    except LayoutError as error:
        report.item("input", False, str(error))
    except Exception as error:
        report.item("input", False, f"the check stopped on {error!r}")
    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
