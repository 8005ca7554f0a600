import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_flow_logs.py")
BAD_LOGS = os.path.join(ROOT, "tests", "cases", "flow_logs_bad")
SUPPLIES = ("VDD", "VSS", "IOVDD", "IOVSS")


def check(folder):
    result = subprocess.run([sys.executable, SCRIPT, str(folder)], capture_output=True, text=True, timeout=60,
                            cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def items(output, verdict):
    return {match.group(1) for match in re.finditer(rf"^{verdict} ([^:]+):", output, re.MULTILINE)}


def edit(path, drop=(), text=None):
    if text is None:
        lines = path.read_text().splitlines(keepends=True)
        text = "".join(line for line in lines if not any(marker in line for marker in drop))
    path.write_text(text)


# The bad case with each fault taken out again.
def repaired(tmp_path):
    folder = tmp_path / "logs"
    shutil.copytree(BAD_LOGS, folder)
    edit(folder / "2_1_floorplan.log", drop=["Warning:"])
    edit(folder / "3_3_place_gp.log", drop=["[WARNING STA-"])
    edit(folder / "3_5_place_dp.log", drop=["DPL-0005", " overlaps "])
    edit(folder / "3_6_place_def.log",
         text="".join(f"[INFO PSM-0040] All shapes on net {net} are connected.\n" for net in SUPPLIES)
         + "Placement check_setup names\nWarning: There is 1 unconstrained endpoint.\n  vout_clk\n")
    return folder


def test_bad_logs_fail():
    code, output = check(BAD_LOGS)
    assert code == 1, output
    assert items(output, "FAIL") == {"errors", "unmatched", "unconstrained", "placement", "supplies"}
    assert "unconstrained endpoint spi_miso; unconstrained endpoint u_core.u_vin.valid_q/D" in output
    assert "unconstrained endpoint vout_clk" not in output
    assert "port 'vin_valid' not found" in output
    assert "Overlap check failed (2), first u_core.u_lb1.u_macro" in output
    assert "Unconnected instance u_core.u_lb1.u_macro/VDD" in output


def test_repaired_logs_pass(tmp_path):
    code, output = check(repaired(tmp_path))
    assert code == 0, output
    assert not items(output, "FAIL")
    assert items(output, "PASS") == {"logs", "errors", "unmatched", "unconstrained", "placement", "supplies"}


def test_missing_log_fails(tmp_path):
    folder = repaired(tmp_path)
    os.remove(folder / "3_6_place_def.log")
    code, output = check(folder)
    assert code == 1
    assert items(output, "FAIL") == {"logs", "unconstrained"}
    assert "3_6_place_def.log cannot be read" in output


def test_missing_timing_setup_section_fails(tmp_path):
    folder = repaired(tmp_path)
    edit(folder / "2_1_floorplan.log", drop=["check_setup"])
    code, output = check(folder)
    assert code == 1
    assert items(output, "FAIL") == {"unconstrained"}


def test_missing_placement_check_fails(tmp_path):
    folder = repaired(tmp_path)
    edit(folder / "3_5_place_dp.log", drop=["FLW-0012"])
    code, output = check(folder)
    assert code == 1
    assert items(output, "FAIL") == {"placement"}


def test_spare_clock_pins_counted_apart(tmp_path):
    folder = repaired(tmp_path)
    with open(folder / "3_6_place_def.log", "a") as log:
        log.write("Warning: There are 2 unclocked register/latch pins.\n  spare_0_flop_a/CLK\n  spare_0_flop_b/CLK\n")
    code, output = check(folder)
    assert code == 0, output
    assert "PASS spares: 2 spare flop clock pins" in output


def test_unclocked_register_fails(tmp_path):
    folder = repaired(tmp_path)
    with open(folder / "3_6_place_def.log", "a") as log:
        log.write("Warning: There are 2 unclocked register/latch pins.\n  spare_0_flop_a/CLK\n"
                  "  u_core.u_vin.in_frame/CLK\n")
    code, output = check(folder)
    assert code == 1, output
    assert "no constraint u_core.u_vin.in_frame/CLK" in output
    assert "spare_0_flop_a" not in output.split("FAIL unconstrained")[1].splitlines()[0]
