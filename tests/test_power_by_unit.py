import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

NETLIST = """module nacre_top (clk, a, y);
 input clk;
 input a;
 output y;
 wire \\u_core.u_tone.level ;
 wire _001_;
 wire clknet_0_clk;
 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_dfrbpq_1 \\u_core.u_tone.level_reg  (.CLK(clknet_0_clk),
    .D(_001_),
    .Q(\\u_core.u_tone.level ));
 sg13g2_inv_1 _100_ (.A(a),
    .Y(_001_));
 sg13g2_buf_1 rebuffer1 (.A(\\u_core.u_tone.level ),
    .X(y));
 RM_IHPSG13_1P_512x32_c2_bm_bist \\u_core.u_lb0.u_macro  (.A_CLK(clknet_0_clk),
    .A_DIN({_002_,
    _003_}));
endmodule
"""

ROWS = [
    ("clkbuf_0_clk", "sg13g2_buf_8", 1e-4, 2e-4, 0.0, 3e-4),
    ("u_core.u_tone.level_reg", "sg13g2_dfrbpq_1", 2e-4, 0.0, 0.0, 2e-4),
    ("_100_", "sg13g2_inv_1", 1e-4, 1e-4, 0.0, 2e-4),
    ("rebuffer1", "sg13g2_buf_1", 1e-4, 0.0, 0.0, 1e-4),
    ("u_core.u_lb0.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist", 1e-4, 0.0, 0.0, 1e-4),
    ("FILLER_0_0", "sg13g2_fill_1", 0.0, 0.0, 0.0, 0.0),
]


def make_run(tmp_path, rows=ROWS, power_mw=1.9, extra=""):
    (tmp_path / "run" / "power").mkdir(parents=True)
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    lines += ["\t".join(str(field) for field in row) for row in rows]
    (tmp_path / "run" / "power" / "instances.tsv").write_text("\n".join(lines) + "\n" + extra)
    (tmp_path / "run" / "report.json").write_text(json.dumps({"figures": {"power_mw": power_mw}}))
    (tmp_path / "final.v").write_text(NETLIST)
    (tmp_path / "nacre.toml").write_text("[power]\nmacro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 1.0\n")
    return tmp_path


def run(tmp_path, netlist="final.v"):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "power_by_unit.py"), str(tmp_path / "run"),
                             "--netlist", str(tmp_path / netlist), "--config", str(tmp_path / "nacre.toml")],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def row(output, label):
    return next(line.split() for line in output.splitlines() if line.startswith(label + " "))


# SUMS
def test_units_from_names_and_netlist(tmp_path):
    code, output = run(make_run(tmp_path))
    assert code == 0, output
    assert row(output, "u_tone")[1:2] + row(output, "u_tone")[-2:] == ["3", "0.500", "26.3"]
    assert row(output, "u_lb0")[-3:] == ["1.000", "1.100", "57.9"]
    assert row(output, "clock tree")[2] == "1"
    assert "unassigned" not in output


def test_total_against_the_run(tmp_path):
    code, output = run(make_run(tmp_path, power_mw=2.5))
    assert code == 1
    assert "from the run's power_mw" in output


# BAD INPUTS
def test_unparsed_power_line_fails(tmp_path):
    code, output = run(make_run(tmp_path, extra="_101_\tsg13g2_inv_1\t1e-4\tnan-ish\t0\t1e-4\n"))
    assert code == 1
    assert "instances.tsv:8: cannot read" in output


def test_short_power_line_fails(tmp_path):
    code, output = run(make_run(tmp_path, extra="_101_\tsg13g2_inv_1\t1e-4\n"))
    assert code == 1
    assert "cannot read" in output


def test_missing_netlist_fails(tmp_path):
    code, output = run(make_run(tmp_path), netlist="absent.v")
    assert code == 1
    assert "absent.v is missing" in output


def test_missing_report_fails(tmp_path):
    make_run(tmp_path)
    (tmp_path / "run" / "report.json").unlink()
    code, output = run(tmp_path)
    assert code == 1
    assert "report.json is missing" in output


def test_instance_outside_the_netlist_fails(tmp_path):
    code, output = run(make_run(tmp_path, rows=ROWS + [("_999_", "sg13g2_inv_1", 0.0, 0.0, 0.0, 0.0)]))
    assert code == 1
    assert "_999_ (sg13g2_inv_1) has power but is not in the netlist" in output


def test_unreadable_netlist_statement_fails(tmp_path):
    make_run(tmp_path)
    (tmp_path / "bad.v").write_text(NETLIST.replace(" sg13g2_inv_1 _100_ (.A(a),", " sg13g2_inv_1 _100_ .A(a),"))
    code, output = run(tmp_path, netlist="bad.v")
    assert code == 1
    assert "cannot read" in output
