#!/usr/bin/env python3
import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_current_density import CUT_LIMITS, SHARE, WIRE_LIMITS, net_densities, read_currents
from layout_files import LayoutError, kit_lefs, read_design, read_library, tokens_of
from signoff_run import describe_run

SHOWN = 5


def lef_limits(path):
    """DCCURRENTDENSITY AVERAGE of every layer of the technology LEF."""
    try:
        with open(path) as stream:
            tokens = tokens_of(stream.read())
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    limits = {}
    layer = None
    for index, token in enumerate(tokens[:-2]):
        if token == "LAYER" and tokens[index + 2] != ";":
            layer = tokens[index + 1]
        elif token == "END" and tokens[index + 1] == layer:
            layer = None
        elif token == "DCCURRENTDENSITY" and layer is not None:
            if tokens[index + 1] != "AVERAGE":
                raise LayoutError(f"{path}: {layer} has a DCCURRENTDENSITY table, which this report cannot read")
            limits[layer] = float(tokens[index + 2])
    return limits


def compare_limits(path):
    """The LEF's figures must equal the check's, which take the via figures per cut."""
    found = lef_limits(path)
    expected = {**WIRE_LIMITS, **CUT_LIMITS}
    differ = [f"{layer} {found.get(layer)} against {value:g}" for layer, value in expected.items()
              if found.get(layer) != value]
    if differ:
        raise LayoutError(f"{path} differs from the limits of check_current_density.py: {'; '.join(differ)}")
    return found


def place_of(density):
    if len(density.place) == 1:
        return f"({density.place[0][0]:g}, {density.place[0][1]:g})"
    (x0, y0), (x1, y1) = density.place
    return f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"


def size_of(density):
    if density.layer in CUT_LIMITS:
        return f"{density.size} cuts"
    return f"{density.size:g} um"


def main():
    parser = argparse.ArgumentParser(description="Writes the worst supply strap and via on each layer against "
                                                 f"{SHARE:.0%} of the technology LEF's DC limits.")
    parser.add_argument("signoff_dir", metavar="SIGNOFF_OUT_DIR", help="the sign-off run folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of that run")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the reported current (default 1.25)")
    parser.add_argument("--run", help="name of the run, as the run table gives it")
    parser.add_argument("--section", help="write the excerpt as a section with this title, to follow another")
    parser.add_argument("--out", required=True, help="the full text report")
    parser.add_argument("--rst", required=True, help="the excerpt for the documents")
    arguments = parser.parse_args()

    try:
        run, _ = describe_run(arguments.signoff_dir, arguments.run, arguments.def_file)
        files = sorted(glob.glob(os.path.join(arguments.signoff_dir, "ir", "*.current.csv")))
        if not files:
            raise LayoutError(f"no ir/*.current.csv in {arguments.signoff_dir}")
        technology = kit_lefs()[0]
        limits = compare_limits(technology)
        library = read_library(kit_lefs())
        design = read_design(arguments.def_file, library, signal_geometry=False)
        rails = {}
        for path in files:
            net = os.path.basename(path)[:-len(".current.csv")]
            if net not in design.special:
                raise LayoutError(f"{path} names net {net}, which the DEF's SPECIALNETS lack")
            rows = read_currents(path)
            found, bare, odd, carrying, total_vias, drawn = net_densities(design, library, net, rows, arguments.scale)
            if bare or odd:
                raise LayoutError(f"{net}: {len(bare)} connections lie on no shape of the DEF and {len(odd)} "
                                  f"cannot be judged ({'; '.join((bare + odd)[:3])})")
            for layer in drawn:
                if layer in limits and not any(density.layer == layer for density in found):
                    raise LayoutError(f"{net}: the grid has shapes on {layer} but the report has no segment on it")
            by_layer = {}
            for density in found:
                by_layer.setdefault(density.layer, []).append(density)
            for layer in by_layer:
                by_layer[layer].sort(key=lambda density: -density.ratio)
            rails[net] = (len(rows), carrying, total_vias, by_layer)
    except LayoutError as error:
        print(f"current_density_report: {error}", file=sys.stderr)
        return 1

    order = list(WIRE_LIMITS) + list(CUT_LIMITS)
    lines = [f"Supply current density at {arguments.scale:g} x the peak-load current",
             f"Source: {run}",
             f"DEF: {arguments.def_file}",
             f"Limits: {SHARE:.0%} of DCCURRENTDENSITY AVERAGE in {technology}; metals in mA per um of width, "
             "vias in mA per cut as the SG13G2 Process Specification (section 2.15) gives them", ""]
    for net, (segments, carrying, total_vias, by_layer) in rails.items():
        lines.append(f"{net}: {segments} segments and via connections; {carrying} of the DEF's {total_vias} vias "
                     "carry current")
        for layer in order:
            if layer not in by_layer:
                lines.append(f"  {layer:<10} nothing on this layer")
                continue
            kind = "via" if layer in CUT_LIMITS else "strap"
            lines.append(f"  {layer:<10} {len(by_layer[layer])} {'vias' if kind == 'via' else 'segments'}, limit {SHARE:.0%} of {limits[layer]:g} "
                         f"{'mA per cut' if kind == 'via' else 'mA/um'}; worst {min(SHOWN, len(by_layer[layer]))}:")
            for density in by_layer[layer][:SHOWN]:
                lines.append(f"    {100 * density.ratio:6.1f}%  {density.text}")
        lines.append("")
    worst = max(((density, net) for net, entry in rails.items() for group in entry[3].values() for density in group),
                key=lambda pair: pair[0].ratio)
    lines.append(f"Worst of all: {net_layer(worst)} at {100 * worst[0].ratio:.1f}% of the allowed current")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    heading = arguments.section or "Supply current density"
    rst = [heading, ("-" if arguments.section else "=") * len(heading), "",
           f"This {'section' if arguments.section else 'file'} is generated by ``scripts/current_density_report.py`` from sign-off {run}. "
           f"The supply current of each segment and via, taken at {arguments.scale:g} times the peak-load current, "
           f"is set against {SHARE:.0%} of the DC limit of the technology LEF. Metal limits are per um of width "
           "and via limits per cut, as the SG13G2 Process Specification (section 2.15) gives them. "
           "The table gives the worst strap or via of each layer, as a share of that allowance.", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - Rail", "     - Layer", "     - Current (mA)", "     - Width or cuts", "     - Allowed (mA)",
           "     - Share", "     - Place (um)"]
    for net, (_, _, _, by_layer) in rails.items():
        for layer in order:
            if layer not in by_layer:
                continue
            density = by_layer[layer][0]
            per_cut = " per cut" if layer in CUT_LIMITS else ""
            rst += [f"   * - {net}", f"     - {layer}", f"     - {density.milliamps:.4g}{per_cut}",
                    f"     - {size_of(density)}", f"     - {density.allowed:.4g}{per_cut}",
                    f"     - {100 * density.ratio:.1f}%", f"     - {place_of(density)}"]
    rst += ["", f"The worst of all is {net_layer(worst)} at {100 * worst[0].ratio:.1f}% of its allowance."]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.rst)), exist_ok=True)
    with open(arguments.rst, "w") as stream:
        stream.write("\n".join(rst) + "\n")
    print(f"current_density_report: {arguments.out} and {arguments.rst} written; "
          f"worst {net_layer(worst)} at {100 * worst[0].ratio:.1f}%")
    return 0


def net_layer(pair):
    density, net = pair
    return f"{net} {density.layer} {'via' if density.layer in CUT_LIMITS else 'strap'} at {place_of(density)}"


if __name__ == "__main__":
    sys.exit(main())
