# =============================================================================
# test_sync_orders.py  Verdicts of the synchronizer model runs
# =============================================================================

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "sync_orders.py"
sys.path.insert(0, str(ROOT / "scripts"))
import sync_orders  # noqa: E402

ORDERS_RUN = "test=checker_races,seed=12"
PASSING = """record_races: 1 ambiguous trials not judged
REACHED clear_on_count 3
REACHED count_report_apart 8 (count first 4, report first 4)
REACHED one_edge_more 7
checker_races: 98 loops drained and matched, 1176 beats, 1297 misaligned cycles, 98 sample opportunities
checker_races: synchronizer model in 7 instances, 34 first stages took one edge more
BENCH PASS
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
"""
WITHOUT_MODEL = """record_races: count_report_apart and one_edge_more are not reached in this build
checker_races: 98 loops drained and matched, 1176 beats, 1297 misaligned cycles, 98 sample opportunities
BENCH PASS
"""
FAILING = """BENCH FAIL count first, CLEAR with the report: STATUS.RECORD_VALID 0, expected 1 (at 8277.872 ns)
%Error: tb/ganymede_mxu_tb.sv:307: Verilog $stop
Aborting...
"""


def sync_orders_main(work, design, path=None):
    environment = dict(os.environ)
    if path is not None:
        environment["PATH"] = path
    command = [sys.executable, str(SCRIPT), "--work", str(work), "--design", str(design)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=environment, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_passing_run():
    assert sync_orders.judge(ORDERS_RUN, 0, PASSING) == []
    assert sync_orders.reached(PASSING) == {"count_report_apart": 8, "one_edge_more": 7}


def test_other_run_needs_no_orders():
    output = "workload: synchronizer model in 7 instances, 0 first stages took one edge more\nBENCH PASS\n"
    assert sync_orders.judge("test=workload,seed=1", 0, output) == []


def test_order_not_reached_fails():
    output = PASSING.replace("REACHED one_edge_more 7", "REACHED one_edge_more 0")
    assert sync_orders.judge(ORDERS_RUN, 0, output) == ["one_edge_more reached 0 times"]


def test_missing_order_line_fails():
    output = PASSING.replace("REACHED count_report_apart 8 (count first 4, report first 4)\n", "")
    assert sync_orders.judge(ORDERS_RUN, 0, output) == ["no single line REACHED count_report_apart"]


def test_build_without_model_fails():
    problems = sync_orders.judge(ORDERS_RUN, 0, WITHOUT_MODEL)
    assert "no line of the synchronizer model, so the build used rtl/mxu_sync.sv" in problems
    assert "no single line REACHED one_edge_more" in problems


def test_bench_fail_is_reported():
    problems = sync_orders.judge(ORDERS_RUN, 1, FAILING)
    assert problems[0].startswith("BENCH FAIL count first, CLEAR with the report: STATUS.RECORD_VALID 0")
    assert "exit code 1" in problems
    assert "last line is 'Aborting...', not BENCH PASS" in problems


def test_run_without_verdict_fails():
    output = PASSING.replace("BENCH PASS\n", "")
    assert sync_orders.judge(ORDERS_RUN, 0, output) == [
        "last line is 'checker_races: synchronizer model in 7 instances, 34 first stages took one edge more', "
        "not BENCH PASS"]


def test_time_out_fails(tmp_path):
    with pytest.raises(sync_orders.OrdersError, match="timed out after 1 s"):
        sync_orders.run(["sleep", "5"], 1, "sleep", tmp_path, tmp_path / "sleep.log")


def test_missing_tool_fails(tmp_path):
    code, output = sync_orders_main(tmp_path, ROOT / "designs" / "ganymede_mxu.json", path="")
    assert code == 1, output
    assert "SYNC ORDERS FAIL: verilator is not on PATH" in output


def test_bench_without_orders_run_fails(tmp_path):
    design = json.loads((ROOT / "designs" / "ganymede_mxu.json").read_text())
    design["bench"]["plusargs"] = [entry for entry in design["bench"]["plusargs"] if "checker_races" not in entry]
    (tmp_path / "design.json").write_text(json.dumps(design))
    code, output = sync_orders_main(tmp_path / "work", tmp_path / "design.json")
    assert code == 1, output
    assert "SYNC ORDERS FAIL: the bench has no run test=checker_races" in output


def test_missing_source_fails(tmp_path):
    design = json.loads((ROOT / "designs" / "ganymede_mxu.json").read_text())
    design["bench"]["files"].append("tb/no_such_file.sv")
    (tmp_path / "design.json").write_text(json.dumps(design))
    code, output = sync_orders_main(tmp_path / "work", tmp_path / "design.json")
    assert code == 1, output
    assert "no_such_file.sv not found" in output
