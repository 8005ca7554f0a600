import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(folder):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "worst_paths.py"), folder],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_worst_paths_fails_on_cut_report():
    code, output = run(os.path.join(ROOT, "tests", "cases", "worst_paths_bad"))
    assert code == 1
    assert "the last path has no slack line" in output


def test_worst_paths_fails_without_reports(tmp_path):
    code, output = run(str(tmp_path))
    assert code == 1
    assert "no such report" in output
