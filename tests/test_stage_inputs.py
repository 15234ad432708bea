# =============================================================================
# test_stage_inputs.py  Stage input lists against the hooks' files
# =============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "stage_inputs"
CHECK = ROOT / "flow" / "stage_inputs.py"


def run_check(*makefiles):
    arguments = [sys.executable, str(CHECK)]
    for makefile in makefiles:
        arguments += ["-f", str(makefile)]
    return subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True)


def test_project_lists_pass():
    result = run_check()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "every file that the hooks read is listed" in result.stdout
    assert "over 13 stages of 2 levels" in result.stdout


# Each case takes one entry out of the project's own list: a hook, a file
# that hooks source, and a file that a hook opens by a fixed path.
@pytest.mark.parametrize("case, level, stage, missing, hook, inputs", [
    ("drop_post_cts.mk", "mxu_tile", "cts", "flow/mxu_tile/post_cts.tcl", "POST_CTS_TCL", "TILE_CTS_INPUTS"),
    ("drop_geometry.mk", "ganymede_mxu", "place", "flow/ganymede_mxu/geometry.tcl", "PRE_FLOORPLAN_TCL",
     "TOP_PLACE_INPUTS"),
    ("drop_bumps.mk", "ganymede_mxu", "finish", "signoff/ganymede_mxu.bumps.toml", "POST_FINAL_REPORT_TCL",
     "TOP_FINISH_INPUTS"),
])
def test_list_without_a_hook_file_fails(case, level, stage, missing, hook, inputs):
    result = run_check(CASES / case)
    assert result.returncode == 1, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert len(lines) == 1, result.stdout
    assert lines[0].startswith(f"stage_inputs: {level} {stage}: {missing}, read through ")
    assert hook in lines[0]
    assert lines[0].endswith(f"is missing from {inputs}")
