import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "clock_gating.py")
CASES = os.path.join(ROOT, "tests", "cases")
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable


def run(netlist):
    result = subprocess.run([PYTHON, SCRIPT, str(netlist)], capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def items(output, verdict):
    return {match.group(1) for match in re.finditer(rf"^{verdict} ([^:]+):", output, re.MULTILINE)}


def case(name):
    return os.path.join(CASES, name)


def edited(tmp_path, old, new):
    text = open(case("clock_gating_good.v")).read()
    assert old in text
    netlist = tmp_path / "edited.v"
    netlist.write_text(text.replace(old, new, 1))
    return netlist


def test_good_netlist_gives_share_by_unit():
    code, output = run(case("clock_gating_good.v"))
    assert code == 0, output
    assert items(output, "PASS") == {"input", "clocks"}
    assert re.search(r"^u_core\.u_a\s+3\s+2\s+66\.7%$", output, re.MULTILINE)
    assert re.search(r"^u_core\.u_b\s+2\s+1\s+50\.0%$", output, re.MULTILINE)
    assert re.search(r"^total\s+8\s+3\s+37\.5%$", output, re.MULTILINE)
    assert "UNGATED u_core.u_b sample: 1 on pclk or clk by u_core.u_clkrst.u_pixel_clock_mux" in output
    assert "UNGATED u_core.u_c falling: 1 on clk inverted" in output
    assert "UNGATED u_core.u_c slow: 1 on register u_core.u_c.divide" in output
    assert "GATED u_core.u_a data: 2 on clk through u_data_gate" in output


# A clock gated by a plain NAND cannot be traced to a clock gate or a port.
def test_bad_netlist_fails_on_logic_in_clock():
    code, output = run(case("clock_gating_bad.v"))
    assert code == 1, output
    assert items(output, "FAIL") == {"clocks"}
    assert "u_core.u_c.falling: the clock net strobe_clk is driven by sg13g2_nand2_1 strobe_gate" in output
    assert "UNGATED" not in output


def test_fails_on_unparsed_line(tmp_path):
    netlist = edited(tmp_path, "  assign q = ", "  always @(posedge clk) q <= ")
    code, output = run(netlist)
    assert code == 1
    assert items(output, "FAIL") == {"input"}
    assert "cannot be read" in output
    assert "always @(posedge clk)" in output


def test_fails_on_connection_by_position(tmp_path):
    netlist = edited(tmp_path, "    .A(clk_core),\n    .X(clk_tree)\n", "    clk_core, clk_tree\n")
    code, output = run(netlist)
    assert code == 1
    assert "connection by position" in output


def test_fails_on_undriven_clock(tmp_path):
    netlist = edited(tmp_path, "    .X(clk_tree)\n", "    .X(clk_spare)\n")
    code, output = run(netlist)
    assert code == 1
    assert items(output, "FAIL") == {"clocks"}
    assert "clock net clk_tree has no driver" in output


def test_fails_on_constant_clock(tmp_path):
    netlist = edited(tmp_path, "    .CLK(\\u_core.u_c.divide ),", "    .CLK(1'b0),")
    code, output = run(netlist)
    assert code == 1
    assert "u_core.u_c.slow: the clock is tied to 1'b0" in output


def test_fails_on_foreign_cell(tmp_path):
    netlist = edited(tmp_path, "sg13g2_buf_4 clock_buffer", "clock_tree_buffer clock_buffer")
    code, output = run(netlist)
    assert code == 1
    assert "cell clock_tree_buffer is not from the kit" in output


def test_fails_on_empty_netlist(tmp_path):
    netlist = tmp_path / "empty.v"
    netlist.write_text("// nothing\n")
    code, output = run(netlist)
    assert code == 1
    assert "FAIL input: the netlist is empty" in output


def test_fails_without_registers(tmp_path):
    netlist = tmp_path / "bare.v"
    netlist.write_text("module bare(a, y);\n  input a;\n  output y;\n  sg13g2_inv_1 u_inv (\n    .A(a),\n    .Y(y)\n  );\n"
                       "endmodule\n")
    code, output = run(netlist)
    assert code == 1
    assert items(output, "FAIL") == {"registers"}


def test_fails_on_truncated_netlist(tmp_path):
    text = open(case("clock_gating_good.v")).read()
    netlist = tmp_path / "cut.v"
    netlist.write_text(text[:len(text) // 2])
    code, output = run(netlist)
    assert code == 1
    assert items(output, "FAIL") == {"input"}


def test_fails_on_missing_netlist(tmp_path):
    code, output = run(tmp_path / "none.v")
    assert code == 1
    assert items(output, "FAIL") == {"input"}


SPARE_ISLAND = """  wire spare_0_low;
  wire spare_0_high;
  sg13g2_tielo spare_0_tielo (
    .L_LO(spare_0_low)
  );
  sg13g2_tiehi spare_0_tiehi (
    .L_HI(spare_0_high)
  );
  sg13g2_sdfrbpq_1 spare_0_flop_a (
    .CLK(CLOCK),
    .D(spare_0_low),
    .RESET_B(spare_0_high),
    .SCD(spare_0_low),
    .SCE(spare_0_low),
    .Q()
  );
endmodule"""


def test_spare_flop_with_tied_clock_is_reported_as_spare(tmp_path):
    netlist = edited(tmp_path, "endmodule", SPARE_ISLAND.replace("CLOCK", "spare_0_low"))
    code, output = run(netlist)
    assert code == 0, output
    assert items(output, "PASS") == {"input", "clocks", "spares"}
    assert "PASS clocks: every one of 8 registers traced" in output
    assert "PASS spares: 1 spare registers with a tied clock, left out of the table (spare_0_flop_a)" in output
    assert re.search(r"^total\s+8\s+3\s+37\.5%$", output, re.MULTILINE)


def test_spare_flop_in_use_is_counted(tmp_path):
    netlist = edited(tmp_path, "endmodule", SPARE_ISLAND.replace("CLOCK", "clk_tree"))
    code, output = run(netlist)
    assert code == 0, output
    assert "spares" not in items(output, "PASS")
    assert re.search(r"^total\s+9\s+3\s+33\.3%$", output, re.MULTILINE)


def test_fails_on_tied_clock_of_other_register(tmp_path):
    netlist = edited(tmp_path, "endmodule",
                     SPARE_ISLAND.replace("CLOCK", "spare_0_low").replace("spare_0_flop_a", "loose_flop"))
    code, output = run(netlist)
    assert code == 1
    assert items(output, "FAIL") == {"clocks"}
    assert "loose_flop: the clock net spare_0_low is driven by sg13g2_tielo spare_0_tielo" in output
