import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "handoff")
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable
TIMER = os.environ.get("OPENROAD_EXE") or shutil.which("openroad")


def case(name):
    return os.path.join(CASES, name)


def script(name, *arguments):
    result = subprocess.run([PYTHON, os.path.join(ROOT, "scripts", name), *arguments],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def kit_environment():
    flow, kit = os.environ["FLOW_HOME"], os.environ["PDK_ROOT"]
    lef = os.path.join(flow, "platforms", "ihp-sg13g2", "lef")
    return {"TECH_LEF": os.path.join(lef, "sg13g2_tech.lef"), "SC_LEF": os.path.join(lef, "sg13g2_stdcell.lef"),
            "ADDITIONAL_LEFS": "",
            "SLOW_LIB_FILES": os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                                           "sg13g2_stdcell_slow_1p08V_125C.lib")}


def timer(name, tmp_path, **settings):
    assert TIMER, "no timer: OPENROAD_EXE is not set and openroad is not on the path"
    environment = {**os.environ, **kit_environment(), **settings,
                   "READBACK_REPORT": str(tmp_path / "readback.txt")}
    result = subprocess.run([TIMER, "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "flow", name)],
                            capture_output=True, text=True, timeout=300, env=environment, cwd=tmp_path)
    return result.returncode, result.stdout + result.stderr


# TIMING MODEL
def model(tmp_path, liberty="block.lib", lef="block.lef"):
    return timer("readback_model.tcl", tmp_path, READBACK_CELL="handoff_block", READBACK_LEF=case(lef),
                 READBACK_LIBERTY=case(liberty), READBACK_SDC=case("block.sdc"),
                 PORT_TIMING_FILE=str(tmp_path / "ports.txt"), PORT_INPUTS="d", PORT_OUTPUTS="q:clk")


def test_model_reads_back(tmp_path):
    code, output = model(tmp_path)
    assert code == 0, output
    text = (tmp_path / "readback.txt").read_text()
    assert "lef handoff_block: class BLOCK, 100.000 x 80.000 um, 3 signal pins" in text
    assert "worst max slack" in text and "worst min slack" in text
    ports = (tmp_path / "ports.txt").read_text().splitlines()
    assert "setup_slack d clk 7.7000" in ports
    assert "output_rise_max q clk 1.2000" in ports


def test_model_fails_without_output_pin(tmp_path):
    code, output = model(tmp_path, liberty="block_no_q.lib")
    assert code != 0
    assert "pins only in the LEF: q" in output


def test_model_fails_on_missing_liberty(tmp_path):
    code, output = model(tmp_path, liberty="none.lib")
    assert code != 0
    assert "none.lib is missing or empty" in output


# PARASITICS
def parasitics(tmp_path, spef):
    return timer("readback_spef.tcl", tmp_path, READBACK_CELL="handoff_small", READBACK_CORNER="slow",
                 READBACK_NETLIST=case("small.v"), READBACK_SPEF=case(spef), READBACK_SDC=case("small.sdc"))


def test_parasitics_annotate_every_net(tmp_path):
    code, output = parasitics(tmp_path, "small.spef")
    assert code == 0, output
    text = (tmp_path / "readback.txt").read_text()
    assert "unannotated drivers 0, partially unannotated 0" in text


def test_parasitics_fail_when_truncated(tmp_path):
    code, output = parasitics(tmp_path, "small_truncated.spef")
    assert code != 0
    assert "2 drivers with loads have no parasitics" in output


def test_parasitics_fail_on_missing_file(tmp_path):
    code, output = parasitics(tmp_path, "none.spef")
    assert code != 0
    assert "none.spef is missing or empty" in output


# CONSTRAINTS
def small_sdc(*extra, period="10.0"):
    text = open(case("small.sdc")).read().replace("-period 10.0 ", f"-period {period} ")
    return text + "".join(line + "\n" for line in extra)


def constraints(tmp_path, text):
    sdc = tmp_path / "handoff.sdc"
    sdc.write_text(text)
    return timer("readback_sdc.tcl", tmp_path, READBACK_CELL="handoff_small", READBACK_CORNER="slow",
                 READBACK_LIBERTY=kit_environment()["SLOW_LIB_FILES"], READBACK_NETLIST=case("small.v"),
                 READBACK_SPEF=case("small.spef"), READBACK_SDC=str(sdc))


def test_constraints_time_every_check(tmp_path):
    code, output = constraints(tmp_path, small_sdc())
    assert code == 0, output
    lines = (tmp_path / "readback.txt").read_text().splitlines()
    assert "sdc handoff.sdc" in lines and "clock clk 10.0000" in lines
    kinds = [line.split()[1] for line in lines if line.startswith("check ")]
    assert kinds == ["hold", "output_hold", "output_setup", "setup"]
    assert any(line.startswith("check setup ends 1 worst ") and line.endswith("from d to u_flop/D")
               for line in lines)


def test_constraints_fail_on_unknown_pin(tmp_path):
    code, output = constraints(tmp_path, small_sdc("set_case_analysis 0 [get_pins u_none/Q]"))
    assert code != 0
    assert "gave 1 warnings: [WARNING STA-0363] pin 'u_none/Q' not found" in output
    assert not (tmp_path / "readback.txt").exists()


def test_constraints_fail_when_nothing_is_timed(tmp_path):
    code, output = constraints(tmp_path, "set_load 0.05 [get_ports q]\n")
    assert code != 0
    assert "times no setup or no hold check at slow" in output
    assert not (tmp_path / "readback.txt").exists()


def test_constraints_fail_on_missing_file(tmp_path):
    code, output = timer("readback_sdc.tcl", tmp_path, READBACK_CELL="handoff_small", READBACK_CORNER="slow",
                         READBACK_LIBERTY=kit_environment()["SLOW_LIB_FILES"], READBACK_NETLIST=case("small.v"),
                         READBACK_SPEF=case("small.spef"), READBACK_SDC=case("none.sdc"))
    assert code != 0
    assert "none.sdc is missing or empty" in output


# CONSTRAINTS AGAINST SIGN-OFF
def signoff_report(path, slacks, figures=None):
    items = [{"name": name, "status": "pass", "text": f"{value:.5g} ns (at least 0), a/Q to b/D"}
             for name, value in slacks.items()]
    path.write_text(json.dumps({"figures": figures or {}, "checks": {"slack": {"items": items}}}))
    return str(path)


def readback_report(path, checks):
    lines = ["sdc handoff.sdc", "corner slow", "spef small.spef", "clock clk 10.0000"]
    lines += [f"check {kind} ends 4 worst {slack:.6f} from a/Q to b/D" for kind, slack in checks.items()]
    path.write_text("\n".join(lines) + "\n")
    return str(path)


def compare(*pairs):
    arguments = []
    for pair in pairs:
        arguments += ["--pair", *pair]
    return script("compare_signoff_slack.py", *arguments)


def test_signoff_slack_passes_close_figures(tmp_path):
    report = signoff_report(tmp_path / "report.json", {"setup/func/slow": 0.94263, "hold/func/slow": 0.42348,
                                                       "recovery/func/slow": 1.2022},
                            figures={"setup_slack_func_slow_ns": 0.942632})
    readback = readback_report(tmp_path / "sdc.txt", {"setup": 0.940794, "hold": 0.423482, "recovery": 1.198937})
    code, output = compare(("func", report, "func/slow", readback))
    assert code == 0, output
    assert "setup" in output and "-1.8" in output and "-3.3" in output
    assert "3 slacks compared" in output and "0 failed" in output


def test_signoff_slack_fails_on_difference_and_missing_check(tmp_path):
    report = signoff_report(tmp_path / "report.json", {"setup/func/slow": 0.94263, "hold/func/slow": 0.42348,
                                                       "removal/func/slow": 1.2684})
    readback = readback_report(tmp_path / "sdc.txt", {"setup": 0.930794, "hold": 0.423482, "output_setup": 2.34})
    code, output = compare(("func", report, "func/slow", readback))
    assert code == 1
    assert "-11.8  4  FAIL" in output
    assert "FAIL func slow removal: only in the sign-off run" in output
    assert "FAIL func slow output_setup: only in the read-back" in output
    assert "3 failed" in output


def test_signoff_slack_fails_on_unread_missing_and_empty_inputs(tmp_path):
    report = signoff_report(tmp_path / "report.json", {"setup/func/slow": 0.9, "hold/func/slow": 0.4})
    bad = tmp_path / "bad.txt"
    bad.write_text("check setup ends 4 worst 0.9 from a/Q to b/D\nworst hold 0.4\n")
    no_hold = readback_report(tmp_path / "no_hold.txt", {"setup": 0.9})
    no_slack = tmp_path / "no_slack.json"
    no_slack.write_text(json.dumps({"checks": {"bench": {"items": []}}}))
    good = readback_report(tmp_path / "good.txt", {"setup": 0.9, "hold": 0.4})
    code, output = compare(("func", report, "func/slow", str(bad)),
                           ("func", report, "func/slow", str(tmp_path / "none.txt")),
                           ("func", report, "func/slow", no_hold),
                           ("func", str(no_slack), "func/slow", good))
    assert code == 1
    assert "cannot read 'worst hold 0.4'" in output
    assert "No such file or directory" in output
    assert "times no hold check" in output
    assert "no_slack.json has no slack items" in output
    assert "0 slacks compared" in output and "4 failed" in output


def test_signoff_slack_fails_on_changed_period(tmp_path):
    code, output = constraints(tmp_path, small_sdc())
    assert code == 0, output
    checks = {}
    for line in (tmp_path / "readback.txt").read_text().splitlines():
        if line.startswith("check "):
            checks[line.split()[1]] = float(line.split()[5])
    report = signoff_report(tmp_path / "report.json", {f"{kind}/func/slow": value for kind, value in checks.items()},
                            figures={f"{kind}_slack_func_slow_ns": checks[kind] for kind in ("setup", "hold")})
    good = tmp_path / "good.txt"
    (tmp_path / "readback.txt").rename(good)
    code, output = compare(("func", report, "func/slow", str(good)))
    assert code == 0, output

    code, output = constraints(tmp_path, small_sdc(period="9.99"))
    assert code == 0, output
    code, output = compare(("func", report, "func/slow", str(tmp_path / "readback.txt")))
    assert code == 1
    assert "-10.0  1  FAIL" in output
    assert "1 failed" in output


# GDS
def test_gds_reads_back():
    code, output = script("readback_gds.py", case("block.gds"), "--lef", case("block.lef"))
    assert code == 0, output
    assert "0 failed" in output


def test_gds_fails_without_seal_ring_and_fill():
    code, output = script("readback_gds.py", case("block_unfinished.gds"), "--lef", case("block.lef"))
    assert code == 1
    assert "FAIL die: box 0.000 0.000 90.000 80.000 um" in output
    assert "FAIL seal_ring EdgeSeal.drawing" in output
    assert "FAIL layer TopMetal2.filler" in output
    assert "12 failed" in output


def test_gds_fails_on_truncated_file(tmp_path):
    cut = tmp_path / "cut.gds"
    cut.write_bytes(open(case("block.gds"), "rb").read()[:300])
    code, output = script("readback_gds.py", str(cut), "--lef", case("block.lef"))
    assert code == 1
    assert "FAIL input" in output


# MODEL AGAINST FLAT
def figures(path, lines):
    path.write_text("\n".join(lines) + "\n")
    return str(path)


def test_compare_passes_close_figures(tmp_path):
    model_file = figures(tmp_path / "model.txt", ["setup_slack d clk 7.7000", "output_rise_max q clk 1.2000"])
    flat_file = figures(tmp_path / "flat.txt", ["setup_slack d clk 7.6950", "output_rise_max q clk 1.2030"])
    code, output = script("compare_models.py", "--pair", "slow", model_file, flat_file)
    assert code == 0, output
    assert "5.0" in output and "-3.0" in output


def test_compare_fails_on_difference_missing_arc_and_unread_line(tmp_path):
    model_file = figures(tmp_path / "model.txt", ["setup_slack d clk 7.7000", "output_rise_max q clk 1.2000"])
    flat_file = figures(tmp_path / "flat.txt", ["setup_slack d clk 7.6500"])
    code, output = script("compare_models.py", "--pair", "slow", model_file, flat_file)
    assert code == 1
    assert "50.0  FAIL" in output
    assert "FAIL slow output_rise_max q clk: only in the model" in output
    bad = figures(tmp_path / "bad.txt", ["setup_slack d clk 7.7000", "hold slack d clk"])
    code, output = script("compare_models.py", "--pair", "slow", model_file, bad)
    assert code == 1
    assert "cannot read 'hold slack d clk'" in output


# MANIFEST
def test_manifest_lists_files_and_commit(tmp_path):
    (tmp_path / "block.slow.lib").write_text("library\n")
    (tmp_path / "block.func.sdc").write_text("create_clock\n")
    code, output = script("handoff_manifest.py", str(tmp_path), "--require", "block.slow.lib", "block.func.sdc")
    assert code == 0, output
    text = (tmp_path / "manifest.txt").read_text()
    assert text.startswith("commit ")
    assert "tree clean" in text or "tree dirty" in text
    assert "slow, 1.08 V 125 C, max RC" in text and "mode func" in text
    assert "mode func, grade135" not in text


def test_manifest_names_the_grade(tmp_path):
    (tmp_path / "block.func.sdc").write_text("create_clock\n")
    (tmp_path / "block.grade135.func.sdc").write_text("create_clock\n")
    code, output = script("handoff_manifest.py", str(tmp_path), "--require", "block.func.sdc",
                          "block.grade135.func.sdc")
    assert code == 0, output
    lines = (tmp_path / "manifest.txt").read_text().splitlines()
    assert any(line.startswith("block.func.sdc ") and line.endswith("  mode func") for line in lines)
    assert any(line.startswith("block.grade135.func.sdc ") and line.endswith("  mode func, grade135") for line in lines)


def test_manifest_fails_on_missing_file(tmp_path):
    (tmp_path / "block.slow.lib").write_text("library\n")
    (tmp_path / "empty.spef").write_text("")
    code, output = script("handoff_manifest.py", str(tmp_path), "--require", "block.slow.lib", "block.typ.lib",
                          "empty.spef")
    assert code == 1
    assert "FAIL block.typ.lib: missing or empty" in output
    assert "FAIL empty.spef: missing or empty" in output
    assert not (tmp_path / "manifest.txt").exists()
