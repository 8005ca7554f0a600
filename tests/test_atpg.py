import gzip
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ATPG = os.path.join(ROOT, "scripts", "atpg")
CASES = os.path.join(ROOT, "tests", "cases", "atpg")
PYTHON = sys.executable

sys.path.insert(0, ATPG)


@pytest.fixture(scope="session")
def faultsim(tmp_path_factory):
    binary = str(tmp_path_factory.mktemp("faultsim") / "faultsim")
    subprocess.run(["g++", "-O2", "-std=c++17", "-pthread", "-o", binary, os.path.join(ATPG, "faultsim.cpp")],
                   check=True)
    return binary


def run_atpg(faultsim, case, out, seed=1):
    result = subprocess.run([PYTHON, os.path.join(ATPG, "atpg.py"), "--netlist", os.path.join(CASES, f"{case}.v"),
                             "--chains", os.path.join(CASES, f"{case}_chains.txt"), "--out", str(out),
                             "--faultsim", faultsim, "--threads", "2", "--seed", str(seed), "--random-blocks", "4"],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    classes = {}
    with gzip.open(os.path.join(out, "faults.txt.gz"), "rt") as faults:
        for line in faults:
            if not line.startswith("#"):
                label, stuck, name = line.split()[:3]
                classes[f"{label} {stuck}"] = name
    return classes


@pytest.fixture(scope="session")
def results(faultsim, tmp_path_factory):
    found = {}
    for case in ("redundant", "reconvergent_xor", "clock_gate", "tie_cell", "black_box"):
        out = tmp_path_factory.mktemp(case)
        found[case] = (out, run_atpg(faultsim, case, out))
    return found


def test_cases_are_current():
    result = subprocess.run([PYTHON, os.path.join(CASES, "gen_atpg_cases.py"), "--check"], capture_output=True,
                            text=True)
    assert result.returncode == 0, result.stdout


EXPECTED = {
    "redundant": {
        "term_bc/X sa0": "redundant",
        "sum/C sa0": "redundant",
        "term_bc/X sa1": "detected_capture",
        "sum/X sa0": "detected_capture",
        "not_a/Y sa1": "detected_capture",
    },
    "reconvergent_xor": {
        "always_one/X sa1": "tied",
        "always_one/X sa0": "detected_capture",
        "copy_a/X sa0": "detected_capture",
        "flip_a/Y sa1": "detected_capture",
        "mix/X sa0": "detected_capture",
        "unmix/X sa1": "detected_capture",
    },
    "clock_gate": {
        "u_gate/GATE sa0": "detected_capture",
        "u_gate/GATE sa1": "detected_capture",
        "u_gate/SCE sa0": "detected_shift",
        "u_gate/SCE sa1": "detected_capture",
        "u_gate/CLK sa1": "detected_capture",
        "u_gate/GCLK sa0": "detected_capture",
        "gated_flop/RESET_B sa1": "detected_reset",
    },
    "tie_cell": {
        "tie_one/L_HI sa1": "tied",
        "and_tied/B sa1": "tied",
        "tie_one/L_HI sa0": "detected_capture",
        "spare_0_nand2/Y sa0": "spare",
        "spare_0_tielo/L_LO sa0": "spare",
    },
    "black_box": {
        "address_buffer/X sa0": "sram_shadow",
        "sram_and/A sa1": "sram_shadow",
        "plain_and/X sa0": "detected_capture",
        "plain_and/B sa1": "detected_capture",
    },
}


@pytest.mark.parametrize("case", sorted(EXPECTED))
def test_known_classes(results, case):
    _, classes = results[case]
    for fault, expected in EXPECTED[case].items():
        assert classes[fault] == expected, fault


def test_report_has_every_class(results):
    out, _ = results["tie_cell"]
    text = open(os.path.join(out, "report.txt")).read()
    for row in ("detected by capture patterns", "detected by shift patterns", "detected by reset patterns", "tied",
                "blocked by the test set-up", "unused", "spare cells", "SRAM shadow", "redundant", "aborted",
                "not detected", "fault coverage = detected / all faults", "spares excluded", "spares included",
                "tester time at 25 MHz shift"):
        assert row in text, row
    spare_row = [line for line in text.splitlines() if line.strip().startswith("spare cells")][0]
    assert spare_row.split()[-2:] == ["8", "6"]


def test_inverted_clock_stops_the_run(faultsim, tmp_path):
    result = subprocess.run([PYTHON, os.path.join(ATPG, "atpg.py"), "--netlist", os.path.join(CASES, "odd_clock.v"),
                             "--chains", os.path.join(CASES, "odd_clock_chains.txt"), "--out", str(tmp_path),
                             "--faultsim", faultsim], capture_output=True, text=True, timeout=300)
    assert result.returncode != 0
    assert "1 clock pins see clk inverted, e.g. ['falling_flop']" in result.stderr
    assert not os.path.exists(tmp_path / "patterns.txt")


def test_detected_sites_name_nets(results):
    out, classes = results["redundant"]
    lines = [line.split() for line in open(os.path.join(out, "detected_sites.txt")) if not line.startswith("#")]
    assert lines
    for net, stuck, label, pattern, kind in lines:
        assert classes[f"{label} {stuck}"] == f"detected_{kind}"


def test_pattern_file_format(results):
    out, _ = results["clock_gate"]
    lines = open(os.path.join(out, "patterns.txt")).read().splitlines()
    assert lines[0] == "nacre-scan-patterns 1"
    body = [line for line in lines if not line.startswith("#")]
    assert body[1].startswith("netlist clock_gate.v sha256 ")
    assert body[2] == "chains 8"
    assert body[3] == "chain 0 length 1 in vin_data[0] out vout_data[0]"
    assert body[11].startswith("setup test_mode=1 scan_en=1 rst_n=1")
    assert body[12] == "pattern 0 shift"
    first = body[12:body.index("end") + 1]
    assert [line.split()[0] for line in first] == ["pattern"] + ["load"] * 8 + ["force", "measure", "pulse"] + \
        ["unload"] * 8 + ["end"]
    assert "scan_en=1" in first[9]


def test_same_seed_same_patterns(faultsim, results, tmp_path):
    out, _ = results["redundant"]
    run_atpg(faultsim, "redundant", tmp_path)
    assert open(os.path.join(out, "patterns.txt")).read() == open(tmp_path / "patterns.txt").read()


def selftest(faultsim, out, case, work, *extra, patterns=None):
    return subprocess.run([PYTHON, os.path.join(ATPG, "selftest.py"), "--netlist", os.path.join(CASES, f"{case}.v"),
                           "--chains", os.path.join(CASES, f"{case}_chains.txt"),
                           "--patterns", patterns or os.path.join(out, "patterns.txt"),
                           "--faults", os.path.join(out, "faults.txt.gz"), "--faultsim", faultsim,
                           "--work", str(work), *extra], capture_output=True, text=True, timeout=300)


def test_selftest_sees_an_injected_fault(faultsim, results, tmp_path):
    out, _ = results["reconvergent_xor"]
    result = selftest(faultsim, out, "reconvergent_xor", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "selftest: PASS" in result.stdout


def test_selftest_fails_on_a_tied_site(faultsim, results, tmp_path):
    out, _ = results["tie_cell"]
    # The pin is already tied high, so the copy behaves as the netlist does.
    result = selftest(faultsim, out, "tie_cell", tmp_path, "--site", "and_tied/B:1")
    assert result.returncode == 1
    assert "the injected fault is not seen" in result.stdout


def test_selftest_fails_on_wrong_responses(faultsim, results, tmp_path):
    out, _ = results["clock_gate"]
    lines = open(os.path.join(out, "patterns.txt")).read().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("unload 2 "):
            bit = line[-1]
            if bit in "01":
                lines[number] = line[:-1] + ("1" if bit == "0" else "0")
                break
    tampered = tmp_path / "patterns.txt"
    tampered.write_text("\n".join(lines) + "\n")
    result = selftest(faultsim, out, "clock_gate", tmp_path, patterns=str(tampered))
    assert result.returncode == 1
    assert "the unchanged netlist mismatches" in result.stdout
