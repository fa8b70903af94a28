import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run_check(report, pending=None):
    command = [sys.executable, os.path.join(ROOT, "flow/check_route.py"), "--level", "tfa_top", "--report", report]
    if pending:
        command += ["--pending", pending]
    return subprocess.run(command, capture_output=True, text=True)


def test_violation_fails():
    result = run_check(os.path.join(ROOT, "tests/cases/route_drc_bad.rpt"))
    assert result.returncode == 1
    assert "FAIL tfa_top-router-drc: 1 violations" in result.stdout


def test_empty_report_passes(tmp_path):
    report = tmp_path / "empty.rpt"
    report.write_text("")
    result = run_check(str(report))
    assert result.returncode == 0
    assert "tfa_top router_drc_violations 0" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run_check(str(tmp_path / "no_such.rpt"))
    assert result.returncode != 0


def test_listed_violation_is_reported(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("tfa_top-router-drc  a listed miss\n")
    result = run_check(os.path.join(ROOT, "tests/cases/route_drc_bad.rpt"), str(pending))
    assert result.returncode == 0
    assert "PENDING tfa_top-router-drc" in result.stdout
