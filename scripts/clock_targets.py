#!/usr/bin/env python3
# =============================================================================
# clock_targets.py  Clock insertion delay and register window of both levels
# =============================================================================

# clock_targets.py FOLDER   (the clock reports' LEVEL.CORNER.csv files)

import argparse
import csv
import math
import os
import sys

TOP = "ganymede_mxu"
TILE = "mxu_tile"
CORNERS = ("slow", "fast")
CLOCK = "clk"
HEADER = ["level", "corner", "clock", "sinks", "count", "min_ps", "mean_ps", "max_ps", "spread_ps"]

INSERTION_LIMIT_PS = 700.0
WINDOW_LIMIT_PS = {"slow": 60.0, "fast": 45.0}

# The reports print to 0.1 ps, so a spread can differ from max less min by up
# to three half steps, and a sum of two figures can miss an exact limit by a
# float rounding error alone.
ROUNDING_PS = 0.15
TOLERANCE_PS = 1e-6


class CheckError(Exception):
    pass


# =============================================================================
# Clock report tables
# =============================================================================

class Latency:
    def __init__(self, count, minimum, mean, maximum):
        self.count = count
        self.minimum = minimum
        self.mean = mean
        self.maximum = maximum


def number(text, where, field):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: {field} '{text}' is not a number") from None
    if not math.isfinite(value):
        raise CheckError(f"{where}: {field} '{text}' is not a finite number")
    return value


def parse_row(fields, where):
    try:
        count = int(fields[4])
    except ValueError:
        raise CheckError(f"{where}: count '{fields[4]}' is not a whole number") from None
    if count < 1:
        raise CheckError(f"{where}: count {count} holds no sink")
    minimum, mean, maximum, spread = (number(fields[index], where, HEADER[index]) for index in range(5, 9))
    if not minimum <= mean <= maximum:
        raise CheckError(f"{where}: min {minimum}, mean {mean} and max {maximum} ps are out of order")
    if abs(maximum - minimum - spread) > ROUNDING_PS + TOLERANCE_PS:
        raise CheckError(f"{where}: spread {spread} ps is not max {maximum} less min {minimum} ps")
    return Latency(count, minimum, mean, maximum)


# Every line is parsed, including groups that no target uses, so a damaged
# report cannot pass on the rows that happen to be read.
def read_table(folder, level, corner):
    path = os.path.join(folder, f"{level}.{corner}.csv")
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != HEADER:
        raise CheckError(f"{path}: header is not {','.join(HEADER)}")

    table = {}
    for line, fields in enumerate(rows[1:], start=2):
        where = f"{path}:{line}"
        if len(fields) != len(HEADER):
            raise CheckError(f"{where}: {len(fields)} fields, expected {len(HEADER)}")
        if fields[0] != level or fields[1] != corner:
            raise CheckError(f"{where}: row of {fields[0]} {fields[1]} in the file of {level} {corner}")
        key = (fields[2], fields[3])
        if key in table:
            raise CheckError(f"{where}: second row for {fields[2]} {fields[3]}")
        table[key] = parse_row(fields, where)
    return path, table


def latency(path, table, sinks):
    if (CLOCK, sinks) not in table:
        raise CheckError(f"{path}: no row for {CLOCK} {sinks}")
    return table[(CLOCK, sinks)]


# =============================================================================
# Targets
# =============================================================================

def verdict(value, limit):
    return "PASS" if value <= limit + TOLERANCE_PS else "FAIL"


def check(folder):
    figures = {}
    for corner in CORNERS:
        top_path, top_table = read_table(folder, TOP, corner)
        tile_path, tile_table = read_table(folder, TILE, corner)
        figures[corner] = (latency(top_path, top_table, "registers"),
                           latency(top_path, top_table, TILE),
                           latency(tile_path, tile_table, "registers"))

    # Latencies by corner
    print(f"{'corner':<8}{'clk sinks':<26}{'count':>7}{'min':>10}{'mean':>10}{'max':>10}  ps")
    for corner in CORNERS:
        top_registers, tile_pins, tile_registers = figures[corner]
        for name, group in ((f"{TOP} registers", top_registers),
                            (f"{TOP} {TILE} pins", tile_pins),
                            (f"{TILE} registers", tile_registers)):
            print(f"{corner:<8}{name:<26}{group.count:>7}{group.minimum:>10.1f}{group.mean:>10.1f}"
                  f"{group.maximum:>10.1f}")
    print()

    # Figures against targets
    results = []
    top_registers = figures["slow"][0]
    results.append(("mean clk insertion delay, slow", top_registers.mean, INSERTION_LIMIT_PS,
                    f"{top_registers.count} {TOP} registers"))
    for corner in CORNERS:
        top_registers, tile_pins, tile_registers = figures[corner]
        tile_earliest = tile_pins.minimum + tile_registers.minimum
        tile_latest = tile_pins.maximum + tile_registers.maximum
        earliest = min(top_registers.minimum, tile_earliest)
        latest = max(top_registers.maximum, tile_latest)
        detail = (f"{earliest:.1f} to {latest:.1f} ps (top {top_registers.minimum:.1f} to "
                  f"{top_registers.maximum:.1f}, tiles {tile_earliest:.1f} to {tile_latest:.1f})")
        results.append((f"clk register window, {corner}", latest - earliest, WINDOW_LIMIT_PS[corner], detail))

    print(f"{'figure':<34}{'value':>9}{'limit':>9}  result  from")
    missed = 0
    for name, value, limit, detail in results:
        result = verdict(value, limit)
        missed += result == "FAIL"
        print(f"{name:<34}{value:>9.1f}{limit:>9.1f}  {result:<6}  {detail}")
    return missed, len(results)


# =============================================================================
# Main
# =============================================================================

def main(argv):
    parser = argparse.ArgumentParser(prog="clock_targets.py")
    parser.add_argument("folder")
    arguments = parser.parse_args(argv[1:])
    print(f"clock reports  {arguments.folder}")
    try:
        missed, total = check(arguments.folder)
    except CheckError as error:
        print(f"clock_targets: FAIL {error}")
        return 1
    except Exception as error:
        print(f"clock_targets: FAIL check stopped: {type(error).__name__}: {error}")
        return 1
    if missed:
        print(f"clock_targets: FAIL {missed} of {total} targets missed")
        return 1
    print(f"clock_targets: PASS {total} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
