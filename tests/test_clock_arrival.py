import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run_check(*reports):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "clock_arrival.py"), *map(str, reports)],
                          capture_output=True, text=True)


def test_balanced_clocks_pass():
    result = run_check(CASES / "clock_arrival_pass.txt")
    assert result.returncode == 0, result.stdout
    assert "clock arrival: PASS" in result.stdout


def test_skew_between_clocks_fails():
    result = run_check(CASES / "clock_arrival_path_skew.txt")
    assert result.returncode == 1
    assert "clk_core -> clk_mac skew 70.0 ps" in result.stdout
    assert "clk_core spread" not in result.stdout


def test_insertion_over_cap_fails():
    result = run_check(CASES / "clock_arrival_insertion.txt")
    assert result.returncode == 1
    assert "clk_core insertion 680.0 ps" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run_check(tmp_path / "absent.txt")
    assert result.returncode == 1


def test_listed_miss_is_open_and_missing_report_still_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("clock-arrival-tfa_port-skew  a listed miss\n")
    listed = subprocess.run([sys.executable, str(ROOT / "flow" / "clock_arrival.py"), "--pending", str(pending),
                             "--key", "clock-arrival-tfa_port", str(CASES / "clock_arrival_path_skew.txt")],
                            capture_output=True, text=True)
    assert listed.returncode == 0
    assert "clock arrival: OPEN" in listed.stdout
    missing = subprocess.run([sys.executable, str(ROOT / "flow" / "clock_arrival.py"), "--pending", str(pending),
                              "--key", "clock-arrival-tfa_port", str(CASES / "no_such_report.txt")],
                             capture_output=True, text=True)
    assert missing.returncode == 1


def run_hierarchy(*options):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "clock_arrival.py"), "--partitions", r"(u_port\d)/",
                           "--core-insertion", "1000", "--divided-insertion", "1000", *options,
                           str(CASES / "clock_arrival_hierarchy.txt")], capture_output=True, text=True)


def test_hierarchy_limits_by_region():
    result = run_hierarchy()
    assert result.returncode == 1
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    # inside u_port0: 70 ps between clocks against 60, spread 60 ps is within it
    assert any("clk_core -> clk_mac0 skew 70.0 ps" in line and "over 60" in line for line in failures)
    assert not any("clk_core in u_port0 spread" in line for line in failures)
    # from the top into u_port1: 60 ps against 120 passes, from the top into the top 130 ps fails
    assert not any("u_port1/u_lanes.fill[0]/CLK is over" in line for line in failures)
    assert any("clk_cfg -> clk_core skew -130.0 ps" in line and "over 120" in line for line in failures)
    assert len(failures) == 2, failures


def test_hierarchy_spread_over_limit_fails():
    result = run_hierarchy("--hierarchy-skew", "50")
    assert result.returncode == 1
    assert ("FAIL func slow: clk_core spread 80.0 ps (u_port0/u_lanes.fill[1]/CLK 540.0 to "
            "u_port1/u_lanes.fill[0]/CLK 620.0) is over 50") in result.stdout


def test_hierarchy_listed_skew_is_open():
    import tempfile
    with tempfile.NamedTemporaryFile("w", suffix=".pending", delete=False) as pending:
        pending.write("tfa_top-clock-skew  listed\n")
    result = run_hierarchy("--pending", pending.name, "--key", "tfa_top-clock")
    assert result.returncode == 0
    assert "clock arrival: OPEN" in result.stdout
