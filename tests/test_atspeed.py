import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "atspeed"
SCRIPT = ROOT / "scripts" / "atspeed" / "untimed_list.py"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def test_list_matches(tmp_path):
    written = tmp_path / "list.txt"
    result = run("--log", CASES / "untimed.log", "--write", written, "--committed", CASES / "untimed.txt",
                 "--masks", CASES / "untimed.txt")
    assert result.returncode == 0, result.stdout
    assert "2 outputs, 2 registers, 1 shift-only" in result.stdout
    names = [line for line in written.read_text().splitlines() if not line.startswith("#")]
    assert sorted(names) == sorted(
        line for line in (CASES / "untimed.txt").read_text().splitlines() if not line.startswith("#"))


def test_missing_mask_fails(tmp_path):
    masks = tmp_path / "masks.txt"
    masks.write_text("spi_miso\nvout_data[0]\nu_core.u_spi.shift_in[0]$_DFF_PP0_\n")
    result = run("--log", CASES / "untimed.log", "--masks", masks)
    assert result.returncode == 1
    assert "sample_data[0]$_DFF_P_ is in timing only" in result.stdout


def test_extra_mask_fails(tmp_path):
    masks = tmp_path / "masks.txt"
    masks.write_text((CASES / "untimed.txt").read_text() + "u_core.u_window.window[0]$_DFF_P_\n")
    result = run("--log", CASES / "untimed.log", "--masks", masks)
    assert result.returncode == 1


def test_count_mismatch_fails(tmp_path):
    log = tmp_path / "untimed.log"
    log.write_text((CASES / "untimed.log").read_text().replace("There are 3", "There are 4"))
    result = run("--log", log)
    assert result.returncode == 1
    assert "4 unconstrained endpoints announced, 3 listed" in result.stdout


def test_missing_section_fails(tmp_path):
    log = tmp_path / "untimed.log"
    log.write_text("\n".join(line for line in (CASES / "untimed.log").read_text().splitlines()
                             if "endpoints end" not in line))
    result = run("--log", log)
    assert result.returncode == 1


def test_unparsed_line_fails(tmp_path):
    log = tmp_path / "untimed.log"
    log.write_text((CASES / "untimed.log").read_text().replace("  u_core.u_spi", "Error: u_core.u_spi"))
    result = run("--log", log)
    assert result.returncode == 1
    assert "unparsed endpoint line" in result.stdout


# SPEED GRADES

def make(*args):
    return subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), *args], capture_output=True, text=True,
                          timeout=60)


def test_grade_sets_constraints_and_spacing():
    show = ("atspeed-show: ; @echo $(ATSPEED_SDC) $(ATSPEED_PERIOD_PS) $(PATTERN_ATSPEED_SPACING) "
            "$(PATTERN_EARLY_UNLOAD_NS)")
    for grade, expected in (("", "constraints/atspeed.sdc 8510 8.510 26.235"),
                            ("135", "constraints/grade135/atspeed.sdc 7407 7.407 27.890")):
        result = make(f"ATSPEED_GRADE={grade}", "--eval", show, "atspeed-show")
        assert result.returncode == 0, result.stderr
        assert result.stdout.strip() == expected


def test_grade_without_constraints_fails(tmp_path):
    result = make("ATSPEED_GRADE=99", f"PATTERN_SIM_DIR={tmp_path}", "pattern-atspeed-all")
    assert result.returncode != 0
    assert "pattern-atspeed-all: no at-speed constraints constraints/grade99/atspeed.sdc" in result.stdout
    assert not any(tmp_path.iterdir())
