import gzip
import os
import re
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
        "spare_1_inv/Y sa0": "detected_capture",
        "spare_1_inv/A sa1": "detected_capture",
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


# AT-SPEED PATTERNS

def run_transition(faultsim, case, out, masks="outputs_masks.txt", expect_pass=True):
    result = subprocess.run([PYTHON, os.path.join(ATPG, "transition_atpg.py"),
                             "--netlist", os.path.join(CASES, f"{case}.v"),
                             "--chains", os.path.join(CASES, f"{case}_chains.txt"),
                             "--masks", os.path.join(CASES, masks), "--out", str(out), "--faultsim", faultsim,
                             "--threads", "2", "--seed", "1", "--random-blocks", "4"],
                            capture_output=True, text=True, timeout=300)
    if not expect_pass:
        return result
    assert result.returncode == 0, result.stdout + result.stderr
    classes = {}
    with gzip.open(os.path.join(out, "faults.txt.gz"), "rt") as faults:
        for line in faults:
            if not line.startswith("#"):
                label, kind, name = line.split()[:3]
                classes[f"{label} {kind}"] = name
    return classes


@pytest.fixture(scope="session")
def transitions(faultsim, tmp_path_factory):
    found = {}
    for case, masks in (("launch", "outputs_masks.txt"), ("gated_frames", "outputs_masks.txt"),
                        ("launch_masked", "launch_masks.txt")):
        out = tmp_path_factory.mktemp(case)
        found[case] = (out, run_transition(faultsim, case.replace("_masked", ""), out, masks))
    return found


TRANSITION_EXPECTED = {
    "launch": {
        # a toggles and b holds, so a's transitions pass the AND and b never launches one.
        "and_ab/A str": "detected",
        "and_ab/A stf": "detected",
        "and_ab/B str": "no_launch",
        "and_ab/B stf": "no_launch",
        # c loads 0 at launch, so it can fall but never rise.
        "copy_c/X stf": "detected",
        "copy_c/X str": "no_launch",
        "in_a/SCE str": "no_launch",
        # The output multiplexer's data only reaches an output, which is never strobed at speed.
        "u_scan_mux3/A1 str": "masked",
    },
    "gated_frames": {
        "u_gate/GATE str": "detected",
        "u_gate/GATE stf": "detected",
        "u_gate/GCLK str": "detected",
        "u_gate/GCLK stf": "detected",
        "u_gate/SCE stf": "no_launch",
        "u_gate/CLK str": "no_launch",
        "gated_flop/D str": "detected",
    },
    "launch_masked": {
        "and_ab/A str": "masked",
        "and_ab/A stf": "masked",
        "copy_c/X stf": "detected",
    },
}


@pytest.mark.parametrize("case", sorted(TRANSITION_EXPECTED))
def test_transition_classes(transitions, case):
    _, classes = transitions[case]
    for fault, expected in TRANSITION_EXPECTED[case].items():
        assert classes[fault] == expected, fault


def test_gated_register_holds_across_frames(faultsim, tmp_path):
    import model as gate_model
    import transition
    from simulator import FaultSimulator

    base = gate_model.build(os.path.join(CASES, "gated_frames.v"), os.path.join(CASES, "gated_frames_chains.txt"),
                            os.environ.get("PDK_ROOT", "/opt/pdk"))
    built = transition.unroll(base, os.path.join(CASES, "outputs_masks.txt"))
    path = str(tmp_path / "model.txt")
    transition.write_model(built, path, [])
    index = {name: position for position, name in enumerate(built.inputs)}
    place = {name: place for name, _, _, place in base.flops}
    observed = [label for _, kind, label in built.observed if kind == "flop"]

    def unload(enable, data, gated):
        pattern = ["0"] * len(built.inputs)
        for name, value in (("enable", enable), ("data", data), ("gated_flop", gated)):
            pattern[index[f"load {place[name][0]} {place[name][1]}"]] = str(value)
        for name, value in transition.ATSPEED_VALUES.items():
            pattern[index[name]] = value
        simulator = FaultSimulator(faultsim, path, 1)
        try:
            response = simulator.responses(["".join(pattern)])[0]
        finally:
            simulator.close()
        return {name: response[observed.index(place[name])] for name in ("enable", "data", "gated_flop")}

    # Open at launch, closed at capture: the launch takes data's load and the capture holds it.
    assert unload(enable=1, data=0, gated=1) == {"enable": "1", "data": "0", "gated_flop": "0"}
    # Closed at launch, open at capture: the flop holds its load, then takes data's launch value.
    assert unload(enable=0, data=0, gated=0) == {"enable": "0", "data": "0", "gated_flop": "1"}


def test_masks_used_and_unloaded_as_x(transitions):
    out, _ = transitions["launch_masked"]
    used = open(os.path.join(out, "masks_used.txt")).read().split()
    outputs = ["spi_miso", "stat_irq", "vout_clk", "vout_de", "vout_fval", "vout_lval"] + \
        [f"vout_data[{bit}]" for bit in range(8)]
    assert used == sorted(outputs + ["out_ab"])
    lines = open(os.path.join(out, "patterns.txt")).read().splitlines()
    # out_ab is the only flop of chain 3.
    assert {line for line in lines if line.startswith("unload 3 ")} == {"unload 3 X"}
    report = open(os.path.join(out, "report.txt")).read()
    assert "cost of the masks: " in report


def test_unknown_mask_stops_the_run(faultsim, tmp_path):
    result = run_transition(faultsim, "launch", tmp_path, "unknown_masks.txt", expect_pass=False)
    assert result.returncode != 0
    assert "no_such_register matches no port or register of the netlist" in result.stderr
    assert not os.path.exists(tmp_path / "patterns.txt")


def test_atspeed_pattern_file(transitions):
    out, _ = transitions["gated_frames"]
    lines = [line for line in open(os.path.join(out, "patterns.txt")).read().splitlines()
             if not line.startswith("#")]
    assert lines[0] == "nacre-scan-patterns 2"
    first = lines[lines.index("pattern 0 atspeed"):lines.index("end") + 1]
    assert [line.split()[0] for line in first] == ["pattern"] + ["load"] * 8 + ["force", "pulse"] + \
        ["unload"] * 8 + ["end"]
    assert first[9].startswith("force test_mode=1 scan_en=0 rst_n=1 vin_pclk=0 spi_sclk=0 ")
    assert first[10] == "pulse clk clk"
    assert not any(line.startswith("measure") for line in lines)


def transition_selftest(faultsim, out, case, work, *extra, patterns=None):
    return subprocess.run([PYTHON, os.path.join(ATPG, "transition_selftest.py"),
                           "--netlist", os.path.join(CASES, f"{case}.v"),
                           "--chains", os.path.join(CASES, f"{case}_chains.txt"),
                           "--masks", os.path.join(CASES, "outputs_masks.txt"),
                           "--patterns", patterns or os.path.join(out, "patterns.txt"),
                           "--faults", os.path.join(out, "faults.txt.gz"), "--faultsim", faultsim,
                           "--work", str(work), *extra], capture_output=True, text=True, timeout=300)


def test_transition_selftest_sees_a_held_pin(faultsim, transitions, tmp_path):
    out, _ = transitions["launch"]
    result = transition_selftest(faultsim, out, "launch", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "selftest: PASS" in result.stdout


def test_transition_selftest_fails_on_a_pin_without_launch(faultsim, transitions, tmp_path):
    out, _ = transitions["launch"]
    # b never changes, so holding its AND input changes nothing.
    result = transition_selftest(faultsim, out, "launch", tmp_path, "--site", "and_ab/B")
    assert result.returncode == 1
    assert "the injected fault is not seen" in result.stdout


def test_transition_selftest_fails_on_wrong_responses(faultsim, transitions, tmp_path):
    out, _ = transitions["launch"]
    lines = open(os.path.join(out, "patterns.txt")).read().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("unload 3 ") and line[-1] in "01":
            lines[number] = line[:-1] + ("1" if line[-1] == "0" else "0")
            break
    else:
        pytest.fail("no compared bit in chain 3")
    tampered = tmp_path / "patterns.txt"
    tampered.write_text("\n".join(lines) + "\n")
    result = transition_selftest(faultsim, out, "launch", tmp_path, patterns=str(tampered))
    assert result.returncode == 1
    assert "the unchanged netlist mismatches" in result.stdout


def test_transition_detected_sites_name_nets(transitions):
    out, classes = transitions["launch"]
    lines = [line.split() for line in open(os.path.join(out, "detected_sites.txt")) if not line.startswith("#")]
    assert lines
    for net, kind, site, pattern, pattern_kind in lines:
        assert kind in ("str", "stf") and pattern_kind == "atspeed" and int(pattern) >= 0
        assert classes[f"{site} {kind}"] == "detected"


# COVERAGE CONVENTION

def report_figures(text, label, name):
    pattern = rf"^ +{label} +spares excluded +.*\b{name} +([0-9.]+)% \((\d+)/(\d+)\)"
    match = re.search(pattern, text, re.M)
    assert match, name
    return float(match[1]), int(match[2]), int(match[3])


def test_transition_coverage_leaves_out_scan_path_by_name(transitions):
    out, classes = transitions["launch"]
    text = open(os.path.join(out, "report.txt")).read()
    _, detected, testable = report_figures(text, "uncollapsed", "test coverage")
    _, strict_detected, strict = report_figures(text, "uncollapsed", "strict test coverage")
    assert detected == strict_detected == sum(name == "detected" for name in classes.values())

    # Strict: only the tied, unused, redundant and spare faults leave.
    counted = [fault for fault, name in classes.items() if name not in ("tied", "unused", "redundant", "spare")]
    assert strict == len(counted)

    # Headline: the held and no-launch faults of the scan pins leave as well. The case has no scan-only buffers.
    scan_path = [fault for fault in counted if classes[fault] in ("held", "no_launch")
                 and (fault.split()[0].endswith(("/SCD", "/SCE")) or fault.startswith("pad_scan_en/p2c "))]
    assert "in_a/SCE str" in scan_path
    assert testable == strict - len(scan_path)

    table = text.split("\nScan-path pins ")[1].split("\n\n")[0].splitlines()
    assert table[1].split()[-2:] == ["left", "out"]
    scan_pins = sum(fault.split()[0].endswith(("/SCD", "/SCE")) or fault.startswith("pad_scan_en/p2c ")
                    for fault in classes)
    every = [line.split() for line in table if line.startswith("  all ")][0]
    assert every[:2] == ["all", str(scan_pins)] and every[-1] == str(len(scan_path))


def test_scan_path_pins_follow_the_netlist():
    import model as gate_model
    import scan_path

    # (instance, cell, {pin: (net, output)})
    cells = [
        ("pad_scan_en", "sg13g2_IOPadIn", {"p2c": ("se", True)}),
        ("se_inv", "sg13g2_inv_1", {"A": ("se", False), "Y": ("se_n", True)}),
        ("se_buf", "sg13g2_buf_1", {"A": ("se_n", False), "X": ("se_buffered", True)}),
        ("first", "sg13g2_sdfrbpq_1", {"SCD": ("scan_in", False), "SCE": ("se", False), "D": ("d0", False),
                                       "CLK": ("clk", False), "Q": ("q0", True)}),
        ("hold_fix", "sg13g2_dlygate4sd3_1", {"A": ("q0", False), "X": ("q0_late", True)}),
        ("lockup", "sg13g2_dllrq_1", {"D": ("q0_late", False), "GATE_N": ("clk", False), "Q": ("q0_locked", True)}),
        ("second", "sg13g2_sdfrbpq_1", {"SCD": ("q0_locked", False), "SCE": ("se_buffered", False),
                                        "D": ("d1", False), "CLK": ("clk", False), "Q": ("q1", True)}),
        ("shared", "sg13g2_buf_1", {"A": ("q1", False), "X": ("q1_copy", True)}),
        ("third", "sg13g2_sdfrbpq_1", {"SCD": ("q1_copy", False), "SCE": ("se_n", False), "D": ("q1_copy", False),
                                       "CLK": ("clk", False), "Q": ("q2", True)}),
        ("gate", "sg13g2_slgcp_1", {"GATE": ("d0", False), "SCE": ("se_buffered", False), "CLK": ("clk", False),
                                    "GCLK": ("gclk", True)}),
    ]
    base = type("Base", (), {})()
    base.faults, base.pin_nets = [], {("pad_scan_en", "pad"): "scan_en"}
    for instance, cell, pins in cells:
        for pin, (net, output) in pins.items():
            base.pin_nets[(instance, pin)] = net
            for stuck in (0, 1):
                base.faults.append(gate_model.Fault(len(base.faults), instance, cell, pin, stuck,
                                                    [(0, -1 if output else 0)], (), False))
    groups = scan_path.scan_path_pins(base)
    assert {key for key, name in groups.items() if name == "scan data"} == \
        {("first", "SCD"), ("second", "SCD"), ("third", "SCD")}
    # The delay cell feeds only the lockup latch; the shared buffer also feeds a D pin and stays out.
    assert {key for key, name in groups.items() if name == "scan data cells"} == \
        {("hold_fix", "A"), ("hold_fix", "X"), ("lockup", "D"), ("lockup", "Q")}
    assert {key for key, name in groups.items() if name == "scan enable"} == \
        {("first", "SCE"), ("second", "SCE"), ("third", "SCE"), ("gate", "SCE")}
    assert {key for key, name in groups.items() if name == "scan enable cells"} == \
        {("pad_scan_en", "p2c"), ("se_inv", "A"), ("se_inv", "Y"), ("se_buf", "A"), ("se_buf", "X")}


def test_transition_report_states_every_class(transitions):
    out, _ = transitions["launch"]
    text = open(os.path.join(out, "report.txt")).read()
    section = text.split("Test coverage by class")[1].split("\n\n")[0]
    for title, treatment in (("spare cells", "left out, spares excluded"), ("masked endpoints only", "against"),
                             ("SRAM shadow", "against"), ("SRAM read path", "against"),
                             ("held by the test set-up", "against, scan-path pins left out"),
                             ("no launch", "against, scan-path pins left out"), ("tied", "left out, undetectable"),
                             ("redundant", "left out, undetectable"), ("aborted", "against"),
                             ("not detected", "against")):
        line = [line for line in section.splitlines() if line.startswith(f"  {title} ")][0]
        assert line.rstrip().endswith(treatment), line


def run_target(folder):
    return subprocess.run(["make", "--no-print-directory", "-C", ROOT, "atpg-transition-target",
                           f"ATPG_TRANSITION_DIR={folder}"], capture_output=True, text=True, timeout=60)


def test_transition_target_fails_below_85_percent(transitions, tmp_path):
    out, _ = transitions["launch"]
    text = open(os.path.join(out, "report.txt")).read()

    def with_headline(value):
        return re.sub(r"^( +uncollapsed +spares excluded +fault coverage .* test coverage +)[0-9.]+%",
                      lambda match: f"{match[1]}{value}%", text, count=1, flags=re.M)

    (tmp_path / "report.txt").write_text(with_headline(" 85.00"))
    result = run_target(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "test coverage 85.00% (at least 85%), strict" in result.stdout

    (tmp_path / "report.txt").write_text(with_headline(" 84.99"))
    result = run_target(tmp_path)
    assert result.returncode != 0
    assert "test coverage 84.99%, below 85%" in result.stdout

    (tmp_path / "report.txt").write_text("\n".join(line for line in text.splitlines()
                                                   if "strict test coverage" not in line or "=" in line))
    result = run_target(tmp_path)
    assert result.returncode != 0
    assert "has no strict test coverage line" in result.stdout

    (tmp_path / "report.txt").write_text(with_headline("   n/a").replace("   n/a%", "   n/a"))
    result = run_target(tmp_path)
    assert result.returncode != 0
    assert "unparsed line" in result.stdout
