# =============================================================================
# test_cell_breakdown.py  Cell counts by unit and kind on small netlists
# =============================================================================

import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "safety"
SCRIPT = ROOT / "scripts" / "cell_breakdown.py"
LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [LIBERTY_DIR / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
           LIBERTY_DIR / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
           LIBERTY_DIR / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"]


def build_folder(work, skip=()):
    for module, level in (("mxu_tile", "tile"), ("ganymede_mxu", "top")):
        base = work / module / "results" / "asap7" / module / "base"
        base.mkdir(parents=True)
        for case, name in ((f"sites_{level}.v", "6_final.v"), (f"sites_{level}.def", "6_final.def"),
                           (f"sites_{level}_synth.v", "1_2_yosys.v")):
            if name not in skip:
                shutil.copy(CASES / case, base / name)
    return work


def breakdown(build):
    command = [sys.executable, str(SCRIPT), "--build", str(build)]
    for path in LIBERTY:
        command += ["--liberty", str(path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def row(output, title, name):
    block = output.split(title, 1)[1]
    for line in block.splitlines():
        fields = line.split()
        if fields and fields[0] == name:
            return fields[1:]
    raise AssertionError(f"no row {name} under {title}")


def test_counts_by_unit_kind_and_level(tmp_path):
    code, output = breakdown(build_folder(tmp_path))
    assert code == 0, output
    tile = "tile final netlist"
    assert row(output, tile, "lane") == ["2", "0", "0", "0", "0", "0", "0", "0", "2"]
    assert row(output, tile, "input_tap") == ["2", "0", "1", "0", "0", "1", "0", "0", "4"]
    assert row(output, tile, "clock_gate") == ["0", "1", "0", "2", "0", "0", "0", "0", "3"]
    assert row(output, tile, "scan") == ["0", "0", "1", "0", "1", "1", "0", "0", "3"]
    assert row(output, tile, "drain") == ["2", "0", "2", "0", "0", "1", "1", "0", "6"]
    assert row(output, tile, "total") == ["6", "1", "4", "2", "1", "3", "1", "0", "18"]
    assert row(output, tile, "physical-only") == ["tap", "2", "fill", "1", "decap", "1", "(from", "the", "DEF)"]
    assert row(output, "Cells of each level", "tile") == ["4", "18", "2", "20", "0", "20"]
    assert row(output, "Cells of each level", "top") == ["1", "10", "1", "11", "1", "12"]
    assert "CELLS design placed 16 x 20 + 11 = 331" in output
    assert "CELL BREAKDOWN PASS" in output


def test_missing_def_fails(tmp_path):
    code, output = breakdown(build_folder(tmp_path, skip=("6_final.def",)))
    assert code == 1, output
    assert "CELL BREAKDOWN FAIL" in output
    assert "6_final.def not found" in output


def test_def_without_components_fails(tmp_path):
    build = build_folder(tmp_path)
    definition = build / "ganymede_mxu" / "results" / "asap7" / "ganymede_mxu" / "base" / "6_final.def"
    definition.write_text("VERSION 5.8 ;\nDESIGN ganymede_mxu ;\nEND DESIGN\n")
    code, output = breakdown(build)
    assert code == 1, output
    assert "has no COMPONENTS section" in output


def test_unknown_cell_fails(tmp_path):
    build = build_folder(tmp_path)
    shutil.copy(CASES / "sites_unknown_cell.v", build / "mxu_tile" / "results" / "asap7" / "mxu_tile" / "base" /
                "6_final.v")
    code, output = breakdown(build)
    assert code == 1, output
    assert "unknown cell master NAND9xp5_ASAP7_75t_R" in output
