# =============================================================================
# test_clock_targets.py  Clock targets on small clock report sets
# =============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "clock_targets"
CHECK = ROOT / "scripts" / "clock_targets.py"


def run_check(folder):
    result = subprocess.run([sys.executable, str(CHECK), str(folder)],
                            capture_output=True, text=True, timeout=60, cwd=ROOT)
    return result.returncode, result.stdout


# =============================================================================
# Tests
# =============================================================================

def test_targets_met_pass():
    status, output = run_check(CASES / "pass")
    assert status == 0, output
    assert "slow    mxu_tile registers           1675     211.0     228.3     240.5" in output
    assert "mean clk insertion delay, slow        676.3    700.0  PASS" in output
    assert "clk register window, slow              52.4     60.0  PASS    648.0 to 700.4 ps" in output
    assert "clk register window, fast              37.0     45.0  PASS    410.0 to 447.0 ps" in output
    assert "clock_targets: PASS 3 targets met" in output


def test_late_tile_registers_miss_window():
    status, output = run_check(CASES / "window_miss")
    assert status == 1, output
    assert "clk register window, slow              62.5     60.0  FAIL    648.0 to 710.5 ps" in output
    assert "(top 648.0 to 700.4, tiles 651.0 to 710.5)" in output
    assert "clk register window, fast              37.0     45.0  PASS" in output
    assert "clock_targets: FAIL 1 of 3 targets missed" in output


def test_late_tree_misses_insertion_delay():
    status, output = run_check(CASES / "insertion_miss")
    assert status == 1, output
    assert "mean clk insertion delay, slow        701.6    700.0  FAIL" in output
    assert "clk register window, slow              46.0     60.0  PASS" in output
    assert "clock_targets: FAIL 1 of 3 targets missed" in output


def test_missing_row_fails():
    status, output = run_check(CASES / "missing_row")
    assert status == 1, output
    assert "mxu_tile.fast.csv: no row for clk registers" in output
    assert "PASS" not in output


def test_unparsed_field_fails():
    status, output = run_check(CASES / "bad_field")
    assert status == 1, output
    assert "ganymede_mxu.slow.csv:3: max_ps '' is not a number" in output
    assert "PASS" not in output


def test_missing_file_fails(tmp_path):
    for table in (CASES / "pass").glob("*.csv"):
        if table.name != "mxu_tile.slow.csv":
            shutil.copy(table, tmp_path)
    status, output = run_check(tmp_path)
    assert status == 1, output
    assert f"{tmp_path / 'mxu_tile.slow.csv'}: no such file" in output
    assert "PASS" not in output
