import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "tests" / "atpg" / "slow_cell.py"


def path_report(name, slack, arrival, start="reg_a", end="reg_b"):
    return (f"== {name}\n"
            f"Startpoint: {start}\nEndpoint: {end}\n"
            f"   0.1000    0.1000 ^ {start}/CLK (dff)\n"
            f"   0.2000    0.3000 ^ {start}/Q (dff)\n"
            f"   0.0000    0.3000 ^ cell_x/A (nor2)\n"
            f"   0.1000    {arrival:.4f} ^ cell_x/Y (nor2)\n"
            f"   {arrival:.4f}   data arrival time\n"
            f"  -0.3000    5.0000   library setup time\n"
            f"   {slack:.4f}   slack (MET)\n")


def write_report(tmp_path, latest=True):
    text = (path_report("constrained cell_x/Y", 4.0, 1.0) + path_report("bare", 4.5, 1.0)
            + path_report("fastest", 4.6, 0.8))
    if latest:
        text += "== latest\nlatest required 7.0000 ns at reg_c\n"
    text += "== chosen\nsite cell_x/Y pattern 3 net n1 fault str\n"
    (tmp_path / "path.txt").write_text(text)
    (tmp_path / "in.sdf").write_text("(CELL\n (CELLTYPE \"nor2\")\n (INSTANCE cell_x)\n"
                                      " (DELAY (ABSOLUTE (IOPATH A Y (0.1:0.1:0.1) (0.2:0.2:0.2))))\n)\n")


def run(tmp_path):
    return subprocess.run([sys.executable, str(SCRIPT), "edit", str(tmp_path / "path.txt"), str(tmp_path / "in.sdf"),
                           str(tmp_path / "out.sdf")], capture_output=True, text=True)


def test_late_capture_adds_to_the_increase(tmp_path):
    write_report(tmp_path)
    process = run(tmp_path)
    assert process.returncode == 0, process.stderr
    # margin 4.5 + 0.3, spread 0.2, capture 7.0 - (1.0 + 4.5) = 1.5, extra 0.2
    assert "increase: 6.7000 ns" in process.stdout
    assert "capture 1.5000 ns" in process.stdout
    assert "(6.8000:6.8000:6.8000)" in (tmp_path / "out.sdf").read_text()


def test_missing_latest_capture_fails(tmp_path):
    write_report(tmp_path, latest=False)
    process = run(tmp_path)
    assert process.returncode == 1
    assert "no latest required time" in process.stderr
