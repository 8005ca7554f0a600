import gzip
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ATPG = os.path.join(ROOT, "scripts", "atpg")
EXPORT = os.path.join(ROOT, "scripts", "atpg_export")
CASES = os.path.join(ROOT, "tests", "cases", "atpg_tools")
PYTHON = sys.executable
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
QUAIGH = os.environ.get("QUAIGH") or os.path.join(ROOT, "build", "tools", "quaigh", "bin", "quaigh")

LIBERTY = ["sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
           "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]
MODELS = ["sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_stdcell/verilog/sg13g2_udp.v",
          "sg13g2_io/verilog/sg13g2_io.v"]
HOLD = ["test_mode=1", "scan_en=0", "vin_pclk=0", "spi_sclk=0", "clk=0"]

sys.path.insert(0, ATPG)


def run(command, **options):
    return subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=ROOT, **options)


def export(case, folder, verilog=True):
    command = [PYTHON, os.path.join(EXPORT, "export_view.py"), os.path.join(CASES, f"{case}.v"),
               "--bench", str(folder / f"{case}.bench"), "--map", str(folder / f"{case}.map")]
    for path in LIBERTY:
        command += ["--liberty", os.path.join(KIT, path)]
    for hold in HOLD:
        command += ["--hold", hold]
    if verilog:
        command += ["--verilog", str(folder / f"{case}.cut.v"), "--verilog-clock", "clk"]
    return run(command)


def read_classes(path):
    classes = {}
    with gzip.open(path, "rt") as faults:
        for line in faults:
            if not line.startswith("#"):
                label, stuck, name = line.split()[:3]
                classes[f"{label} {stuck}"] = name
    return classes


def write_list(view, rows, path):
    # Hand patterns go through pattern_list.py as a quaigh file would.
    columns = [line.split("\t")[1] for line in open(view["map"]) if line.startswith("input\t")]
    test = str(path) + ".test"
    with open(test, "w") as out:
        for number, values in enumerate(rows, 1):
            unknown = [name for name in values if name not in columns]
            assert not unknown, unknown
            out.write(f"{number}: {''.join(str(values.get(name, 0)) for name in columns)}\n")
    result = run([PYTHON, os.path.join(EXPORT, "pattern_list.py"), "--map", view["map"], "--quaigh", test,
                  "-o", str(path)])
    assert result.returncode == 0, result.stdout + result.stderr
    return str(path)


def crosscheck(view, pattern_list, out, faults=None):
    return run([PYTHON, os.path.join(ATPG, "crosscheck.py"), "--netlist", os.path.join(CASES, "macro.v"),
                "--chains", os.path.join(CASES, "macro_chains.txt"), "--patterns", view["patterns"],
                "--faults", faults or view["faults"], "--pattern-list", pattern_list, "--faultsim", view["faultsim"],
                "--threads", "2", "--out", str(out)])


def class_row(report, name):
    line = next(line for line in report.splitlines() if line.split()[:1] == [name])
    return [int(word) for word in line.split()[1:]]


@pytest.fixture(scope="module")
def view(tmp_path_factory):
    folder = tmp_path_factory.mktemp("macro")
    faultsim = str(folder / "faultsim")
    subprocess.run(["g++", "-O2", "-std=c++17", "-pthread", "-o", faultsim, os.path.join(ATPG, "faultsim.cpp")],
                   check=True)
    result = run([PYTHON, os.path.join(ATPG, "atpg.py"), "--netlist", os.path.join(CASES, "macro.v"),
                  "--chains", os.path.join(CASES, "macro_chains.txt"), "--out", str(folder), "--faultsim", faultsim,
                  "--threads", "2", "--seed", "1", "--random-blocks", "4"])
    assert result.returncode == 0, result.stdout + result.stderr
    exported = export("macro", folder)
    assert exported.returncode == 0, exported.stdout + exported.stderr
    return {"folder": folder, "faultsim": faultsim, "faults": str(folder / "faults.txt.gz"),
            "patterns": str(folder / "patterns.txt"), "bench": str(folder / "macro.bench"),
            "verilog": str(folder / "macro.cut.v"), "map": str(folder / "macro.map"), "log": exported.stdout}


# CASES AND EXPORT

def test_cases_are_current():
    result = run([PYTHON, os.path.join(CASES, "gen_macro_cases.py"), "--check"])
    assert result.returncode == 0, result.stdout + result.stderr


def test_macro_outputs_are_named_inputs(view):
    rows = [line.rstrip("\n").split("\t") for line in open(view["map"]) if not line.startswith("#")]
    macro = [row for row in rows if row[3] == "macro"]
    assert [row[1] for row in macro] == [f"macro:u_macro/A_DOUT[{bit}]" for bit in range(31, -1, -1)]
    assert all(row[0] == "input" and row[4] == "u_macro" for row in macro)
    assert "macro outputs 32, 1 read by kept gates" in view["log"]
    bench = open(view["bench"]).read()
    assert "read = AND(in_c/Q, macro:u_macro/A_DOUT[0])" in bench
    # Bits 1 and 2 reach only held-off legs, yet the cell view reads them.
    assert "INPUT(macro:u_macro/A_DOUT[1])" in bench
    cells = open(view["verilog"]).read()
    assert re.search(r"\.A0\(macro_u_macro_A_DOUT_1_\)", cells)
    assert re.search(r"\.A\(macro_u_macro_A_DOUT_2_\)", cells)


def test_undriven_net_stops_the_export(tmp_path):
    for verilog in (False, True):
        result = export("undriven", tmp_path, verilog)
        assert result.returncode != 0
        assert "nets without a driver: 1, first floating (read by open_and)" in result.stderr


# VIEW CHECK

def check_views(view, verilog):
    assert os.path.exists(QUAIGH), f"no quaigh at {QUAIGH}: run make atpg-tools-install or set QUAIGH"
    command = [PYTHON, os.path.join(EXPORT, "check_views.py"), "--bench", view["bench"], "--verilog", verilog,
               "--map", view["map"], "--quaigh", QUAIGH]
    for path in MODELS:
        command += ["--model", os.path.join(KIT, path)]
    assert shutil.which("iverilog"), "no iverilog on the path"
    return run(command)


def test_views_agree(view):
    result = check_views(view, view["verilog"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "11 outputs, 0 mismatching bits; 7 constant outputs of the cell view, 0 bits off their value" \
        in result.stdout


@pytest.mark.parametrize("old, new, message", [
    ("sg13g2_and2_1 read_and", "sg13g2_or2_1 read_and", "output read: BENCH"),
    ("sg13g2_and2_1 gated_read", "sg13g2_or2_1 gated_read", "constant output gated: 0 in BENCH"),
])
def test_views_differ_on_a_changed_cell(view, tmp_path, old, new, message):
    text = open(view["verilog"]).read()
    assert old in text
    changed = tmp_path / "changed.v"
    changed.write_text(text.replace(old, new))
    result = check_views(view, str(changed))
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout


# CROSS-CHECK

def test_classes_of_the_macro_case(view):
    classes = read_classes(view["faults"])
    for fault in ("read_and/X sa0", "read_and/A sa1", "read_and/B sa0", "read_and/B sa1"):
        assert classes[fault] == "sram_shadow", fault
    assert classes["plain_xor/X sa0"] == "detected_capture"


# Each pattern detects one of the read faults if the macro output is known, 1 or 0 alike.
KNOWN_MACRO = [{"in_c/Q": 1, "macro:u_macro/A_DOUT[0]": 1, "in_a/Q": 0, "rst_n": 1},
               {"in_c/Q": 1, "macro:u_macro/A_DOUT[0]": 0, "in_a/Q": 1, "rst_n": 1},
               {"in_c/Q": 0, "macro:u_macro/A_DOUT[0]": 1, "in_a/Q": 1, "rst_n": 1}]


def test_known_macro_output_does_not_count(view, tmp_path):
    pattern_list = write_list(view, KNOWN_MACRO, tmp_path / "known.txt")
    result = crosscheck(view, pattern_list, tmp_path / "out")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "dropped: 32 macro outputs left unknown" in result.stdout
    assert class_row(result.stdout, "sram_shadow")[:4] == [14, 0, 0, 0]
    assert class_row(result.stdout, "detected_capture")[2] > 0
    assert "Untestable-classed faults detected by a set\n  none" in result.stdout


def test_known_macro_output_in_the_model_fails(view, tmp_path, monkeypatch):
    # The same patterns with the macro output at 1 in the simulator's model must be flagged, so the pass
    # above rests on the unknown value.
    import crosscheck as module

    original = module.gate_model.write_model

    def known_macro(model, path, indices):
        observed = original(model, path, indices)
        lines = open(path).read().split("\n")
        for index, node in enumerate(model.nodes):
            if node.name.startswith("u_macro/A_DOUT"):
                assert lines[2 + index] == "i -1 X"
                lines[2 + index] = "i -1 1"
        open(path, "w").write("\n".join(lines))
        return observed

    monkeypatch.setattr(module.gate_model, "write_model", known_macro)
    pattern_list = write_list(view, KNOWN_MACRO, tmp_path / "known.txt")
    monkeypatch.setattr(sys, "argv", ["crosscheck.py", "--netlist", os.path.join(CASES, "macro.v"),
                                      "--chains", os.path.join(CASES, "macro_chains.txt"),
                                      "--patterns", view["patterns"], "--faults", view["faults"],
                                      "--pattern-list", pattern_list, "--faultsim", view["faultsim"],
                                      "--threads", "2", "--out", str(tmp_path / "out")])
    monkeypatch.chdir(ROOT)
    assert module.main() == 1
    report = open(tmp_path / "out" / "report.txt").read()
    assert "detections of faults that the ATPG classed untestable" in report
    assert re.search(r"read_and/X sa0 sram_shadow by as listed pattern 0", report)


def test_relabelled_fault_fails(view, tmp_path):
    lines = gzip.open(view["faults"], "rt").read().splitlines(keepends=True)
    target = next(line for line in lines if line.startswith("plain_xor/X sa0 "))
    representative = target.split()[3]
    relabelled = tmp_path / "faults.txt.gz"
    with gzip.open(relabelled, "wt") as out:
        for line in lines:
            words = line.split(" ", 4)
            if not line.startswith("#") and words[3] == representative:
                words[2] = "redundant"
            out.write(" ".join(words))
    pattern_list = write_list(view, KNOWN_MACRO, tmp_path / "known.txt")
    result = crosscheck(view, pattern_list, tmp_path / "out", faults=str(relabelled))
    assert result.returncode == 1
    assert "FAIL: " in result.stdout and "detections of faults that the ATPG classed untestable" in result.stdout


def test_macro_column_outside_the_model_fails(view, tmp_path):
    pattern_list = write_list(view, KNOWN_MACRO, tmp_path / "known.txt")
    text = open(pattern_list).read().replace("macro:u_macro/A_DOUT[0] macro u_macro",
                                             "macro:u_other/A_DOUT[0] macro u_other")
    renamed = tmp_path / "renamed.txt"
    renamed.write_text(text)
    result = crosscheck(view, str(renamed), tmp_path / "out")
    assert result.returncode == 1
    assert "macro:u_other/A_DOUT[0] is not an unknown input of the model" in result.stdout


def test_quaigh_patterns_on_the_macro_case(view, tmp_path):
    assert os.path.exists(QUAIGH), f"no quaigh at {QUAIGH}: run make atpg-tools-install or set QUAIGH"
    test = tmp_path / "quaigh.test"
    result = run([QUAIGH, "atpg", view["bench"], "-o", str(test)])
    assert result.returncode == 0, result.stdout + result.stderr
    pattern_list = tmp_path / "quaigh.txt"
    result = run([PYTHON, os.path.join(EXPORT, "pattern_list.py"), "--map", view["map"], "--quaigh", str(test),
                  "-o", str(pattern_list)])
    assert result.returncode == 0, result.stdout + result.stderr
    result = crosscheck(view, str(pattern_list), tmp_path / "out")
    assert result.returncode == 0, result.stdout + result.stderr
    assert class_row(result.stdout, "sram_shadow")[1:] == [0, 0, 0]
    assert class_row(result.stdout, "sram_read_path")[1:] == [0, 0, 0]
