#!/usr/bin/env python3
# =============================================================================
# figures.py  Checker coverage and detection time of a campaign
# =============================================================================

import argparse
import csv
import math
import re
import sys
from pathlib import Path

RESULT_HEADER = ["level", "id", "unit", "stuck", "tile", "apply_cycle", "outcome", "wrong_beats",
                 "first_wrong_sample", "detect_sample", "samples_to_detection", "window_samples", "compares",
                 "wrong_compares", "checks", "skipped", "excited"]
POPULATION_HEADER = ["level", "unit", "cells", "sites"]

OUTCOMES = ["dangerous_detected", "dangerous_missed", "dangerous_not_compared", "hung_dangerous", "hung",
            "safe_detected", "check_lost", "latent_revealed", "latent_unrevealed", "no_effect_unused", "no_effect"]
DANGEROUS = OUTCOMES[:4]

UNITS = {
    "tile": ["lane", "window", "input_tap", "drain", "clock_gate", "scan"],
    "top":  ["port_rank", "rank_a", "rank_b", "sequencer", "result_merge", "capture", "sram_wrapper",
             "spare_compare", "control", "crossing"],
}
COPIES = {"tile": 16, "top": 1}
REFERENCE_UNIT = "reference"

Z = 1.959964
LOOP_BEATS = 64
IDLE_EVERY = 8
CYCLES_PER_LOOP = LOOP_BEATS + LOOP_BEATS / (IDLE_EVERY - 1)
PERIOD_PS = 943.4

FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$")


class FiguresError(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================

def read_table(path, header):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        first = next(reader, None)
        if first is None:
            raise FiguresError(f"{path}: empty file")
        if [name.strip() for name in first] != header:
            raise FiguresError(f"{path}: header {','.join(first)}, expected {','.join(header)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(header):
                raise FiguresError(f"{path} line {number}: {len(row)} fields, expected {len(header)}")
            rows.append((number, dict(zip(header, (value.strip() for value in row)))))
    if not rows:
        raise FiguresError(f"{path}: no rows")
    return rows


def whole_number(path, number, row, key, least=0):
    try:
        value = int(row[key])
    except ValueError:
        raise FiguresError(f"{path} line {number}: {key} '{row[key]}' is not a whole number")
    if value < least:
        raise FiguresError(f"{path} line {number}: {key} {value} is below {least}")
    return value


def read_population(paths):
    units = {}
    for path in paths:
        for number, row in read_table(path, POPULATION_HEADER):
            level, unit = row["level"], row["unit"]
            if level not in UNITS:
                raise FiguresError(f"{path} line {number}: unknown level '{level}'")
            if not unit:
                raise FiguresError(f"{path} line {number}: no unit")
            if unit == REFERENCE_UNIT:
                continue
            if (level, unit) in units:
                raise FiguresError(f"{path} line {number}: unit {level}/{unit} listed twice")
            units[(level, unit)] = {"cells": whole_number(path, number, row, "cells"),
                                    "sites": whole_number(path, number, row, "sites")}
    for level, names in UNITS.items():
        for unit in names:
            if (level, unit) not in units:
                raise FiguresError(f"the population has no unit {level}/{unit}")
    return units


def read_results(paths, units):
    faults = {}
    excluded = 0
    for path in paths:
        for number, row in read_table(path, RESULT_HEADER):
            level, unit, outcome = row["level"], row["unit"], row["outcome"]
            if outcome not in OUTCOMES:
                raise FiguresError(f"{path} line {number}: unknown outcome '{outcome}'")
            if level not in UNITS:
                raise FiguresError(f"{path} line {number}: unknown level '{level}'")
            key = (level, whole_number(path, number, row, "id", 1))
            if key in faults:
                raise FiguresError(f"{path} line {number}: fault {level}/{key[1]} listed twice")
            if unit == REFERENCE_UNIT:
                excluded += 1
                faults[key] = None
                continue
            if (level, unit) not in units:
                raise FiguresError(f"{path} line {number}: unit {level}/{unit} has no population row")
            samples = None
            if outcome == "dangerous_detected":
                # A fault that also upsets the checker can raise fault on a
                # sample compared before its first wrong beat: 0 or less.
                samples = whole_number(path, number, row, "samples_to_detection", -(1 << 31))
            faults[key] = (level, unit, outcome, samples)
    return [fault for fault in faults.values() if fault is not None], excluded


def read_detection(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = FIGURE.match(line.strip())
        if found:
            values[found.group(1)] = float(found.group(2))
    wanted = ["detection_capture_to_fault_loops", "detection_skipped_share"]
    missing = [name for name in wanted if name not in values]
    if missing:
        raise FiguresError(f"{path}: no " + ", ".join(missing))
    return values[wanted[0]], values[wanted[1]]


# =============================================================================
# Estimates
# =============================================================================

def wilson(successes, trials):
    p = successes / trials
    scale = 1 + Z * Z / trials
    centre = (p + Z * Z / (2 * trials)) / scale
    half = Z / scale * math.sqrt(p * (1 - p) / trials + Z * Z / (4 * trials * trials))
    return max(0.0, centre - half), min(1.0, centre + half)


def stratified(strata):
    """Ratio of weighted detected to weighted dangerous fractions, with its delta-method interval."""
    detected = sum(stratum["weight"] * stratum["detected"] / stratum["faults"] for stratum in strata)
    dangerous = sum(stratum["weight"] * stratum["dangerous"] / stratum["faults"] for stratum in strata)
    ratio = detected / dangerous

    # Small units are sampled whole, so each stratum carries its finite population correction.
    variance = 0.0
    for stratum in strata:
        faults = stratum["faults"]
        p_detected = stratum["detected"] / faults
        p_dangerous = stratum["dangerous"] / faults
        spread = (p_detected * (1 - p_detected) - 2 * ratio * p_detected * (1 - p_dangerous)
                  + ratio * ratio * p_dangerous * (1 - p_dangerous))
        correction = 1 - faults / stratum["sites"]
        variance += stratum["weight"] ** 2 * correction * spread / faults
    half = Z * math.sqrt(variance) / dangerous
    return ratio, max(0.0, ratio - half), min(1.0, ratio + half)


def detection_loops(samples, interval, skipped_share, capture_to_fault):
    return (samples - 1) * interval * (1 + skipped_share) + capture_to_fault


def loops_to_us(loops):
    return loops * CYCLES_PER_LOOP * PERIOD_PS / 1e6


# =============================================================================
# Report
# =============================================================================

def percent(value):
    return f"{100 * value:.2f}"


def print_table(headings, rows):
    widths = [max(len(text) for text in column) for column in zip(headings, *rows)]
    for row in [headings] + rows:
        cells = [text.ljust(width) if index < 2 else text.rjust(width)
                 for index, (text, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())


def main(argv=None):
    parser = argparse.ArgumentParser(description="Coverage and detection time from the per-fault results")
    parser.add_argument("--results", type=Path, nargs="+", required=True, help="per-fault results, one per level")
    parser.add_argument("--population", type=Path, nargs="+", required=True)
    parser.add_argument("--detection", type=Path, help="FIGURE lines of detection_time.py")
    parser.add_argument("--capture-to-fault", type=float, help="loops from a capture to the rise of fault")
    parser.add_argument("--skipped-share", type=float, help="skipped over captured samples under the load")
    parser.add_argument("--interval", type=int, default=8)
    parser.add_argument("--sampled-only", action="store_true",
                        help="leave out units with no sampled fault, for a short run")
    args = parser.parse_args(argv)

    try:
        if args.detection:
            capture_to_fault, skipped_share = read_detection(args.detection)
        elif args.capture_to_fault is not None and args.skipped_share is not None:
            capture_to_fault, skipped_share = args.capture_to_fault, args.skipped_share
        else:
            raise FiguresError("give --detection, or --capture-to-fault and --skipped-share")
        units = read_population(args.population)
        faults, excluded = read_results(args.results, units)
        if not faults:
            raise FiguresError("no fault outside the reference")

        # Counts by unit
        counts = {key: dict.fromkeys(OUTCOMES, 0) for key in units}
        for level, unit, outcome, _ in faults:
            counts[(level, unit)][outcome] += 1
        unsampled = []
        for key, population in units.items():
            sampled = sum(counts[key].values())
            if sampled > population["sites"]:
                raise FiguresError(f"unit {key[0]}/{key[1]} has {sampled} faults but {population['sites']} sites")
            if sampled == 0 and population["sites"] > 0:
                unsampled.append(f"{key[0]}/{key[1]}")
        if unsampled and not args.sampled_only:
            raise FiguresError("no sampled fault in " + ", ".join(unsampled))

        # Totals by level
        lines = []
        for level in UNITS:
            totals = dict.fromkeys(OUTCOMES, 0)
            for (unit_level, unit), unit_counts in counts.items():
                if unit_level != level:
                    continue
                for outcome in OUTCOMES:
                    totals[outcome] += unit_counts[outcome]
            lines.append(f"FIGURE safety_{level}_faults {sum(totals.values())}")
            lines += [f"FIGURE safety_{level}_{outcome} {totals[outcome]}" for outcome in OUTCOMES]

        # Coverage by unit
        strata = []
        coverage_rows = []
        for (level, unit), unit_counts in counts.items():
            faults_in_unit = sum(unit_counts.values())
            dangerous = sum(unit_counts[outcome] for outcome in DANGEROUS)
            detected = unit_counts["dangerous_detected"]
            weight = COPIES[level] * units[(level, unit)]["sites"]
            name = f"safety_{level}_{unit}"
            lines.append(f"FIGURE {name}_dangerous {dangerous}")
            if dangerous == 0:
                coverage_rows.append((level, unit, weight, faults_in_unit, 0, "-", "no dangerous fault"))
                continue
            low, high = wilson(detected, dangerous)
            lines += [f"FIGURE {name}_coverage_pct {percent(detected / dangerous)}",
                      f"FIGURE {name}_coverage_low_pct {percent(low)}",
                      f"FIGURE {name}_coverage_high_pct {percent(high)}"]
            coverage_rows.append((level, unit, weight, faults_in_unit, dangerous, percent(detected / dangerous),
                                  f"{percent(low)} to {percent(high)}"))
            strata.append({"weight": weight, "sites": units[(level, unit)]["sites"], "faults": faults_in_unit,
                           "detected": detected, "dangerous": dangerous})

        # Whole array
        if not strata:
            raise FiguresError("no dangerous fault in any unit")
        ratio, low, high = stratified(strata)
        lines += [f"FIGURE safety_array_dangerous {sum(stratum['dangerous'] for stratum in strata)}",
                  f"FIGURE safety_array_coverage_pct {percent(ratio)}",
                  f"FIGURE safety_array_coverage_low_pct {percent(low)}",
                  f"FIGURE safety_array_coverage_high_pct {percent(high)}"]

        # Detection time
        counted = [fault[3] for fault in faults if fault[2] == "dangerous_detected"]
        if not counted:
            raise FiguresError("no dangerous_detected fault, so no detection time")
        early = sum(1 for value in counted if value < 1)
        samples = [max(value, 1) for value in counted]
        lines.append(f"FIGURE safety_detected_before_first_wrong_beat {early}")
        worst = max(samples)
        mean = sum(samples) / len(samples)
        worst_loops = detection_loops(worst, args.interval, skipped_share, capture_to_fault)
        mean_loops = detection_loops(mean, args.interval, skipped_share, capture_to_fault)
        lines += [f"FIGURE safety_samples_to_detection_worst {worst}",
                  f"FIGURE safety_samples_to_detection_mean {mean:.2f}",
                  f"FIGURE safety_detection_worst_loops {worst_loops:.1f}",
                  f"FIGURE safety_detection_worst_us {loops_to_us(worst_loops):.2f}",
                  f"FIGURE safety_detection_mean_loops {mean_loops:.1f}",
                  f"FIGURE safety_detection_mean_us {loops_to_us(mean_loops):.2f}"]
    except (FiguresError, OSError, UnicodeDecodeError, csv.Error) as error:
        print(f"FAIL  {error}")
        return 1

    # Outcome table
    headings = ["level", "unit", "sites", "faults"] + OUTCOMES
    rows = [[level, unit, str(units[(level, unit)]["sites"]), str(sum(unit_counts.values()))] +
            [str(unit_counts[outcome]) for outcome in OUTCOMES] for (level, unit), unit_counts in counts.items()]
    print_table(headings, rows)
    print()
    print_table(["level", "unit", "weight", "faults", "dangerous", "coverage_pct", "interval_pct"],
                [[str(value) for value in row] for row in coverage_rows])
    print()
    if excluded:
        print(f"note: {excluded} reference fault(s) left out of every figure")
    if unsampled:
        print("note: no sampled fault in " + ", ".join(unsampled) + ", left out of the array's estimate")
    print(f"note: detection time at INTERVAL {args.interval}, skipped share {skipped_share:.4f}, "
          f"{capture_to_fault:.3f} loops from a capture to fault, {CYCLES_PER_LOOP:.3f} cycles a loop "
          f"at {PERIOD_PS} ps")
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
