import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "eco", "revb_chains.py")
CHAINS = """chain 1 in _00657_
  u_core.u_vout.line_open$_DFFE_PP0P_ pad_clk.u_cell/p2c
  u_core.u_vout.ev_frame$_DFF_PP0_ pad_clk.u_cell/p2c
  u_core.u_vout.phase\\[0\\]$_DFF_PP0_ pad_clk.u_cell/p2c
end chain 1 length 3 out u_core.u_scan_mux1.u_cell/A1
"""


def run(tmp_path, text):
    source, target = tmp_path / "in.txt", tmp_path / "out.txt"
    source.write_text(text)
    result = subprocess.run([sys.executable, SCRIPT, str(source), str(target)], capture_output=True, text=True)
    return result, target


def test_polarity_goes_ahead_of_phase(tmp_path):
    result, target = run(tmp_path, CHAINS)
    assert result.returncode == 0, result.stderr
    names = [line.split()[0] for line in target.read_text().splitlines() if line.startswith("  ")]
    assert names == ["u_core.u_vout.line_open$_DFFE_PP0P_", "u_core.u_vout.ev_frame$_DFF_PP0_", "spare_8_flop_a",
                     "u_core.u_vout.phase\\[0\\]$_DFF_PP0_"]
    assert target.read_text().splitlines()[-1] == "end chain 1 length 4 out u_core.u_scan_mux1.u_cell/A1"


def test_second_insertion_fails(tmp_path):
    result, target = run(tmp_path, CHAINS)
    again, _ = run(tmp_path, target.read_text())
    assert again.returncode != 0


def test_chain_without_the_pair_fails(tmp_path):
    result, _ = run(tmp_path, CHAINS.replace("ev_frame", "out_pop"))
    assert result.returncode != 0


def test_chain_without_closing_line_fails(tmp_path):
    result, _ = run(tmp_path, "\n".join(CHAINS.splitlines()[:-1]) + "\n")
    assert result.returncode != 0
