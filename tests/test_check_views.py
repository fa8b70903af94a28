import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def write_views(folder, slow):
    for corner, mean in (("slow", slow), ("typical", 181.3), ("fast", 143.3)):
        (folder / f"tfa_port_{corner}.latency").write_text(f"clk_core clk_core 10 300.0 290.0 310.0\n"
                                                           f"clk_mac mac_clk_in 4 {mean} 240.0 260.0\n")


def run(sdc, views):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "check_views.py"), "--sdc", str(sdc),
                           "--views", str(views)], capture_output=True, text=True)


def test_views_match_the_sdc(tmp_path):
    sdc = tmp_path / "top.sdc"
    sdc.write_text("set mac_tree {slow 249.2 typical 181.3 fast 143.3}\n")
    write_views(tmp_path, 250.0)
    assert run(sdc, tmp_path).returncode == 0


def test_moved_tree_fails(tmp_path):
    sdc = tmp_path / "top.sdc"
    sdc.write_text("set mac_tree {slow 249.2 typical 181.3 fast 143.3}\n")
    write_views(tmp_path, 260.0)
    result = run(sdc, tmp_path)
    assert result.returncode == 1
    assert "slow: clk_mac tree 260.0 ps in the view, 249.2 ps in the SDC FAIL" in result.stdout


def test_missing_view_or_line_fails(tmp_path):
    sdc = tmp_path / "top.sdc"
    sdc.write_text("set mac_tree {slow 249.2 typical 181.3}\n")
    write_views(tmp_path, 249.2)
    assert run(sdc, tmp_path).returncode == 1
    assert run(tmp_path / "none.sdc", tmp_path).returncode == 1


def test_delivered_sdc_is_read():
    figures = __import__("importlib.util").util
    spec = figures.spec_from_file_location("check_views", ROOT / "flow" / "check_views.py")
    module = figures.module_from_spec(spec)
    spec.loader.exec_module(module)
    assert set(module.sdc_figures(ROOT / "constraints" / "tfa_top.func.sdc")) == {"slow", "typical", "fast"}
