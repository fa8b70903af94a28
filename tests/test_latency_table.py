import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GROUPS = ["fabric clk_core", "sync_pulse clk_core", "cfg clk_cfg"] + [f"mac{n} clk_mac{n}" for n in range(4)]


def write(path, groups):
    path.write_text("".join(f"{group} 10 800.0 900.0 850.0\n" for group in groups))


def run(tmp_path):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "tfa_top" / "latency_table.py"),
                           "--slow", str(tmp_path / "slow"), "--fast", str(tmp_path / "fast"), "--run", "R0"],
                          capture_output=True, text=True)


def test_table_from_both_corners(tmp_path):
    write(tmp_path / "slow", GROUPS)
    write(tmp_path / "fast", GROUPS)
    result = run(tmp_path)
    assert result.returncode == 0
    assert "   * - mac2_*\n     - clk_mac2\n     - 800.0 to 900.0\n" in result.stdout


def test_missing_group_or_unread_line_fails(tmp_path):
    write(tmp_path / "slow", GROUPS[:-1])
    write(tmp_path / "fast", GROUPS)
    assert run(tmp_path).returncode == 1
    write(tmp_path / "slow", GROUPS + ["mac0 clk_mac0 ten"])
    assert run(tmp_path).returncode == 1
