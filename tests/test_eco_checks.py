import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
CASES = os.path.join(ROOT, "tests", "cases")
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable
RELEASE = os.path.join(CASES, "eco_release.def")
REVISION = os.path.join(CASES, "eco_revision.def")
EXPECTED = os.path.join(CASES, "eco_spares_expected.txt")


def run(script, *arguments):
    result = subprocess.run([PYTHON, os.path.join(SCRIPTS, script), *arguments],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def items(output, verdict):
    return {match.group(1) for match in re.finditer(rf"^{verdict} ([^:]+):", output, re.MULTILINE)}


def edited(tmp_path, *replacements, source=REVISION):
    text = open(source).read()
    for old, new in replacements:
        assert old in text, old
        text = text.replace(old, new)
    path = tmp_path / "edited.def"
    path.write_text(text)
    return str(path)


def repin(text, pin, from_net, to_net):
    """Takes '( INSTANCE PIN )' off one net's line and puts it on another's."""
    lines = []
    for line in text.splitlines():
        if line.startswith(f"- {from_net} ( "):
            assert f"( {pin} ) " in line, line
            line = line.replace(f"( {pin} ) ", "")
        elif line.startswith(f"- {to_net} ( "):
            line = line.replace(" + USE SIGNAL", f" ( {pin} ) + USE SIGNAL")
        lines.append(line)
    return "\n".join(lines) + "\n"


def rewired(tmp_path, *moves):
    text = open(REVISION).read()
    for pin, from_net, to_net in moves:
        text = repin(text, pin, from_net, to_net)
    path = tmp_path / "rewired.def"
    path.write_text(text)
    return str(path)


def spares(layout, *extra):
    return run("check_spares.py", layout, "--reference", RELEASE, *extra)


# COMPONENTS AND UTILIZATION
def test_placement_passes_metal_only_revision():
    code, output = run("check_eco_placement.py", RELEASE, REVISION)
    assert code == 0, output
    assert items(output, "PASS") == {"components", "core", "utilization"}


def test_placement_fails_moved_cell(tmp_path):
    layout = edited(tmp_path, ("- u_inv sg13g2_inv_1 + FIXED ( 50400 ", "- u_inv sg13g2_inv_1 + FIXED ( 50880 "))
    code, output = run("check_eco_placement.py", RELEASE, layout)
    assert code == 1
    assert items(output, "FAIL") == {"components"}
    assert "u_inv: sg13g2_inv_1 at (50.4, 25.12) N in the release, sg13g2_inv_1 at (50.88, 25.12) N" in output


def test_placement_fails_flipped_cell(tmp_path):
    text = open(REVISION).read()
    line = re.search(r"^- spare_1_mux2 .*$", text, re.MULTILINE).group(0)
    assert line.endswith(") FS ;")
    layout = edited(tmp_path, (line, line.replace(") FS ;", ") S ;")))
    code, output = run("check_eco_placement.py", RELEASE, layout)
    assert code == 1
    assert items(output, "FAIL") == {"components"}


def test_placement_fails_resized_cell(tmp_path):
    layout = edited(tmp_path, ("- u_inv sg13g2_inv_1 ", "- u_inv sg13g2_inv_2 "))
    code, output = run("check_eco_placement.py", RELEASE, layout)
    assert code == 1
    assert items(output, "FAIL") == {"components", "utilization"}


def test_placement_fails_removed_fill(tmp_path):
    text = open(REVISION).read()
    line = re.search(r"^- fill_0 .*\n", text, re.MULTILINE).group(0)
    layout = edited(tmp_path, (line, ""))
    code, output = run("check_eco_placement.py", RELEASE, layout)
    assert code == 1
    assert items(output, "FAIL") == {"components"}
    assert "1 missing (fill_0)" in output


def test_placement_fails_on_truncated_def(tmp_path):
    text = open(REVISION).read()
    cut = tmp_path / "cut.def"
    cut.write_text(text[:len(text) // 2])
    code, output = run("check_eco_placement.py", RELEASE, str(cut))
    assert code == 1
    assert items(output, "FAIL") == {"input"}


def test_placement_fails_on_missing_def(tmp_path):
    code, output = run("check_eco_placement.py", RELEASE, str(tmp_path / "none.def"))
    assert code == 1
    assert items(output, "FAIL") == {"input"}


# SPARE CELLS
def test_spares_counts_revision():
    code, output = spares(REVISION, "--expected", EXPECTED)
    assert code == 0, output
    assert items(output, "PASS") == {"spare_cells", "spare_connections", "spare_table"}
    assert re.search(r"^island +spare_1 +10 +5$", output, re.MULTILINE)
    assert re.search(r"^total +- +25 +5$", output, re.MULTILINE)


def test_spares_counts_release_as_unused(tmp_path):
    table = tmp_path / "table.txt"
    code, output = spares(RELEASE, "--write", str(table))
    assert code == 0, output
    assert "30 spare cells, 0 used" in output
    assert re.search(r"^total +- +30 +0$", table.read_text(), re.MULTILINE)


def test_spares_read_tie_nets_from_special_nets(tmp_path):
    text = open(REVISION).read()
    line = re.search(r"^- spare_1_low_b .*\n", text, re.MULTILINE).group(0)
    layout = edited(tmp_path, (line, ""), ("NETS ", f"SPECIALNETS 1 ;\n{line}END SPECIALNETS\nNETS "))
    code, output = spares(layout, "--expected", EXPECTED)
    assert code == 0, output
    assert "PASS spare_table" in output


def test_spares_accept_nand_as_inverter(tmp_path):
    layout = rewired(tmp_path, ("spare_1_nand2_a B", "n_b", "spare_1_high"))
    code, output = spares(layout)
    assert code == 0, output


def test_spares_fail_nand_held_by_tie(tmp_path):
    layout = rewired(tmp_path, ("spare_1_nand2_a B", "n_b", "spare_1_low_a"))
    code, output = spares(layout)
    assert code == 1
    assert items(output, "FAIL") == {"spare_connections"}
    assert "spare_1_nand2_a: the tied inputs (B=0) hold the output at 1" in output


def test_spares_fail_flop_clock_on_tie(tmp_path):
    layout = rewired(tmp_path, ("spare_1_flop_a CLK", "clk", "spare_1_low_flop"))
    code, output = spares(layout)
    assert code == 1
    assert "spare_1_flop_a: clock pin CLK still on a tie net" in output


def test_spares_fail_flop_data_shut_out(tmp_path):
    layout = rewired(tmp_path, ("spare_1_flop_a SCE", "spare_1_low_flop", "spare_1_high"))
    code, output = spares(layout)
    assert code == 1
    assert "spare_1_flop_a: the tied inputs (SCD=0, SCE=1) hold the output at 0" in output


def test_spares_fail_mux_input_shut_out(tmp_path):
    layout = rewired(tmp_path, ("spare_1_mux2 S", "n_b", "spare_1_low_b"), ("spare_1_mux2 A0", "spare_1_low_b", "n_b"))
    code, output = spares(layout)
    assert code == 1
    assert "spare_1_mux2: signal input A1 has no effect with the tied inputs (S=0)" in output


def test_spares_fail_used_gate_driving_nothing(tmp_path):
    layout = edited(tmp_path, ("- eco_nand ( u_reg D ) ( spare_1_nand2_a Y )", "- eco_nand ( u_reg D )"))
    code, output = spares(layout)
    assert code == 1
    assert "spare_1_nand2_a: takes signal inputs but drives nothing" in output


def test_spares_fail_floating_input(tmp_path):
    layout = edited(tmp_path, ("( spare_0_inv_a A ) ", ""))
    code, output = spares(layout)
    assert code == 1
    assert "spare_0_inv_a: input A on no net" in output


def test_spares_fail_removed_spare(tmp_path):
    text = open(REVISION).read()
    line = re.search(r"^- spare_0_buf4 .*\n", text, re.MULTILINE).group(0)
    layout = edited(tmp_path, (line, ""), ("( spare_0_buf4 A ) ", ""))
    code, output = spares(layout)
    assert code == 1
    assert items(output, "FAIL") == {"spare_cells"}
    assert "1 gone (spare_0_buf4)" in output


def test_spares_fail_other_counts(tmp_path):
    code, output = spares(RELEASE, "--expected", EXPECTED)
    assert code == 1
    assert items(output, "FAIL") == {"spare_table"}
    assert "island spare_1: 15 unused and 0 used, 10 and 5 expected" in output


def test_spares_fail_unread_table(tmp_path):
    table = tmp_path / "table.txt"
    table.write_text("island spare_1 ten 5\n")
    code, output = spares(REVISION, "--expected", str(table))
    assert code == 1
    assert items(output, "FAIL") == {"input"}


def test_spares_fail_missing_reference(tmp_path):
    code, output = run("check_spares.py", REVISION, "--reference", str(tmp_path / "none.def"))
    assert code == 1
    assert items(output, "FAIL") == {"input"}


# GENERATED CASES
def test_eco_cases_are_current(tmp_path):
    generator = tmp_path / "gen_eco_cases.py"
    generator.write_text(open(os.path.join(CASES, "gen_eco_cases.py")).read())
    subprocess.run([PYTHON, str(generator)], check=True, timeout=60)
    for name in ("eco_release.def", "eco_revision.def", "eco_spares_expected.txt"):
        assert (tmp_path / name).read_text() == open(os.path.join(CASES, name)).read(), name


@pytest.mark.parametrize("script", ["check_eco_placement.py", "check_spares.py"])
def test_eco_scripts_show_usage(script):
    code, output = run(script, "--help")
    assert code == 0
    assert "usage" in output
