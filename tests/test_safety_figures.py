# =============================================================================
# test_safety_figures.py  Coverage figures and the detection time check
# =============================================================================

import math
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "safety"
FIGURES = ROOT / "scripts" / "safety" / "figures.py"
DETECTION = ROOT / "scripts" / "safety" / "detection_time.py"
Z = 1.959964


def run(script, *options, timeout=120):
    result = subprocess.run([sys.executable, str(script), *[str(option) for option in options]],
                            capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    return result.returncode, result.stdout


def figures_of(output):
    values = {}
    for line in output.splitlines():
        if line.startswith("FIGURE "):
            _, name, value = line.split()
            values[name] = value
    return values


def run_figures(tile="figures_tile.csv", top="figures_top.csv", population="figures_population.csv",
                detection=("--capture-to-fault", "8.2", "--skipped-share", "0.25")):
    return run(FIGURES, "--results", CASES / tile, CASES / top, "--population", CASES / population, *detection)


# =============================================================================
# Figures
# =============================================================================

def test_hand_example():
    status, output = run_figures()
    assert status == 0, output
    values = figures_of(output)
    assert "note: 1 reference fault(s) left out of every figure" in output

    # Outcome counts, the reference fault left out
    assert values["safety_tile_faults"] == "23"
    assert values["safety_tile_dangerous_detected"] == "12"
    assert values["safety_tile_dangerous_missed"] == "2"
    assert values["safety_top_faults"] == "19"
    assert values["safety_top_hung_dangerous"] == "1"
    assert values["safety_top_latent_unrevealed"] == "1"

    # Lane: 6 of 8 dangerous detected, Wilson score interval
    p = 6 / 8
    scale = 1 + Z * Z / 8
    centre = (p + Z * Z / 16) / scale
    half = Z / scale * math.sqrt(p * (1 - p) / 8 + Z * Z / 256)
    assert (centre - half, centre + half) == pytest.approx((0.409275, 0.928521), abs=1e-6)
    assert values["safety_tile_lane_dangerous"] == "8"
    assert values["safety_tile_lane_coverage_pct"] == "75.00"
    assert values["safety_tile_lane_coverage_low_pct"] == "40.93"
    assert values["safety_tile_lane_coverage_high_pct"] == "92.85"
    assert "safety_tile_input_tap_coverage_pct" not in values
    assert values["safety_tile_input_tap_dangerous"] == "0"

    # Strata with dangerous faults, weight = copies x sites:
    #   lane       16 x 400 = 6400, 10 faults, 6 detected, 8 dangerous
    #   window     16 x 100 = 1600,  5 faults, 2 detected, 3 dangerous
    #   drain      16 x 4   =   64,  4 faults (all sites), 4 detected, 4 dangerous
    #   port_rank   1 x 60  =   60,  3 faults, 0 detected, 2 dangerous
    #   rank_b      1 x 40  =   40,  2 faults, 1 detected, 1 dangerous
    #   sequencer   1 x 30  =   30,  2 faults, 0 detected, 1 dangerous
    detected = 6400 * 0.6 + 1600 * 0.4 + 64 * 1.0 + 60 * 0.0 + 40 * 0.5 + 30 * 0.0
    dangerous = 6400 * 0.8 + 1600 * 0.6 + 64 * 1.0 + 60 * 2 / 3 + 40 * 0.5 + 30 * 0.5
    assert (detected, dangerous) == pytest.approx((4564, 6219))
    ratio = 4564 / 6219
    assert ratio == pytest.approx(0.733880, abs=1e-6)

    # W^2 (1 - n/N) / n [pd(1 - pd) - 2R pd(1 - pa) + R^2 pa(1 - pa)], pd detected and pa dangerous fractions
    variance = (6400 ** 2 * (1 - 10 / 400) / 10 * (0.24 - 2 * ratio * 0.6 * 0.2 + ratio ** 2 * 0.16)
                + 1600 ** 2 * (1 - 5 / 100) / 5 * (0.24 - 2 * ratio * 0.4 * 0.4 + ratio ** 2 * 0.24)
                + 0.0
                + 60 ** 2 * (1 - 3 / 60) / 3 * (ratio ** 2 * 2 / 9)
                + 40 ** 2 * (1 - 2 / 40) / 2 * (0.25 - 2 * ratio * 0.25 + ratio ** 2 * 0.25)
                + 30 ** 2 * (1 - 2 / 30) / 2 * (ratio ** 2 * 0.25))
    half = Z * math.sqrt(variance) / 6219
    assert variance == pytest.approx(664793.19, abs=0.01)
    assert (ratio - half, ratio + half) == pytest.approx((0.476917, 0.990843), abs=1e-6)
    assert values["safety_array_dangerous"] == "19"
    assert values["safety_array_coverage_pct"] == "73.39"
    assert values["safety_array_coverage_low_pct"] == "47.69"
    assert values["safety_array_coverage_high_pct"] == "99.08"

    # Samples to detection: 1 2 3 96 5 7, 10 20, 1 1 1 1, 4
    assert values["safety_samples_to_detection_worst"] == "96"
    assert values["safety_samples_to_detection_mean"] == f"{152 / 13:.2f}"

    # (96 - 1) x 8 x 1.25 + 8.2 loops of 64 + 64/7 cycles at 943.4 ps
    assert values["safety_detection_worst_loops"] == "958.2"
    assert values["safety_detection_worst_us"] == f"{958.2 * (64 + 64 / 7) * 943.4e-6:.2f}" == "66.12"
    assert values["safety_detection_mean_loops"] == f"{(152 / 13 - 1) * 10 + 8.2:.1f}" == "115.1"


def test_unknown_outcome_fails():
    status, output = run_figures(tile="figures_unknown_outcome.csv")
    assert status == 1, output
    assert "line 15: unknown outcome 'dangerous_unclear'" in output
    assert "FIGURE" not in output


def test_missing_population_row_fails():
    status, output = run_figures(population="figures_population_missing.csv")
    assert status == 1, output
    assert "the population has no unit tile/window" in output


def test_unit_without_population_row_fails():
    status, output = run_figures(top="figures_unit_unknown.csv")
    assert status == 1, output
    assert "line 7: unit top/spare_lane has no population row" in output


def test_empty_file_fails():
    status, output = run_figures(top="figures_empty.csv")
    assert status == 1, output
    assert "figures_empty.csv: empty file" in output


def test_headerless_file_fails():
    status, output = run_figures(tile="figures_no_header.csv")
    assert status == 1, output
    assert "figures_no_header.csv: header tile,1,reference" in output


def test_unsampled_unit_fails_unless_left_out():
    status, output = run_figures(population="figures_population_unsampled.csv")
    assert status == 1, output
    assert "no sampled fault in tile/scan" in output

    status, output = run_figures(population="figures_population_unsampled.csv",
                                 detection=("--capture-to-fault", "8.2", "--skipped-share", "0.25", "--sampled-only"))
    assert status == 0, output
    assert "note: no sampled fault in tile/scan, left out of the array's estimate" in output
    assert figures_of(output)["safety_array_coverage_pct"] == "73.39"


def test_detection_inputs_required():
    status, output = run_figures(detection=())
    assert status == 1, output
    assert "give --detection" in output


# =============================================================================
# Detection time
# =============================================================================

@pytest.fixture(scope="module")
def bench_run(tmp_path_factory):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    build = tmp_path_factory.mktemp("detection_time")
    status, output = run(DETECTION, "--build", build, "--threads", "2", timeout=900)
    return build, status, output


def test_detection_time_matches(bench_run):
    build, status, output = bench_run
    assert status == 0, output
    values = figures_of(output)
    assert values["detection_interval"] == "8"
    assert values["detection_captured_samples"] == "96"
    assert values["detection_skipped"] == "0"
    assert 760 < float(values["detection_measured_loops"]) < 780
    assert abs(float(values["detection_difference_loops"])) <= 1.0
    assert 52 < float(values["detection_measured_us"]) < 54
    assert "PASS  fault rose at loop" in output


def test_detection_time_feeds_figures(bench_run):
    build, status, output = bench_run
    assert status == 0, output
    status, output = run_figures(detection=("--detection", build / "figures.txt"))
    assert status == 0, output
    capture_to_fault = float(figures_of((build / "figures.txt").read_text())["detection_capture_to_fault_loops"])
    assert figures_of(output)["safety_detection_worst_loops"] == f"{95 * 8 + capture_to_fault:.1f}"


def test_wrong_interval_fails(bench_run):
    build, status, output = bench_run
    assert status == 0, output
    status, output = run(DETECTION, "--log", build / "detection_time.log", "--interval", "7")
    assert status == 1, output
    assert "with INTERVAL 7, 95." in output


def test_missing_bench_line_fails(bench_run, tmp_path):
    build, status, output = bench_run
    assert status == 0, output
    lines = (build / "detection_time.log").read_text().splitlines()
    log = tmp_path / "detection_time.log"
    log.write_text("\n".join(line for line in lines if not line.startswith("FIGURE capture_to_rise_loops")) + "\n")
    status, output = run(DETECTION, "--log", log)
    assert status == 1, output
    assert "the bench printed no capture_to_rise_loops" in output


def test_bench_limit_fails():
    status, output = run(DETECTION, "--log", CASES / "figures_detection_limit.log")
    assert status == 1, output
    assert "the bench did not pass: BENCH FAIL fault still low after 700 loops" in output
