import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
CASES = os.path.join(ROOT, "tests", "cases")
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable
DECKS = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")


def antenna(out, mode, environment=None):
    result = subprocess.run([os.path.join(SCRIPTS, "antenna_strict.sh"), os.path.join(CASES, "antenna_case.gds"),
                             str(out), mode], capture_output=True, text=True, timeout=600,
                            env={**os.environ, **(environment or {})})
    return result.returncode, result.stdout + result.stderr


def summary(name):
    result = subprocess.run([PYTHON, os.path.join(SCRIPTS, "antenna_summary.py"), os.path.join(CASES, name)],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


# STRICT DECK
def test_strict_deck_marks_gates_joined_above_their_wire(tmp_path):
    code, output = antenna(tmp_path, "strict")
    assert code == 1, output
    assert "2 gates marked, 1 failing, 1 as notes (metal ratio at most 1.1 times its limit)" in output
    assert "FAIL gate (0.900, 0.000) to (1.100, 1.000) um, 0.200 um2: Ant.b from Metal1, ratio 300.4" in output
    assert "NOTE gate (0.900, 10.000) to (1.100, 11.000) um, 0.200 um2: Ant.b from Metal1, ratio 209.4" in output
    assert "(0.900, 20.000)" not in output


def test_kit_deck_passes_gates_with_a_driver_on_any_layer(tmp_path):
    code, output = antenna(tmp_path, "plain")
    assert code == 0, output
    assert "0 markers" in output


def test_strict_deck_stops_when_an_edit_does_not_apply(tmp_path):
    kit = os.path.join(os.environ["PDK_ROOT"], DECKS)
    fake = tmp_path / "pdk"
    os.makedirs(fake / DECKS)
    with open(os.path.join(kit, "antenna.drc")) as handle:
        deck = handle.read()
    assert "area(d) > 0.16 ? 1 : 0" in deck
    with open(fake / DECKS / "antenna.drc", "w") as handle:
        handle.write(deck.replace("area(d) > 0.16 ? 1 : 0", "area(d) >= 0.16 ? 1 : 0"))
    shutil.copy(os.path.join(kit, "sg13g2_tech_default.json"), fake / DECKS)
    code, output = antenna(tmp_path / "out", "strict", {"PDK_ROOT": str(fake)})
    assert code == 1, output
    assert "edit did not apply, 0 lines with: \"put('has_diode', 0)\"" in output
    assert not (tmp_path / "out" / "strict.lyrdb").exists()


# SUMMARY
def test_summary_fails_on_truncated_report():
    code, output = summary("antenna_truncated.lyrdb")
    assert code == 1
    assert "FAIL input: cannot read" in output


def test_summary_fails_on_unparsed_value():
    code, output = summary("antenna_unparsed.lyrdb")
    assert code == 1
    assert "unparsed value in Ant.b_Metal1" in output


def test_summary_fails_on_missing_report():
    code, output = summary("none.lyrdb")
    assert code == 1
    assert "FAIL input" in output
