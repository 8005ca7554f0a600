import os
import subprocess
import sys

import pytest

db = pytest.importorskip("klayout.db")

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "layer_diff.py")
METAL1, VIA3, METAL5_FILL = (8, 0), (49, 0), (67, 22)


def write_gds(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    leaf = layout.create_cell("leaf")
    leaf.shapes(layout.layer(*METAL1)).insert(db.Box(0, 0, 200, 200))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(1000, 0)))
    for (layer, datatype), box in shapes:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
    layout.write(str(path))


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *map(str, args)], capture_output=True, text=True)


@pytest.fixture
def pair(tmp_path):
    base = [(METAL1, (0, 0, 500, 160)), (METAL5_FILL, (0, 0, 1000, 1000))]
    old, new = tmp_path / "old.gds", tmp_path / "new.gds"
    write_gds(old, base)
    write_gds(new, base + [(VIA3, (0, 0, 190, 190))])
    return old, new


def test_same_file_has_no_change(pair):
    old, _ = pair
    result = run(old, old, "--expect", "")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "layers changed: 0" in result.stdout


def test_one_layer_found(pair):
    old, new = pair
    result = run(old, new, "--expect", "Via3")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "layers changed: 1 (Via3)" in result.stdout


def test_wrong_expectation_fails(pair):
    old, new = pair
    assert run(old, new, "--expect", "Metal1").returncode == 1


def test_layer_outside_allowed_fails(pair):
    old, new = pair
    assert run(old, new, "--allow", "Metal1,Via1").returncode == 1
    assert run(old, new, "--allow", "Metal1,Via3").returncode == 0


def test_missing_file_fails(pair, tmp_path):
    old, _ = pair
    result = run(old, tmp_path / "missing.gds")
    assert result.returncode != 0
    assert "does not exist" in result.stderr
