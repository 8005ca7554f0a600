import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "sram_power")


def case(name):
    return os.path.join(CASES, name)


def run(log, lib=None):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "sram_power.py"), str(log),
                             "--lib", str(lib or case("sram.lib"))],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, name, old, new):
    text = open(case(name)).read()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


# COUNTS
def test_counts_inside_window():
    code, output = run(case("workload.log"))
    assert code == 0, output
    assert "window 1000 to 2000 ns (1000 ns)" in output
    rows = {line.split()[0]: line.split()[1:] for line in output.splitlines() if line.startswith("u_core.")}
    assert rows["u_core.u_hist"] == ["3", "2", "0", "1000", "30.0000", "40.0000", "0.1700"]
    assert rows["u_core.u_lb0"] == ["1", "1", "3", "1000", "30.0000", "40.0000", "0.0960"]
    assert rows["u_core.u_lut"] == ["0", "0", "0", "1000", "30.0000", "40.0000", "0.0000"]
    assert "busiest u_core.u_hist: 0.1700 mW" in output
    assert "[power] macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.17" in output


# BAD LOGS
def test_cut_run_fails():
    code, output = run(case("cut_workload.log"))
    assert code == 1
    assert "did not end with BENCH PASS" in output


def test_unread_access_line_fails(tmp_path):
    log = edited(tmp_path, "workload.log", "u_lb0.u_access A 011", "u_lb0.u_access A 0x1")
    code, output = run(log)
    assert code == 1
    assert "cannot read line 12" in output


def test_missing_window_end_fails(tmp_path):
    log = edited(tmp_path, "workload.log", "FIGURE power_end_ns 2000\n", "")
    code, output = run(log)
    assert code == 1
    assert "printed no power_end_ns" in output


def test_unbound_monitor_fails(tmp_path):
    log = tmp_path / "workload.log"
    log.write_text("FIGURE power_start_ns 1000\nFIGURE power_end_ns 2000\nBENCH PASS\n")
    code, output = run(log)
    assert code == 1
    assert "no SRAM_MONITOR line" in output


def test_missing_log_fails(tmp_path):
    code, output = run(tmp_path / "none.log")
    assert code == 1
    assert "cannot read the simulation log" in output


# BAD LIBERTY
def test_uncovered_enables_fail():
    code, output = run(case("workload.log"), case("gap_sram.lib"))
    assert code == 1
    assert "no condition of A_CLK holds for A_MEN=0 A_WEN=0 A_REN=1" in output


def test_table_energy_fails(tmp_path):
    lib = edited(tmp_path, "sram.lib", 'rise_power ("scalar") { values (30.0); }',
                 'rise_power ("energy_template") { index_1 ("0.1, 0.2"); values ("30.0, 31.0"); }')
    code, output = run(case("workload.log"), lib)
    assert code == 1
    assert "rise_power is not one scalar value" in output


def test_missing_liberty_fails(tmp_path):
    code, output = run(case("workload.log"), tmp_path / "none.lib")
    assert code == 1
    assert "cannot read the Liberty" in output
