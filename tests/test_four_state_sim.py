# =============================================================================
# test_four_state_sim.py  Four-state reset simulation on RTL and a bad case
# =============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "four_state"
SCRIPT = ROOT / "scripts" / "four_state_sim.py"


def four_state(work, *extra):
    command = [sys.executable, str(SCRIPT), "--work", str(work), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def test_rtl_passes(tmp_path):
    code, output = four_state(tmp_path)
    assert code == 0, output
    assert "FOUR STATE PASS: 400 clk and 151 hclk cycles checked, 12 result beats" in output


def test_flag_without_reset_fails(tmp_path):
    code, output = four_state(tmp_path, "--files", str(CASES / "mxu_tile.sv"), str(CASES / "ganymede_mxu.sv"))
    assert code == 1, output
    assert "FOUR STATE UNKNOWN fault in 151 cycles" in output
    assert "FOUR STATE FAIL: 1 control outputs unknown" in output


def test_missing_source_fails(tmp_path):
    code, output = four_state(tmp_path, "--files", str(CASES / "mxu_tile.sv"), str(CASES / "no_such_top.sv"))
    assert code == 1, output
    assert "no_such_top.sv not found" in output
