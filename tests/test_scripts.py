import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
CASES = os.path.join(ROOT, "tests", "cases")
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable


def run(script, *arguments):
    result = subprocess.run([PYTHON, os.path.join(SCRIPTS, script), *arguments],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def items(output, verdict):
    return {match.group(1) for match in re.finditer(rf"^{verdict} ([^:]+):", output, re.MULTILINE)}


def case(name):
    return os.path.join(CASES, name)


# FLOORPLAN
def floorplan(stem, chains=None, settings=None):
    return run("check_floorplan.py", case(f"{stem}.def"),
               "--settings", settings or case(f"{stem}.mk"),
               "--chains", chains or case(f"{stem}_chains.txt"),
               "--lef", case("floorplan_bulk.lef"))


def test_floorplan_passes_good_layout():
    code, output = floorplan("floorplan_good")
    assert code == 0, output
    assert not items(output, "FAIL")
    assert {"utilization", "keepout_cells", "keepout_routing", "pads_west", "pad_signals",
            "macro_count", "scan_chains", "scan_chain_7", "routing_layers"} <= items(output, "PASS")


def test_floorplan_fails_bad_layout():
    code, output = floorplan("floorplan_bad")
    assert code == 1, output
    assert {"utilization", "keepout_cells", "keepout_rows", "keepout_routing", "keepout_supply",
            "pads_west", "pads_north", "pad_signals", "pad_supplies",
            "macro u_core/u_lb3/u_macro", "macro u_core/u_hist/u_macro",
            "scan_chains", "scan_chain_2", "scan_chain_4", "routing_settings", "routing_layers"} <= items(output, "FAIL")
    assert "vin_data[5] (pad_vin_data_5/u_cell) is on the north side" in output
    assert "above Metal5: 2 on TopMetal1, 1 on TopVia1" in output


def test_floorplan_fails_without_chain_list(tmp_path):
    code, output = floorplan("floorplan_good", chains=str(tmp_path / "none.txt"))
    assert code == 1
    assert items(output, "FAIL") == {"scan_chains"}


def test_floorplan_fails_on_unread_chain_line(tmp_path):
    chains = tmp_path / "chains.txt"
    text = open(case("floorplan_good_chains.txt")).read()
    chains.write_text(text.replace("end chain 4 length 2", "end of chain 4 length 2"))
    code, output = floorplan("floorplan_good", chains=str(chains))
    assert code == 1
    assert "cannot read 'end of chain 4 length 2" in output


def test_floorplan_fails_on_broken_chain(tmp_path):
    chains = tmp_path / "chains.txt"
    text = open(case("floorplan_good_chains.txt")).read()
    chains.write_text(text.replace("u_core/scan_5_0 clk\n  u_core/scan_5_1 clk", "u_core/scan_5_1 clk\n  u_core/scan_5_0 clk"))
    code, output = floorplan("floorplan_good", chains=str(chains))
    assert code == 1
    assert items(output, "FAIL") == {"scan_chain_5"}


def test_floorplan_fails_without_settings(tmp_path):
    code, output = floorplan("floorplan_good", settings=str(tmp_path / "none.mk"))
    assert code == 1
    assert "routing_settings" in items(output, "FAIL")


def test_floorplan_fails_on_truncated_def(tmp_path):
    text = open(case("floorplan_good.def")).read()
    truncated = tmp_path / "cut.def"
    truncated.write_text(text[:len(text) // 2])
    code, output = run("check_floorplan.py", str(truncated), "--lef", case("floorplan_bulk.lef"))
    assert code == 1
    assert "input" in items(output, "FAIL")


def test_floorplan_fails_on_missing_def(tmp_path):
    code, output = run("check_floorplan.py", str(tmp_path / "none.def"))
    assert code == 1
    assert items(output, "FAIL") == {"input"}


def test_floorplan_counts_spare_cells(tmp_path):
    text = open(case("floorplan_good.def")).read()
    spared = tmp_path / "spared.def"
    spared.write_text(text.replace("- u_core/bulk_0 nacre_test_bulk + PLACED", "- spare_0_bulk nacre_test_bulk + FIXED"))
    code, output = run("check_floorplan.py", str(spared), "--settings", case("floorplan_good.mk"),
                       "--chains", case("floorplan_good_chains.txt"), "--lef", case("floorplan_bulk.lef"))
    _, plain_output = floorplan("floorplan_good")
    assert code == 0, output
    share = re.search(r"^PASS utilization: ([\d.]+)%", output, re.MULTILINE)
    assert share and share.group(1) == re.search(r"^PASS utilization: ([\d.]+)%", plain_output, re.MULTILINE).group(1)
    assert re.search(r"1 of them spare cells of [\d,]+ um2", output)
    assert "0 of them spare cells of 0 um2" in plain_output


# CURRENT DENSITY
def density(folder, layout=None):
    return run("check_current_density.py", folder, "--scale", "1.25", "--def", layout or case("current_density.def"))


def test_current_density_passes_good_grid():
    code, output = density(case("current_density_good"))
    assert code == 0, output
    assert "per cut" in output
    assert {"VDD Metal1", "VDD Via1", "VDD segments"} <= items(output, "PASS")


def test_current_density_fails_bad_grid():
    code, output = density(case("current_density_bad"))
    assert code == 1, output
    assert items(output, "FAIL") == {"VDD Metal1", "VDD Via1"}
    assert "worst 121.8% of the allowed current" in output
    assert "0.375 mA per cut (1.875 mA over 5 cuts)" in output


def test_current_density_fails_on_unknown_columns(tmp_path):
    folder = tmp_path / "ir"
    folder.mkdir()
    text = open(case("current_density_good/ir/VDD.current.csv")).read()
    (folder / "VDD.current.csv").write_text(text.replace("Current", "Current (mA)", 1))
    code, output = density(str(tmp_path))
    assert code == 1
    assert items(output, "FAIL") == {"input"}


def test_current_density_fails_on_unread_line(tmp_path):
    folder = tmp_path / "ir"
    folder.mkdir()
    text = open(case("current_density_good/ir/VDD.current.csv")).read()
    (folder / "VDD.current.csv").write_text(text + "Metal1,1.0,2.0,Metal1,3.0,nan?,1e-3\n")
    code, output = density(str(tmp_path))
    assert code == 1
    assert items(output, "FAIL") == {"input"}


def test_current_density_fails_without_reports(tmp_path):
    code, output = density(str(tmp_path))
    assert code == 1
    assert "no ir/*.current.csv" in output


def test_current_density_fails_on_unknown_net(tmp_path):
    folder = tmp_path / "ir"
    folder.mkdir()
    shutil.copy(case("current_density_good/ir/VDD.current.csv"), folder / "VSS.current.csv")
    code, output = density(str(tmp_path))
    assert code == 1
    assert items(output, "FAIL") == {"VSS"}


def test_current_density_fails_on_bare_segment(tmp_path):
    folder = tmp_path / "ir"
    folder.mkdir()
    text = open(case("current_density_good/ir/VDD.current.csv")).read()
    (folder / "VDD.current.csv").write_text(text + "Metal1,10.0000,15.0000,Metal1,20.0000,15.0000,1.000e-06\n")
    code, output = density(str(tmp_path))
    assert code == 1
    assert items(output, "FAIL") == {"VDD segments"}


# TOPMETAL2 SPACING
def test_tm2_spacing_passes_good_layout():
    code, output = run("check_tm2_spacing.py", case("tm2_good.gds"))
    assert code == 0, output
    assert items(output, "PASS") == {"TM2.bR"}


def test_tm2_spacing_fails_bad_layout():
    code, output = run("check_tm2_spacing.py", case("tm2_bad.gds"))
    assert code == 1, output
    assert items(output, "FAIL") == {"TM2.bR"}
    assert "2 places" in output
    # Two wide lines facing each other, which the kit's deck lets pass.
    assert "3.000 um at (500.000, 110.000)" in output


def test_tm2_spacing_fails_bad_def():
    code, output = run("check_tm2_spacing.py", case("tm2_bad.def"))
    assert code == 1, output
    assert "3.000 um at (0.000, 25.000)" in output


def test_tm2_spacing_fails_on_missing_file(tmp_path):
    code, output = run("check_tm2_spacing.py", str(tmp_path / "none.gds"))
    assert code == 1
    assert items(output, "FAIL") == {"input"}


def test_tm2_spacing_fails_without_topmetal2():
    code, output = run("check_tm2_spacing.py", case("current_density.def"))
    assert code == 1
    assert items(output, "FAIL") == {"input"}


# GENERATED CASES
def test_generated_cases_are_current(tmp_path):
    copy = tmp_path / "cases"
    copy.mkdir()
    generator = copy / "gen_layout_cases.py"
    shutil.copy(case("gen_layout_cases.py"), generator)
    subprocess.run([PYTHON, str(generator)], check=True, timeout=300)
    for folder, _, names in os.walk(copy):
        for name in names:
            if name == "gen_layout_cases.py":
                continue
            made = os.path.join(folder, name)
            kept = os.path.join(CASES, os.path.relpath(made, copy))
            with open(made, "rb") as first, open(kept, "rb") as second:
                assert first.read() == second.read(), f"{kept} differs from what its generator writes"


@pytest.mark.parametrize("script", ["check_floorplan.py", "check_current_density.py", "check_tm2_spacing.py"])
def test_scripts_show_usage(script):
    code, output = run(script, "--help")
    assert code == 0
    assert "usage" in output
