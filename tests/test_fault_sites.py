# =============================================================================
# test_fault_sites.py  Fault sites, samples and instrumentation on small netlists
# =============================================================================

import csv
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "safety"
SCRIPT = ROOT / "scripts" / "safety" / "fault_sites.py"
PACKAGE = ROOT / "tb" / "safety" / "safety_fault_pkg.sv"
LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [LIBERTY_DIR / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
           LIBERTY_DIR / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
           LIBERTY_DIR / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"]

sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift_sim import CLOCK_GATE_MODEL  # noqa: E402


def fault_sites(*arguments):
    command = [sys.executable, str(SCRIPT), *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def with_liberty(*arguments):
    options = []
    for path in LIBERTY:
        options += ["--liberty", path]
    return [*arguments, *options]


def sites(work, netlist, level="tile"):
    return fault_sites(*with_liberty("sites", "--level", level, "--netlist", CASES / netlist,
                                     "--sites", work / "sites.csv", "--population", work / "population.csv"))


def read(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


# =============================================================================
# Sites and units
# =============================================================================

def test_tile_units_by_hierarchy_and_driven_register(tmp_path):
    code, output = sites(tmp_path, "sites_tile.v")
    assert code == 0, output
    units = {row["cell"]: (row["unit"], row["method"]) for row in read(tmp_path / "sites.csv")}
    assert units == {
        "input1":                                    ("input_tap", "source"),
        "clkbuf_0_clk":                              ("clock_gate", "driven register"),
        "input2":                                    ("scan", "driven register"),
        "g_lane[0].lane_unit/accumulator_gate/icg":  ("clock_gate", "hierarchy"),
        "input_line[0]$_DFF_P_":                     ("input_tap", "hierarchy"),
        "_10_":                                      ("input_tap", "source"),
        "g_lane[0].lane_unit/accumulator[0]$_DFF_P_": ("lane", "hierarchy"),
        "g_lane[0].lane_unit/accumulator[1]$_DFF_P_": ("lane", "hierarchy"),
        "_11_":                                      ("drain", "driven register"),
        "hold7":                                     ("scan", "driven register"),
        "out_data[0]$_DFF_P_":                       ("drain", "hierarchy"),
        "_13_":                                      ("drain", "driven register"),
        "input_line[1]$_DFF_P_":                     ("input_tap", "hierarchy"),
        "drain_word[0]$_DFF_P_":                     ("drain", "hierarchy"),
        "output3":                                   ("drain", "source"),
        "scan_out_buffer_0":                         ("scan", "hierarchy"),
        "_12_":                                      ("drain", "driven register"),
        "clkload0":                                  ("clock_gate", "input net"),
    }
    population = {row["unit"]: (int(row["cells"]), int(row["sites"])) for row in read(tmp_path / "population.csv")}
    assert population == {"clock_gate": (3, 6), "drain": (6, 12), "input_tap": (4, 8), "lane": (2, 4),
                          "scan": (3, 6)}
    assert "SITES tile: 18 output pins, 36 sites" in output


def test_top_units_and_tile_block(tmp_path):
    code, output = sites(tmp_path, "sites_top.v", level="top")
    assert code == 0, output
    units = {row["cell"]: row["unit"] for row in read(tmp_path / "sites.csv")}
    assert units["input5"] == "port_rank"
    assert units["_20_"] == "port_rank"
    assert units["clkbuf_0_clk"] == "clock_tree"
    assert units["input6"] == "scan"
    assert units["output9"] == "result_merge"
    assert units["output10"] == "control"
    assert "u_tile[0].u_tile" not in units
    assert "hard block mxu_tile 1 instances" in output


@pytest.mark.parametrize("netlist, message", [
    ("sites_unknown_cell.v", "unknown cell master NAND9xp5_ASAP7_75t_R"),
    ("sites_unparsed.v", "sites_unparsed.v:92: cannot parse statement at 'always'"),
    ("sites_bad_pin.v", "pin C of NAND2xp5_ASAP7_75t_R has no known direction"),
])
def test_bad_netlist_fails(tmp_path, netlist, message):
    code, output = sites(tmp_path, netlist)
    assert code == 1, output
    assert "FAULT SITES FAIL" in output
    assert message in output
    assert not (tmp_path / "sites.csv").exists()


# =============================================================================
# Sample
# =============================================================================

def sample(work, plan):
    return fault_sites("sample", "--level", "tile", "--sites", work / "sites.csv", "--plan", CASES / plan,
                       "--out", work / "sample.csv")


def test_sample_is_stratified_and_repeatable(tmp_path):
    assert sites(tmp_path, "sites_tile.v")[0] == 0
    code, output = sample(tmp_path, "sites_plan.json")
    assert code == 0, output
    first = read(tmp_path / "sample.csv")
    assert sample(tmp_path, "sites_plan.json")[0] == 0
    assert read(tmp_path / "sample.csv") == first

    assert first[0]["id"] == "1"
    assert (first[0]["unit"], first[0]["cell"], first[0]["pin"], first[0]["stuck"]) == \
        ("reference", "g_lane[0].lane_unit/accumulator[0]$_DFF_P_", "QN", "1")
    counts = {}
    for row in first[1:]:
        counts[row["unit"]] = counts.get(row["unit"], 0) + 1
    assert counts == {"clock_gate": 2, "drain": 3, "input_tap": 2, "lane": 4, "scan": 2}
    assert [row["id"] for row in first] == [str(number) for number in range(1, 15)]
    assert len({(row["cell"], row["pin"], row["stuck"]) for row in first[1:]}) == 13


def test_sample_without_a_unit_fails(tmp_path):
    assert sites(tmp_path, "sites_tile.v")[0] == 0
    code, output = sample(tmp_path, "sites_plan_missing.json")
    assert code == 1, output
    assert "plan for the tile has no count for unit scan" in output


# =============================================================================
# Instrumentation
# =============================================================================

def instrument(work, sample_path):
    return fault_sites(*with_liberty("instrument", "--level", "tile", "--netlist", CASES / "sites_tile.v",
                                     "--sample", sample_path, "--out", work / "instrumented.v"))


def cell_models(work):
    script = work / "models.ys"
    script.write_text("read_liberty -ignore_miss_func " + " ".join(map(str, LIBERTY)) +
                      f"\nwrite_verilog -noattr {work / 'liberty_models.v'}\n")
    subprocess.run(["yosys", "-q", str(script)], check=True, timeout=300)
    (work / "clock_gate_model.v").write_text(CLOCK_GATE_MODEL.format(name="ICGx1_ASAP7_75t_R"))
    return [work / "liberty_models.v", work / "clock_gate_model.v"]


def test_instrumented_netlist_lints_and_sticks(tmp_path):
    assert sites(tmp_path, "sites_tile.v")[0] == 0
    assert sample(tmp_path, "sites_plan.json")[0] == 0
    code, output = instrument(tmp_path, tmp_path / "sample.csv")
    assert code == 0, output
    text = (tmp_path / "instrumented.v").read_text()
    assert ".QN(q1_good)" in text
    assert ("assign q1 = (safety_fault == 32'd1) ? 1'b1 : (safety_fault == 32'd9) ? 1'b0 : "
            "(safety_fault == 32'd10) ? 1'b1 : q1_good;") in text
    assert "INVx1_ASAP7_75t_R clkload0 (.A(clknet),\n    .Y(\\safety_open.clkload0.Y_good ));" in text

    models = cell_models(tmp_path)
    # The kit's cell models and the unused inputs of the case raise warnings of their own
    lint = subprocess.run(["verilator", "--lint-only", "-Wall", "-Wno-DECLFILENAME", "-Wno-UNUSEDSIGNAL",
                           "-Wno-MULTITOP", "-Wno-LATCH", "--top-module", "mxu_tile",
                           str(PACKAGE), *map(str, models), str(tmp_path / "instrumented.v")],
                          capture_output=True, text=True, timeout=600)
    assert lint.returncode == 0, lint.stdout + lint.stderr

    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "--threads", "1", "-j", "2", "--top-module", "sites_tb", "-o", "sites_sim",
                            str(PACKAGE), *map(str, models), str(tmp_path / "instrumented.v"),
                            str(CASES / "sites_tb.sv")],
                           cwd=tmp_path, capture_output=True, text=True, timeout=900)
    assert build.returncode == 0, build.stdout[-3000:] + build.stderr[-3000:]
    run = subprocess.run([str(tmp_path / "obj_dir" / "sites_sim")], capture_output=True, text=True, timeout=300)
    assert "SITES CHECK errors 0 excited" in run.stdout, run.stdout
    assert "excited 0" not in run.stdout, run.stdout


def test_instrument_rejects_a_sample_of_another_netlist(tmp_path):
    assert sites(tmp_path, "sites_tile.v")[0] == 0
    assert sample(tmp_path, "sites_plan.json")[0] == 0
    rows = read(tmp_path / "sample.csv")
    rows[0]["net"] = "q2"
    with open(tmp_path / "moved.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    code, output = instrument(tmp_path, tmp_path / "moved.csv")
    assert code == 1, output
    assert "fault 1: pin QN of g_lane[0].lane_unit/accumulator[0]$_DFF_P_ does not drive q2" in output
