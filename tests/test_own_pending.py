import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "own_pending.py"


def run(tmp_path, results, pending, key="grade135:bench-cases"):
    (tmp_path / "results.txt").write_text(results)
    (tmp_path / "pending").write_text(pending)
    process = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "results.txt"), "--key", key,
                              "--pending", str(tmp_path / "pending")], capture_output=True, text=True)
    return process.returncode, process.stdout


ROW = "grade135:bench-cases:short_last_line  margin too large for the case\n"


def test_listed_failure_is_open(tmp_path):
    code, output = run(tmp_path, "short_last_line   40 s  failed: BENCH FAIL\nflush_latency   30 s  passed\n", ROW)
    assert code == 0
    assert "open: grade135:bench-cases:short_last_line" in output


def test_unlisted_failure_fails(tmp_path):
    code, output = run(tmp_path, "short_last_line   40 s  failed: x\nflush_latency   30 s  failed: y\n", ROW)
    assert code == 1
    assert "flush_latency failed and has no row" in output


def test_row_of_a_passed_run_fails(tmp_path):
    code, output = run(tmp_path, "short_last_line   40 s  passed\n", ROW)
    assert code == 1
    assert "but short_last_line passed" in output


def test_row_without_run_fails(tmp_path):
    code, output = run(tmp_path, "flush_latency   30 s  passed\n", ROW)
    assert code == 1
    assert "names no run" in output


def test_bench_log_names(tmp_path):
    code, output = run(tmp_path, "test=overflow,period_ns=7.407,pclk_period_ns=41.667    6 s  failed (exit 1): x\n",
                       "grade135:bench-probes:overflow  corner not reached\n", key="grade135:bench-probes")
    assert code == 0


def test_unparsed_or_empty_results_fail(tmp_path):
    assert run(tmp_path, "garbage\n", ROW)[0] == 1
    assert run(tmp_path, "\n", ROW)[0] == 1
