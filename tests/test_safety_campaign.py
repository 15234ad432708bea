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
              "blind_compares": 0, "checks": 504, "skipped": 0, "latent": "pass", "excited": 1,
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
    ({"hung": 1, "latent": "none", "checks": -1}, "hung"),
    ({"fault_rose": 1, "checks": 480}, "safe_detected"),
    ({"checks": 440}, "check_lost"),
    ({"skipped": 3}, "check_lost"),
    ({"latent": "fail", "bit_test": "none"}, "latent_revealed"),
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


def test_unfinished_inject_test_is_undecided():
    with pytest.raises(campaign.CampaignError, match="INJECT"):
        campaign.classify(run(latent="none"), GOLDEN)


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
    assert fields["wrong_beats"] == 223 and fields["detect_sample"] == 206 and fields["latent"] == "pass"
    assert fields["bit_test"] == "none" and fields["fault_misses"] == "0x00000000"


def test_log_without_end_is_unread():
    assert campaign.parse_result((CASES / "bench_result_unread.log").read_text()) is None


def test_garbled_result_is_unread():
    text = (CASES / "bench_result.log").read_text().replace("wrong_beats=223", "wrong_beats 223")
    assert campaign.parse_result(text) is None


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


def test_held_low_patch_applies_to_the_bench(tmp_path):
    patched = campaign.patch_bench(CASES / "bench_fault_held_low.patch", tmp_path / "safety_tb.sv")
    assert patched.read_text() != campaign.BENCH.read_text()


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
