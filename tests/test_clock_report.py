# =============================================================================
# test_clock_report.py  Clock report on small built and unbuilt trees
# =============================================================================

import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "clock_report"
CHECK = ROOT / "scripts" / "clock_report.tcl"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def openroad():
    path = shutil.which("openroad")
    if path is None:
        pytest.fail("openroad is not installed")
    return path


def make_layout(tmp_path, case):
    script = tmp_path / "write.tcl"
    layout = tmp_path / f"{case}.odb"
    script.write_text(
        f"read_lef {PLATFORM / 'lef/asap7_tech_1x_201209.lef'}\n"
        f"read_lef {PLATFORM / 'lef/asap7sc7p5t_28_R_1x_220121a.lef'}\n"
        f"read_def {CASES / (case + '.def')}\n"
        f"write_db {layout}\n")
    subprocess.run([openroad(), "-exit", "-no_init", "-no_splash", str(script)],
                   capture_output=True, text=True, timeout=120, check=True)
    return layout


def run_check(tmp_path, layout, corner="slow", spef=CASES / "mini.spef"):
    settings = {
        "CLOCK_REPORT_LEVEL": "mini_clock",
        "CLOCK_REPORT_CORNER": corner,
        "CLOCK_REPORT_CLOCKS": "clk",
        "CLOCK_REPORT_ODB": str(layout),
        "CLOCK_REPORT_SPEF": str(spef),
        "CLOCK_REPORT_SDC": str(CASES / "mini.sdc"),
        "CLOCK_REPORT_OUT": str(tmp_path / "out"),
    }
    result = subprocess.run([openroad(), "-exit", "-no_init", "-no_splash", "-threads", "1", str(CHECK)],
                            env={**os.environ, **settings}, capture_output=True, text=True, timeout=300, cwd=ROOT)
    return result.returncode, result.stdout


# =============================================================================
# Tests
# =============================================================================

def test_built_tree_passes(tmp_path):
    status, output = run_check(tmp_path, make_layout(tmp_path, "tree"))
    assert status == 0, output
    assert "clk      tree of mini_clock: 1 buffers and inverters, 0 clock gates, depth 1, largest fanout 4" in output
    assert "clk      registers               4 pins" in output
    assert "clock_report: PASS" in output
    table = (tmp_path / "out" / "mini_clock.slow.csv").read_text().splitlines()
    assert table[1].startswith("mini_clock,slow,clk,registers,4,")


def test_unbuilt_tree_fails(tmp_path):
    status, output = run_check(tmp_path, make_layout(tmp_path, "no_tree"), corner="fast")
    assert status == 1, output
    assert "clock_report: FAIL clk has no clock tree (no buffer on its nets)" in output
    assert "PASS" not in output


def test_tree_without_registers_fails(tmp_path):
    status, output = run_check(tmp_path, make_layout(tmp_path, "no_registers"))
    assert status == 1, output
    assert "clock_report: FAIL clk reaches no register" in output


def test_missing_parasitics_fail(tmp_path):
    missing = tmp_path / "missing.spef"
    status, output = run_check(tmp_path, make_layout(tmp_path, "tree"), spef=missing)
    assert status == 1, output
    assert f"clock_report: FAIL no file {missing}" in output
