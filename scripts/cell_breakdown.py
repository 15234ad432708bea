#!/usr/bin/env python3
# =============================================================================
# cell_breakdown.py  Cell counts by unit and kind of both levels
# =============================================================================

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "safety"))
import fault_sites  # noqa: E402
from fault_sites import SiteError  # noqa: E402

KINDS = ["flop", "latch_icg", "logic", "clock_tree", "hold", "repeater", "tie", "macro"]
KIND_TITLES = {
    "flop":       "flip-flops",
    "latch_icg":  "latches and clock gates",
    "logic":      "logic",
    "clock_tree": "clock tree buffers and inverters",
    "hold":       "hold buffers",
    "repeater":   "slew and repeater buffers",
    "tie":        "tie cells",
    "macro":      "SRAM macros",
}
HOLD = re.compile(r"(^|/)(hold|eco_hold_?)\d+$")
REPEATER = re.compile(r"(^|/)(input|output|rebuffer|split|place|wire|load_slew)\d+$")
TILES = 16


class BreakdownError(Exception):
    pass


def level_paths(build, level):
    module = fault_sites.LEVELS[level]["module"]
    base = Path(build) / module / "results" / "asap7" / module / "base"
    return base / "6_final.v", base / "6_final.def", base / "1_2_yosys.v"


# =============================================================================
# Counts
# =============================================================================

def cell_kind(design, number):
    instance = design.instances[number]
    kind = design.kind(number)
    if kind == "flop":
        return "flop"
    if kind in ("latch", "clock_gate"):
        return "latch_icg"
    if kind == "macro":
        return "macro"
    if number in design.clock_tree:
        return "clock_tree"
    if HOLD.search(instance.name):
        return "hold"
    if REPEATER.search(instance.name):
        return "repeater"
    if instance.master.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "logic"


def final_breakdown(design):
    table = defaultdict(Counter)
    for number, instance in enumerate(design.instances):
        if instance.master in fault_sites.HARD_BLOCKS:
            continue
        table[design.unit[number]][cell_kind(design, number)] += 1
    return table


def def_physical(path):
    """Physical-only components of a DEF (tap, fill and decap cells)."""
    if not path.is_file():
        raise BreakdownError(f"{path} not found")
    counts = Counter()
    inside = False
    seen = False
    with path.open() as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = seen = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                for prefix, name in (("TAPCELL", "tap"), ("FILLER", "fill"), ("DECAP", "decap")):
                    if master.startswith(prefix):
                        counts[name] += 1
    if not seen:
        raise BreakdownError(f"{path} has no COMPONENTS section")
    return counts


def synthesized_count(path, top):
    """Leaf cells of a synthesized netlist, submodules counted once per instance."""
    if not path.is_file():
        raise BreakdownError(f"{path} not found")
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", path.read_text(), flags=re.S)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S):
        masters = Counter()
        for statement in found.group(2).split(";"):
            match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "assign"):
                masters[match.group(1).lstrip("\\")] += 1
        modules[found.group(1).lstrip("\\")] = masters
    if top not in modules:
        raise BreakdownError(f"{path} has no module {top}")

    def leaves(name):
        counts = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, inner in leaves(master).items():
                    counts[leaf] += count * inner
            else:
                counts[master] += count
        return counts
    return leaves(top)


# =============================================================================
# Report
# =============================================================================

def rule(width):
    print("=" * width)


def print_breakdown(level, table, physical):
    units = sorted(table)
    width = 16 + 12 * (len(KINDS) + 1)
    rule(width)
    print(f"{level} final netlist, cells by unit and kind")
    rule(width)
    print(f"{'unit':16s}" + "".join(f"{kind:>12s}" for kind in KINDS) + f"{'total':>12s}")
    for unit in units:
        row = table[unit]
        print(f"{unit:16s}" + "".join(f"{row[kind]:12d}" for kind in KINDS) + f"{sum(row.values()):12d}")
    totals = Counter()
    for row in table.values():
        totals.update(row)
    print(f"{'total':16s}" + "".join(f"{totals[kind]:12d}" for kind in KINDS) + f"{sum(totals.values()):12d}")
    print(f"{'physical-only':16s}{'tap':>12s}{physical['tap']:12d}{'fill':>12s}{physical['fill']:12d}"
          f"{'decap':>12s}{physical['decap']:12d}   (from the DEF)")
    print()
    return totals


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cell counts by unit and kind of both levels")
    parser.add_argument("--build", type=Path, default=Path("build"), help="flow build folder (default build)")
    parser.add_argument("--liberty", type=Path, action="append", help="default: ASAP7 SS and fakeram")
    parser.add_argument("--lef", type=Path, action="append", help="default: ASAP7 standard cell LEF")
    args = parser.parse_args(argv)

    start = time.monotonic()
    liberty = args.liberty or fault_sites.default_liberty()
    lef = args.lef or fault_sites.default_lef()
    figures = {}
    try:
        for level in ("tile", "top"):
            final, final_def, synthesized = level_paths(args.build, level)
            design = fault_sites.load_design(level, final, liberty, lef, fault_sites.default_blocks(level))
            physical = def_physical(final_def)
            totals = print_breakdown(level, final_breakdown(design), physical)
            synthesized_cells = synthesized_count(synthesized, fault_sites.LEVELS[level]["module"])
            blocks = sum(count for master, count in synthesized_cells.items()
                         if master in fault_sites.HARD_BLOCKS)
            figures[level] = {
                "synthesized": sum(synthesized_cells.values()) - blocks,
                "netlist": sum(totals.values()) + sum(design.physical.values()),
                "tap": physical["tap"],
                "blocks": sum(design.hard_blocks.values()),
            }
    except (BreakdownError, SiteError, OSError) as error:
        print(f"CELL BREAKDOWN FAIL: {error}")
        return 1

    width = 96
    rule(width)
    print("Cells of each level (own cells, hard tile instances excluded, SRAM macros included)")
    rule(width)
    print(f"{'level':8s}{'synthesized':>14s}{'final netlist':>16s}{'tap cells':>12s}{'placed':>10s}"
          f"{'tile blocks':>14s}{'flow figure':>14s}")
    for level in ("tile", "top"):
        row = figures[level]
        placed = row["netlist"] + row["tap"]
        print(f"{level:8s}{row['synthesized']:14d}{row['netlist']:16d}{row['tap']:12d}{placed:10d}"
              f"{row['blocks']:14d}{placed + row['blocks']:14d}")
    tile = figures["tile"]["netlist"] + figures["tile"]["tap"]
    top = figures["top"]["netlist"] + figures["top"]["tap"]
    print("Synthesized counts hold no physical-only cells. Placed is the final netlist plus tap cells,")
    print("without fill and decap cells. The flow figure adds the tile instances, as the run table counts.")
    print(f"CELLS design placed {TILES} x {tile} + {top} = {TILES * tile + top}")
    print(f"CELLS top own placed {top}, of which {figures['top']['tap']} tap cells")
    print()
    for kind in KINDS:
        print(f"{kind:12s}{KIND_TITLES[kind]}")
    print(f"CELL BREAKDOWN PASS: {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
