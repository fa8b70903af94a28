import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef")


def run_check(def_file, config):
    command = [sys.executable, os.path.join(ROOT, "flow/check_floorplan.py"), "--level", "tfa_port",
               "--def", os.path.join(ROOT, def_file), "--config", os.path.join(ROOT, config), "--lef", KIT_LEF]
    return subprocess.run(command, capture_output=True, text=True)


def test_bad_floorplan_fails_on_every_target():
    result = run_check("tests/cases/floorplan_bad_layout.txt", "tests/cases/floorplan_bad.mk")
    assert result.returncode == 1
    output = result.stdout
    assert "utilization 8.3% is not within" in output
    assert "pin in_valid lies on the E edge, not the W edge" in output
    assert "MAX_ROUTING_LAYER is M7, not M6" in output
    assert "chain 0 ends on the synchronizer stage u_sync.u_first" in output
    assert "1 of 16 chains traced" in output
    assert output.strip().endswith("tfa_port floorplan check FAILED")


def test_missing_def_is_a_failure():
    result = run_check("tests/cases/no_such_layout.txt", "tests/cases/floorplan_bad.mk")
    assert result.returncode != 0


def test_listed_miss_is_reported_not_failed(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("tfa_port-utilization  a listed miss\ntfa_port-pin-sides  a listed miss\n"
                       "tfa_port-routing-layers  a listed miss\ntfa_port-scan-chains  a listed miss\n")
    command = [sys.executable, os.path.join(ROOT, "flow/check_floorplan.py"), "--level", "tfa_port",
               "--def", os.path.join(ROOT, "tests/cases/floorplan_bad_layout.txt"),
               "--config", os.path.join(ROOT, "tests/cases/floorplan_bad.mk"), "--lef", KIT_LEF,
               "--pending", str(pending)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0
    assert "PENDING tfa_port-utilization" in result.stdout
    assert "FAIL" not in result.stdout


def load_check():
    import importlib.util
    spec = importlib.util.spec_from_file_location("check_floorplan", os.path.join(ROOT, "flow/check_floorplan.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def polarity_design(variant):
    components = {"u_gate": (variant["gate"], 0, 0, "N"), "u_flop": ("SDFHx1_ASAP7_75t_R", 0, 0, "N")}
    nets = {}
    net = "scan_en"
    nets[net] = [("PIN", "scan_en")]
    for index, master in enumerate(variant["enable"]):
        name = "u_en%d" % index
        components[name] = (master, 0, 0, "N")
        nets[net].append((name, "A"))
        net = "en%d" % index
        nets[net] = [(name, "Y")]
    nets[net].append(("u_gate", "B"))
    net = "scan_in[0]"
    nets[net] = [("PIN", "scan_in[0]")]
    for index, master in enumerate(variant["data"]):
        name = "u_data%d" % index
        components[name] = (master, 0, 0, "N")
        nets[net].append((name, "A"))
        net = "data%d" % index
        nets[net] = [(name, "Y")]
    nets[net].append(("u_gate", "A"))
    nets["gated"] = [("u_gate", "Y"), ("u_flop", "SI")]
    nets["scan_out[0]"] = [("u_flop", "QN"), ("PIN", "scan_out[0]")]
    return {"components": components, "nets": nets}


def test_scan_enable_polarity_through_inverters():
    import json
    check = load_check()
    with open(os.path.join(ROOT, "tests/cases/scan_enable_polarity.json")) as handle:
        variants = json.load(handle)["variants"]
    for variant in variants:
        problems = []
        figures = {}
        check.check_chains(polarity_design(variant), 1, problems, figures)
        assert (figures["chains"] == 1) == variant["traced"], variant["name"]
        assert (not problems) == variant["traced"], (variant["name"], problems)


def test_slvt_share_over_the_limit_fails():
    check = load_check()
    sizes = {"BUFx2_ASAP7_75t_SL": (0.324, 0.27), "BUFx2_ASAP7_75t_R": (0.324, 0.27), "FILLERxp5_ASAP7_75t_R": (0.054, 0.27)}
    classes = {name: "CORE" for name in sizes}
    for share, fails, masters in ((50.0, True, ["BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R"]),
                                  (0.0, False, ["BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"])):
        design = {"components": {"u_%d" % index: (master, 0, 0, "N") for index, master in enumerate(masters)}}
        problems = []
        figures = {}
        check.check_slvt(design, sizes, classes, problems, figures)
        assert figures["slvt_share_pct"] == share
        assert bool(problems) == fails


def test_final_layout_is_judged_without_utilization():
    command = [sys.executable, os.path.join(ROOT, "flow/check_floorplan.py"), "--level", "tfa_port",
               "--def", os.path.join(ROOT, "tests/cases/floorplan_bad_layout.txt"),
               "--config", os.path.join(ROOT, "tests/cases/floorplan_bad.mk"), "--lef", KIT_LEF, "--final"]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "utilization 8.3% is not within" not in result.stdout
    assert "pin in_valid lies on the E edge, not the W edge" in result.stdout
    assert "tfa_port utilization_pct" in result.stdout


def test_slvt_share_counts_cells_not_area():
    check = load_check()
    sizes = {"BUFx2_ASAP7_75t_SL": (0.324, 0.27), "BUFx16f_ASAP7_75t_L": (2.7, 0.27)}
    classes = {name: "CORE" for name in sizes}
    masters = ["BUFx2_ASAP7_75t_SL"] + ["BUFx16f_ASAP7_75t_L"] * 2
    design = {"components": {"u_%d" % index: (master, 0, 0, "N") for index, master in enumerate(masters)}}
    problems = []
    figures = {}
    check.check_slvt(design, sizes, classes, problems, figures)
    assert figures["slvt_share_pct"] == 33.33
    assert figures["slvt_area_share_pct"] < 28.0
    assert [category for category, _ in problems] == ["slvt-share"]


def test_top_orientations_follow_the_floorplan():
    check = load_check()
    rules = check.TARGETS["tfa_top"]["orientations"]
    delivered = {"u_port0": "FS", "u_port1": "N", "u_port2": "FS", "u_port3": "N"}
    for bank in range(4):
        for word in range(9):
            delivered["u_bank%d.g_macro\\[%d\\].u_sram.u_ram" % (bank, word)] = "FN" if word in (1, 3, 4, 6) else "N"
    design = {"components": {name: ("m", 0, 0, orient) for name, orient in delivered.items()}}
    problems = []
    check.check_orientations(design, rules, problems)
    assert problems == []
    for name, turned in (("u_port1", "FS"), ("u_bank2.g_macro\\[5\\].u_sram.u_ram", "FN"),
                         ("u_bank0.g_macro\\[3\\].u_sram.u_ram", "N")):
        design["components"][name] = ("m", 0, 0, turned)
        problems = []
        check.check_orientations(design, rules, problems)
        assert [category for category, _ in problems] == ["orientation"], name
        design["components"][name] = ("m", 0, 0, delivered[name])
