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
sys.path.insert(0, str(ROOT / "scripts" / "safety"))
from scan_shift_sim import CLOCK_GATE_MODEL  # noqa: E402
import fault_sites as sites_module  # noqa: E402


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
    path = netlist if isinstance(netlist, Path) else CASES / netlist
    return fault_sites(*with_liberty("sites", "--level", level, "--netlist", path,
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


def test_eco_cells_go_by_clock_domain(tmp_path):
    code, output = sites(tmp_path, "sites_top_eco.v", level="top")
    assert code == 0, output
    units = {row["cell"]: (row["unit"], row["method"]) for row in read(tmp_path / "sites.csv")}
    assert units["eco_bit_0_cell"] == ("control", "clock domain")
    assert units["eco_bit_next_0_cell"] == ("control", "clock domain")
    assert units["eco_reset_cell"] == ("control", "clock domain")
    assert units["eco_select_next_0_cell"] == ("spare_compare", "clock domain")
    assert units["eco_flip_0_cell"] == ("spare_compare", "clock domain")
    assert units["eco_replayed_0_cell"] == ("spare_compare", "clock domain")
    assert units["u_ahb_regs.inject_bit[0]$_SDFFE_PN0P_"] == ("control", "hierarchy")
    assert units["u_checker.inject_select[0]$_SDFFE_PP0P_"] == ("spare_compare", "hierarchy")
    assert "method clock domain            6 output pins" in output


def eco_variant(tmp_path, cells):
    text = (CASES / "sites_top_eco.v").read_text().replace("endmodule", cells + "endmodule")
    (tmp_path / "variant.v").write_text(text)
    return sites(tmp_path, tmp_path / "variant.v", level="top")


def test_eco_cell_on_scan_enable_alone_takes_the_other_rules(tmp_path):
    code, output = eco_variant(tmp_path, """ wire se_tap;
 BUFx2_ASAP7_75t_R eco_tap_0_cell (.A(se),
    .Y(se_tap));
 SDFHx1_ASAP7_75t_R \\u_checker.report_valid$_DFF_P_  (.CLK(clknet),
    .D(report_n),
    .SE(se_tap),
    .SI(report_n),
    .QN());
""")
    assert code == 0, output
    units = {row["cell"]: (row["unit"], row["method"]) for row in read(tmp_path / "sites.csv")}
    assert units["eco_tap_0_cell"] == ("scan", "driven register")


def test_eco_cell_of_both_clocks_fails(tmp_path):
    code, output = eco_variant(tmp_path, """ wire mixed;
 AND2x2_ASAP7_75t_R eco_mixed_cell (.A(bit_n),
    .B(select_n),
    .Y(mixed));
 SDFHx1_ASAP7_75t_R \\u_checker.report_valid$_DFF_P_  (.CLK(clknet),
    .D(mixed),
    .SE(se),
    .SI(report_n),
    .QN());
 SDFHx1_ASAP7_75t_R \\u_ahb_regs.error_tail$_DFF_P_  (.CLK(hclknet),
    .D(mixed),
    .SE(se),
    .SI(bit_n),
    .QN());
""")
    assert code == 1, output
    assert "ECO cell eco_mixed_cell has no single clock domain (clk, hclk)" in output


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


def site_rows(unit, cells):
    return [{"level": "tile", "unit": unit, "method": "hierarchy", "cell": cell, "master": "DFFHQNx1_ASAP7_75t_R",
             "pin": "QN", "net": f"{cell}_q"} for cell in cells]


REFERENCE_CELL = "g_lane[0].lane_unit/accumulator[0]$_DFF_P_"
CARRY_PLAN = {"seed": 4, "levels": {"tile": {"lane": 20, "drain": "all"}}}


def earlier_sample():
    rows = site_rows("lane", [REFERENCE_CELL] + [f"lane_{number:02d}" for number in range(49)])
    rows += site_rows("drain", [f"drain_{number}" for number in range(3)])
    sample = sites_module.draw_sample("tile", rows, CARRY_PLAN)
    return rows, [{key: str(value) for key, value in row.items()} for row in sample]


def test_carried_sample_keeps_ids_and_adds_new_cells_at_the_unit_rate():
    rows, sample = earlier_sample()
    lost = next(row["cell"] for row in sample[1:] if row["unit"] == "lane")
    changed = [row for row in rows if row["cell"] != lost]
    changed += site_rows("lane", [f"eco_{number}_cell" for number in range(10)]) + site_rows("drain", ["eco_d_cell"])
    earlier = {"sample": sample, "cells": {row["cell"] for row in rows}, "summary": {}}
    carried = sites_module.draw_sample("tile", changed, CARRY_PLAN, earlier)

    before = {(row["cell"], row["stuck"]): int(row["id"]) for row in sample}
    after = {(row["cell"], str(row["stuck"])): row["id"] for row in carried}
    kept = [key for key in before if key in after]
    assert all(before[key] == after[key] for key in kept)
    assert len(kept) == len(sample) - sum(1 for row in sample if row["cell"] == lost)
    assert carried[0]["id"] == 1 and carried[0]["unit"] == "reference"

    lane = earlier["summary"]["lane"]
    assert (lane["kept"] + lane["lost"], lane["replaced"], lane["new_sites"]) == (20, lane["lost"], 20)
    assert lane["new"] == round(20 * 20 / 98) == 4
    assert earlier["summary"]["drain"]["new"] == 2
    assert sum(1 for row in carried if row["unit"] == "lane") == 24
    new_ids = sorted(row["id"] for row in carried if (row["cell"], str(row["stuck"])) not in before)
    assert new_ids == list(range(len(sample) + 1, len(sample) + 1 + len(new_ids)))


def test_carried_sample_repeats_itself_and_the_earlier_draw():
    rows, sample = earlier_sample()
    earlier = {"sample": sample, "cells": {row["cell"] for row in rows}, "summary": {}}
    again = sites_module.draw_sample("tile", rows, CARRY_PLAN, earlier)
    assert [(row["id"], row["cell"], str(row["stuck"])) for row in again] == \
        [(int(row["id"]), row["cell"], row["stuck"]) for row in sample]


def test_carried_sample_of_another_reference_fails():
    rows, sample = earlier_sample()
    sample[0]["stuck"] = "0"
    earlier = {"sample": sample, "cells": {row["cell"] for row in rows}, "summary": {}}
    with pytest.raises(sites_module.SiteError, match="fault 1 is not this netlist's reference fault"):
        sites_module.draw_sample("tile", rows, CARRY_PLAN, earlier)


def test_carried_sample_larger_than_the_plan_fails():
    rows, sample = earlier_sample()
    earlier = {"sample": sample, "cells": {row["cell"] for row in rows}, "summary": {}}
    plan = {"seed": 4, "levels": {"tile": {"lane": 12, "drain": "all"}}}
    with pytest.raises(sites_module.SiteError, match="earlier faults of tile lane are carried, more than"):
        sites_module.draw_sample("tile", rows, plan, earlier)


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
