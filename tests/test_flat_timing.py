import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "flat_timing"


# The session logs are written here rather than kept beside the reports.
def copy_case(tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(CASE, folder)
    for view in ("flat", "port", "top"):
        (folder / f"{view}.func.slow.log").write_text("[INFO ORD-0030] Using 4 thread(s).\n")
    return folder


def edit(file, old, new):
    text = file.read_text()
    assert old in text
    file.write_text(text.replace(old, new))


def run_check(folder, *options):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "flat_timing.py"), str(folder),
                           "--modes", "func", "--corners", "slow", *options], capture_output=True, text=True)


def test_clean_run_passes(tmp_path):
    result = run_check(copy_case(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "Top parasitics: tfa_top.spef" in result.stdout
    assert "flat timing: PASS" in result.stdout


def test_hold_miss_fails(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "flat.func.slow.txt", "slack min 3.1 0.0 3.1", "slack min -2.0 -5.5 -2.0")
    result = run_check(folder)
    assert result.returncode == 1
    assert "FAIL func slow: worst hold slack -2.0 ps, TNS -5.5 ps" in result.stdout


def test_listed_miss_is_open(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "flat.func.slow.txt", "slack max 12.5 0.0 12.5", "slack max -4.0 -9.0 -4.0")
    pending = tmp_path / "pending"
    pending.write_text("tfa_top:flat-timing  a key with a colon is not this one\n")
    assert run_check(folder, "--pending", str(pending)).returncode == 1
    pending.write_text("flat-timing  setup across the boundary waits for the routed top\n")
    result = run_check(folder, "--pending", str(pending))
    assert result.returncode == 0
    assert "PENDING func slow: worst setup slack -4.0 ps" in result.stdout
    assert "flat timing: OPEN, listed as flat-timing" in result.stdout


def test_unread_spef_fails_even_when_listed(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "flat.func.slow.txt", "annotation u_port1 1000 3 0", "annotation u_port1 1000 1000 0")
    pending = tmp_path / "pending"
    pending.write_text("flat-timing  listed\n")
    result = run_check(folder, "--pending", str(pending))
    assert result.returncode == 1
    assert "u_port1 has 1000 of 1000 drivers without parasitics, so tfa_port.spef was not read" in result.stdout


def test_partition_without_spef_fails(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "flat.func.slow.txt", "annotation u_port0 1000 3 0 tfa_port.spef", "annotation u_port0 1000 1000 0 none")
    result = run_check(folder)
    assert result.returncode == 1
    assert "no SPEF was read for u_port0" in result.stdout


def test_unconstrained_only_flat_fails(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "flat.func.slow.txt", "unconstrained scan_out[0]\n",
         "unconstrained scan_out[0]\nunconstrained u_port1/u_gearbox.ready_q$_DFF_P_/D\nunconstrained mac1_data[3]\n")
    result = run_check(folder)
    assert result.returncode == 1
    assert "2 unconstrained endpoints only in the flat view (top 1, u_port1 1)" in result.stdout


def test_missing_top_spef_is_an_estimate(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "flat.func.slow.txt", "annotation top 1200 4 0 tfa_top.spef", "annotation top 1200 1200 0 none")
    result = run_check(folder)
    assert result.returncode == 0, result.stdout
    assert "Top parasitics: none" in result.stdout
    assert "every figure is an estimate" in result.stdout


def test_session_error_fails(tmp_path):
    folder = copy_case(tmp_path)
    with open(folder / "port.func.slow.log", "a") as log:
        log.write("Error: flat_timing.tcl, 12 STA-3437\n")
    result = run_check(folder)
    assert result.returncode == 1
    assert "FAIL port.func.slow.log: Error: flat_timing.tcl, 12 STA-3437" in result.stdout


def test_stopped_session_fails(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "top.func.slow.txt", "end\n", "")
    result = run_check(folder)
    assert result.returncode == 1
    assert "stopped before the end of its report" in result.stdout


def test_missing_report_fails(tmp_path):
    folder = copy_case(tmp_path)
    (folder / "port.func.slow.txt").unlink()
    assert run_check(folder).returncode == 1
    assert run_check(folder, "--modes", "shift").returncode == 1


def test_missing_log_fails(tmp_path):
    folder = copy_case(tmp_path)
    (folder / "flat.func.slow.log").unlink()
    result = run_check(folder)
    assert result.returncode == 1
    assert "missing" in result.stdout
