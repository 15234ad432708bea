# =============================================================================
# test_flat_timing.py  Flat timing on a two-tile mini top
# =============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flat_timing"
CHECK = ROOT / "scripts" / "flat_timing.py"


def run_check(out, mode="func", corners="slow", **changes):
    if shutil.which("sta") is None:
        pytest.fail("sta is not installed")
    files = {
        "top-netlist": CASES / "mini_top.v",
        "tile-netlist": CASES / "mini_tile.v",
        "top-spef": CASES / "mini_top.spef",
        "tile-spef": CASES / "mini_tile.spef",
    }
    files.update(changes)
    command = [sys.executable, str(CHECK), "--top", "mini_top", "--tile", "mini_tile", "--tiles", "2",
               "--sdc", str(CASES / "mini.{mode}.sdc"), "--modes", mode, "--corners", corners,
               "--unannotated-limit", "0", "--threads", "1", "--jobs", "2", "--timeout", "120", "--out", str(out)]
    for option, path in files.items():
        command += [f"--{option}", str(path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=ROOT)
    return result.returncode, result.stdout


# =============================================================================
# Tests
# =============================================================================

def test_annotated_mini_top_passes(tmp_path):
    status, output = run_check(tmp_path, corners="slow,fast")
    assert status == 0, output
    assert "PASS" in output
    summary = (tmp_path / "summary.csv").read_text().splitlines()
    assert len(summary) == 3
    assert summary[1].startswith("func,slow,spef,propagated,8,2,0,0,0,")
    assert (tmp_path / "func_slow" / "setup.rpt").read_text().count("Startpoint") == 7


def test_negative_slack_fails(tmp_path):
    status, output = run_check(tmp_path, mode="tight")
    assert status == 1, output
    assert "FAIL  tight slow: setup slack -81.5 ps on 4 endpoints" in output


def test_missing_spef_fails(tmp_path):
    status, output = run_check(tmp_path, **{"tile-spef": tmp_path / "missing.spef"})
    assert status == 1, output
    assert f"FAIL  func slow: no parasitics {tmp_path / 'missing.spef'}" in output


def test_unannotated_net_fails(tmp_path):
    status, output = run_check(tmp_path, **{"tile-spef": CASES / "mini_tile_partial.spef"})
    assert status == 1, output
    assert "FAIL  func slow: 2 drivers with loads lack parasitics, limit 0 (annotation.log)" in output


def test_unlinked_tile_fails(tmp_path):
    status, output = run_check(tmp_path, **{"tile-netlist": CASES / "mini_top.v"})
    assert status == 1, output
    assert "FAIL  func slow: link: mini_top does not link" in output


def test_unconstrained_endpoint_fails(tmp_path):
    status, output = run_check(tmp_path, mode="open")
    assert status == 1, output
    assert "FAIL  open slow: check_setup: Warning: There is 1 unconstrained endpoint." in output


def test_crash_is_not_a_pass(tmp_path):
    broken = tmp_path / "broken.spef"
    broken.write_text("*SPEF \"ieee 1481-1999\"\n*D_NET\n")
    status, output = run_check(tmp_path / "out", **{"top-spef": broken})
    assert status == 1, output
    assert "PASS" not in output
