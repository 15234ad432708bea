# =============================================================================
# test_safety_campaign.py  Fault classes, logs and probes of the campaign
# =============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "safety"
sys.path.insert(0, str(ROOT / "scripts" / "safety"))
import campaign  # noqa: E402

GOLDEN = {"checks": 504, "skipped": 0, "bit_test": "pass"}


def run(**changes):
    """A fault run with no effect, changed by keyword."""
    result = {"wrong_beats": 0, "fault_rose": 0, "hung": 0, "wrong_matched": 0, "wrong_compares": 0,
              "blind_compares": 0, "checks": 504, "skipped": 0, "walk": "pass", "excited": 1,
              "bit_test": "pass"}
    result.update(changes)
    return result


# =============================================================================
# Classes
# =============================================================================

@pytest.mark.parametrize("changes, outcome", [
    ({"wrong_beats": 12, "fault_rose": 1}, "dangerous_detected"),
    ({"wrong_beats": 12, "wrong_compares": 2, "wrong_matched": 2}, "dangerous_missed"),
    ({"wrong_beats": 12}, "dangerous_not_compared"),
    ({"wrong_beats": 12, "hung": 1}, "hung_dangerous"),
    ({"hung": 1, "walk": "none", "checks": -1}, "hung"),
    ({"fault_rose": 1, "checks": 480}, "safe_detected"),
    ({"checks": 440}, "check_lost"),
    ({"skipped": 3}, "check_lost"),
    ({"walk": "fail", "bit_test": "none"}, "latent_revealed"),
    ({"blind_compares": 1}, "latent_unrevealed"),
    ({"bit_test": "fail"}, "latent_unrevealed"),
    ({"bit_test": "fail", "excited": 0}, "latent_unrevealed"),
    ({"fault_rose": 1, "bit_test": "none"}, "safe_detected"),
    ({"excited": 0}, "no_effect_unused"),
    ({}, "no_effect"),
])
def test_every_outcome(changes, outcome):
    assert campaign.classify(run(**changes), GOLDEN) == outcome


def test_mismatch_without_fault_is_undecided():
    with pytest.raises(campaign.CampaignError, match="fault never rose"):
        campaign.classify(run(wrong_beats=12, wrong_compares=1), GOLDEN)


def test_unfinished_walk_is_undecided():
    with pytest.raises(campaign.CampaignError, match="injection walk"):
        campaign.classify(run(walk="none"), GOLDEN)


def test_missing_compare_bit_test_is_undecided():
    with pytest.raises(campaign.CampaignError, match="compare-bit"):
        campaign.classify(run(bit_test="none"), GOLDEN)
    with pytest.raises(campaign.CampaignError, match="compare-bit"):
        campaign.classify(run(bit_test="skipped"), GOLDEN)


def test_tile_model_skips_the_compare_bit_test():
    tile = dict(GOLDEN, bit_test=campaign.BIT_TEST["tile"])
    assert campaign.classify(run(bit_test="skipped"), tile) == "no_effect"


# =============================================================================
# Logs
# =============================================================================

def test_complete_log_is_read():
    fields = campaign.parse_result((CASES / "bench_result.log").read_text())
    assert fields["wrong_beats"] == 223 and fields["detect_sample"] == 206 and fields["walk"] == "pass"
    assert fields["bit_test"] == "none" and fields["fault_misses"] == "0x00000000"
    assert fields["walk_misses"] == "0x00000000"


def test_log_without_end_is_unread():
    assert campaign.parse_result((CASES / "bench_result_unread.log").read_text()) is None


def test_garbled_result_is_unread():
    text = (CASES / "bench_result.log").read_text().replace("wrong_beats=223", "wrong_beats 223")
    assert campaign.parse_result(text) is None


def test_resumed_run_takes_only_complete_logs_of_the_same_run(tmp_path):
    plusargs = ["+mode=fault", "+reference=reference", "+fault_id=1", "+fault_tile=14", "+apply_cycle=1985",
                "+cycle_limit=40000"]
    log = tmp_path / "fault_1.log"
    log.write_text((CASES / "bench_result.log").read_text())
    fields = campaign.finished(log, plusargs)
    assert fields["wrong_beats"] == 223 and fields["seconds"] is None
    assert campaign.finished(log, plusargs[:-1] + ["+cycle_limit=30000"]) is None
    log.write_text((CASES / "bench_result_unread.log").read_text())
    assert campaign.finished(log, plusargs) is None
    assert campaign.finished(tmp_path / "fault_2.log", plusargs) is None


def test_simulator_crash_stops(tmp_path):
    crash = tmp_path / "safety_sim"
    crash.write_text("#!/bin/sh\necho 'SAFETY RESULT mode=fault'\nexit 3\n")
    crash.chmod(0o755)
    with pytest.raises(campaign.CampaignError, match="simulator exit 3"):
        campaign.simulate(crash, tmp_path / "crash.log", [], 10)


def test_wall_clock_time_out_stops(tmp_path):
    slow = tmp_path / "safety_sim"
    slow.write_text("#!/bin/sh\nsleep 5\n")
    slow.chmod(0o755)
    with pytest.raises(campaign.CampaignError, match="time-out"):
        campaign.simulate(slow, tmp_path / "slow.log", [], 1)


# =============================================================================
# Probes and schedule
# =============================================================================

def test_probe_reads_the_net_behind_the_fault_mux():
    netlist = campaign.read_netlist(CASES / "bench_probe_top.v")
    assert netlist["sites"] == {3}
    assert campaign.netlist_bit(netlist, "u_checker.replay_buffer") == "~dut._01_"
    assert campaign.netlist_bit(netlist, "u_checker.inject_armed") == "dut.\\u_checker.armed_q "
    assert campaign.netlist_bit(netlist, "mismatches_gray[0]") == "dut.\\mismatches_gray[0] "
    with pytest.raises(campaign.CampaignError, match="sample_number"):
        campaign.netlist_bit(netlist, "u_checker.sample_number[0]")


def test_models_keep_only_their_own_sites():
    text = (" assign a = (safety_fault == 32'd2) ? 1'b0 : (safety_fault == 32'd3) ? 1'b1 : a_good;\n"
            " assign b = (safety_fault == 32'd4) ? 1'b1 : b_good;\n"
            " always_comb begin\n  case (safety_fault)\n"
            "   32'd2: safety_excited = a_good != 1'b0;\n   32'd4: safety_excited = b_good != 1'b1;\n"
            "   default: safety_excited = 1'b0;\n  endcase\n end\n")
    kept = campaign.restrict_sites(text, {3})
    assert " assign a = (safety_fault == 32'd3) ? 1'b1 : a_good;\n" in kept
    assert " assign b = b_good;\n" in kept
    assert "32'd2:" not in kept and "32'd4:" not in kept and "default:" in kept
    assert campaign.partition([1, 2, 3, 4, 5], 2) == [[1, 4], [2, 5], [3]]


def test_unreadable_fault_select_stops():
    with pytest.raises(campaign.CampaignError, match="fault select"):
        campaign.restrict_sites(" assign a = safety_fault[3] ? 1'b0 : a_good;\n", {3})


def test_schedule_with_a_repeated_pattern_is_seen():
    assert campaign.schedule(CASES / "bench_compares_good.txt", 2) == (2, 0)
    assert campaign.schedule(CASES / "bench_compares_repeat.txt", 2) == (2, 1)


@pytest.mark.parametrize("patch", ["bench_fault_held_low.patch", "bench_forced_two_bits.patch",
                                   "bench_walk_wrong_bit.patch"])
def test_failing_bench_patches_apply(tmp_path, patch):
    patched = campaign.patch_bench(CASES / patch, tmp_path / "safety_tb.sv")
    assert patched.read_text() != campaign.BENCH.read_text()


def test_golden_run_with_a_failed_walk_stops(tmp_path):
    level = tmp_path / "top"
    (level / "model_0" / "obj_dir").mkdir(parents=True)
    (level / "models.json").write_text('{"models": [{"model": "model_0", "ids": [1]}]}')
    line = (CASES / "bench_result.log").read_text().splitlines()[1]
    line = line.replace("mode=fault", "mode=golden").replace("fault_rose=1", "fault_rose=0")
    line = line.replace("mismatches=2", "mismatches=0").replace("walk=pass walk_misses=0x00000000",
                                                                  "walk=fail walk_misses=0xffff0000")
    line = line.replace("bit_test=none", "bit_test=pass").replace("end_sample=504", "end_sample=600")
    binary = level / "model_0" / "obj_dir" / "safety_sim"
    binary.write_text(f"#!/bin/sh\necho '{line}'\necho 'SAFETY END'\n")
    binary.chmod(0o755)
    with pytest.raises(campaign.CampaignError, match="injection walk gave fail, bits missed 0xffff0000"):
        campaign.golden("top", tmp_path, 10)


def test_sample_table_header_is_checked(tmp_path):
    table = tmp_path / "sample.csv"
    table.write_text("id,level,unit\n1,tile,lane\n")
    with pytest.raises(campaign.CampaignError, match="header"):
        campaign.read_samples(table, "tile")


# =============================================================================
# Compare-bit test
# =============================================================================

def test_top_model_forces_every_lane_drain():
    lines = "\n".join(campaign.drain_force(True))
    assert "localparam bit CHECKER_NETLIST = 1'b1;" in lines
    assert lines.count(" = forced_drain;") == 96 and lines.count(": release ") == 96
    assert "  5: force dut.\\u_tile[0].u_tile .g_lane[5].lane_unit.drain = forced_drain;" in lines
    assert "125: release dut.\\u_tile[15].u_tile .g_lane[5].lane_unit.drain;" in lines


def test_tile_model_has_no_drain_force():
    lines = "\n".join(campaign.drain_force(False))
    assert "localparam bit CHECKER_NETLIST = 1'b0;" in lines
    assert "force dut" not in lines and lines.count("$fatal") == 2


def test_compare_cell_is_found_through_repeaters():
    site = campaign.compare_site(CASES / "bench_compare_top.v", CASES / "bench_compare_sites.csv", 5)
    assert (site["cell"], site["master"], site["unit"]) == ("_205_", "XNOR2xp5_ASAP7_75t_R", "crossing")


def test_compare_cell_is_found_behind_the_injection():
    for bit, cell in [(8, "_210_"), (9, "_212_")]:
        site = campaign.compare_site(CASES / "bench_compare_top.v", CASES / "bench_compare_sites.csv", bit)
        assert site["cell"] == cell


def test_probe_reads_the_armed_bit():
    assert ("probe_inject_select", "u_checker.inject_select", 5) in campaign.PROBES
    assert "logic [4:0]       probe_inject_select;" in campaign.PROBE_DECLARATIONS


def test_compare_cell_must_be_single():
    with pytest.raises(campaign.CampaignError, match="2 XOR or XNOR cells"):
        campaign.compare_site(CASES / "bench_compare_top.v", CASES / "bench_compare_sites.csv", 6)
    with pytest.raises(campaign.CampaignError, match="no cell reads"):
        campaign.compare_site(CASES / "bench_compare_top.v", CASES / "bench_compare_sites.csv", 7)


def test_compare_sample_holds_both_stuck_values(tmp_path):
    out = tmp_path / "sample.csv"
    args = type("Args", (), {"netlist": CASES / "bench_compare_top.v", "sites": CASES / "bench_compare_sites.csv",
                             "samples": CASES / "bench_compare_sample.csv", "bit": 5, "out": out})
    campaign.write_compare_sample(args)
    samples = campaign.read_samples(out, "top")
    assert sorted(samples) == [1, 2, 3] and samples[1]["unit"] == "reference"
    assert [samples[2]["stuck"], samples[3]["stuck"]] == ["0", "1"] and samples[3]["cell"] == "_205_"


# =============================================================================
# Recheck
# =============================================================================

def campaign_rows():
    rows = []
    for number, outcome in enumerate(["dangerous_detected", "no_effect", "no_effect_unused", "safe_detected"], 1):
        row = {column: "" for column in campaign.RESULT_COLUMNS}
        row.update(level="top", id=str(number), unit="spare_compare", stuck="1", tile="-1", apply_cycle="2001",
                   outcome=outcome, wrong_beats="0", window_samples="436", compares="437", wrong_compares="0",
                   checks="504", skipped="0", excited="1")
        rows.append(row)
    return rows


def test_recheck_merges_only_failed_bit_tests():
    rows = campaign_rows()
    reruns = [dict(rows[1], outcome="latent_unrevealed"), dict(rows[2])]
    merged, changed = campaign.merge_recheck(rows, reruns)
    assert changed == {2: "latent_unrevealed"}
    assert [row["outcome"] for row in merged] == ["dangerous_detected", "latent_unrevealed", "no_effect_unused",
                                                  "safe_detected"]
    assert merged[1] == dict(rows[1], outcome="latent_unrevealed") and merged[3] is rows[3]


def test_recheck_keeps_a_bus_hang_of_the_bit_test():
    rows = campaign_rows()
    merged, changed = campaign.merge_recheck(rows, [dict(rows[2], outcome="hung")])
    assert changed == {3: "hung"} and merged[2]["outcome"] == "hung"


def test_recheck_that_does_not_repeat_stops():
    rows = campaign_rows()
    with pytest.raises(campaign.CampaignError, match="compares 436 against 437"):
        campaign.merge_recheck(rows, [dict(rows[1], compares=436)])
    with pytest.raises(campaign.CampaignError, match="outcome check_lost against no_effect"):
        campaign.merge_recheck(rows, [dict(rows[1], outcome="check_lost")])


def test_results_header_is_checked(tmp_path):
    table = tmp_path / "results.csv"
    table.write_text("level,id,unit,outcome\ntop,1,capture,no_effect\n")
    with pytest.raises(campaign.CampaignError, match="header"):
        campaign.read_results(table)


# =============================================================================
# Rerun on a changed netlist
# =============================================================================

def test_rerun_takes_the_changed_netlist_and_lists_gone_cells():
    samples = {1: {"id": "1", "level": "top", "unit": "reference", "cell": "_201_", "master": "INVx2_ASAP7_75t_R",
                   "pin": "Y", "net": "old_net", "stuck": "0"},
               7: {"id": "7", "level": "top", "unit": "control", "cell": "_205_", "master": "XNOR2x2_ASAP7_75t_R",
                   "pin": "Y", "net": "_104_", "stuck": "1"},
               9: {"id": "9", "level": "top", "unit": "control", "cell": "_22374_", "master": "INVx1_ASAP7_75t_R",
                   "pin": "Y", "net": "_9_", "stuck": "1"}}
    rows, gone = campaign.carry_rows(samples, [1, 7, 9], CASES / "bench_compare_sites.csv")
    assert gone == [9] and sorted(rows) == [1, 7]
    assert (rows[1]["master"], rows[1]["net"], rows[1]["moved"]) == ("INVx1_ASAP7_75t_R", "u_checker.replayed[5]", "")
    assert (rows[7]["master"], rows[7]["unit"], rows[7]["moved"]) == ("XNOR2xp5_ASAP7_75t_R", "control", "crossing")


def test_rerun_stops_when_the_reference_fault_is_not_detected(tmp_path, monkeypatch):
    rows = campaign_rows()
    rows[1]["outcome"] = "latent_unrevealed"
    samples = {number: {"id": str(number), "level": "top", "unit": "spare_compare", "cell": "_205_",
                        "master": "XNOR2xp5_ASAP7_75t_R", "pin": "Y", "net": "_104_", "stuck": "1"}
               for number in (1, 2, 3, 4)}
    monkeypatch.setattr(campaign, "read_results", lambda path: rows)
    monkeypatch.setattr(campaign, "read_samples", lambda path, level: samples)
    monkeypatch.setattr(campaign, "run_tool", lambda *arguments: "")
    monkeypatch.setattr(campaign, "build", lambda *arguments: [])
    monkeypatch.setattr(campaign, "golden", lambda *arguments: {"seconds": 1.0})
    for name in ("beats.hex", "compares.txt"):
        for folder in (tmp_path / "campaign", tmp_path / "work"):
            (folder / "top" / "reference").mkdir(parents=True, exist_ok=True)
            (folder / "top" / "reference" / name).write_text("same\n")
    monkeypatch.setattr(campaign, "run_faults",
                        lambda level, work, samples, ids, *rest: ([dict(rows[0], outcome="hung")], [{}]))
    args = type("Args", (), {"campaign": tmp_path / "campaign", "work": tmp_path / "work", "outcomes":
                             ["latent_unrevealed"], "sites": CASES / "bench_compare_sites.csv", "netlist": tmp_path,
                             "timeout": 10, "build_jobs": 1, "sites_per_model": 0, "fault_timeout": 10, "jobs": 1})
    with pytest.raises(campaign.CampaignError, match="the reference fault gave hung on the changed netlist"):
        campaign.rerun(args)
