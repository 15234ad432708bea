#!/usr/bin/env python3
# =============================================================================
# four_state_sim.py  Four-state reset simulation of the top
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift_sim  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_VERILOG = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
BENCH = ROOT / "tb" / "four_state_tb.sv"
SRAM_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv"]
TILE_RTL = ["rtl/mxu_pkg.sv", "rtl/mxu_clock_gate.sv", "rtl/mxu_window.sv", "rtl/mxu_lane.sv", "rtl/mxu_tile.sv"]
TILES = 16
TILE_CLOCK_GATE = "ICGx1_ASAP7_75t_R"
RTL_TILE_SCOPE = "u_tile[{index}].u_tile"


class FourStateError(Exception):
    pass


def run(command, timeout, tool, cwd):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise FourStateError(f"{tool} is not on PATH")
    except subprocess.TimeoutExpired:
        raise FourStateError(f"{tool} timed out after {timeout} s")
    if result.returncode != 0:
        raise FourStateError(f"{tool} failed ({result.returncode}):\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    return result.stdout


def design_files(design):
    data = json.loads(design.read_text())
    return [ROOT / name for name in data["files"]]


def netlist_tiles(netlist):
    """Tile instances of a netlist in index order."""
    text = netlist.read_text()
    names = [scan_shift_sim.plain_name(name)
             for name in re.findall(r"^\s*mxu_tile\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)]
    indexed = {}
    for name in names:
        found = re.search(r"(\d+)", name)
        if not found:
            raise FourStateError(f"tile instance {name} has no index")
        indexed[int(found.group(1))] = name
    if sorted(indexed) != list(range(TILES)):
        raise FourStateError(f"{netlist} holds tiles {sorted(indexed)}, expected 0 to {TILES - 1}")
    return [scan_shift_sim.escaped(indexed[index]) for index in range(TILES)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Four-state reset simulation of ganymede_mxu")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--design", type=Path, default=ROOT / "designs" / "ganymede_mxu.json",
                        help="design description whose file list is the RTL")
    parser.add_argument("--files", type=Path, nargs="+", help="sources in place of the design's RTL")
    parser.add_argument("--netlist", type=Path,
                        help="gate netlist of the top; its tiles are simulated from RTL")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    args = parser.parse_args(argv)

    start = time.monotonic()
    try:
        args.work = args.work.resolve()
        args.work.mkdir(parents=True, exist_ok=True)
        models = [ROOT / name for name in SRAM_MODELS]

        # Sources and tile paths
        if args.netlist:
            if not args.netlist.is_file():
                raise FourStateError(f"netlist {args.netlist} not found")
            scopes = netlist_tiles(args.netlist)
            modules = scan_shift_sim.read_netlists([args.netlist])
            tile = [ROOT / name for name in TILE_RTL]
            cells = scan_shift_sim.write_models(modules, args.work, scan_shift_sim.default_liberty(),
                                                tile + models, args.timeout, [TILE_CLOCK_GATE])
            sources = [args.netlist.resolve()] + tile + models + cells
        else:
            # The kit's own model of the clock gate, the one cell the RTL uses
            kit_cells = sorted(KIT_VERILOG.glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
            if not kit_cells:
                raise FourStateError(f"no sequential cell models under {KIT_VERILOG}")
            scopes = [RTL_TILE_SCOPE.format(index=index) for index in range(TILES)]
            sources = (args.files or design_files(args.design) + models) + kit_cells[-1:]
        for path in sources + [BENCH]:
            if not Path(path).is_file():
                raise FourStateError(f"{path} not found")

        probes = [f"  assign tile_out_valid[{index}] = dut.{scope}.out_valid;"
                  for index, scope in enumerate(scopes)]
        (args.work / "four_state_probes.svh").write_text("\n".join(probes) + "\n")

        # Compile and run. Icarus parses the RTL's assertions but has no $past,
        # so they are left out.
        command = ["iverilog", "-g2012", "-gno-assertions", "-s", "four_state_tb", "-I", str(args.work),
                   "-o", "four_state.vvp", str(BENCH)] + [str(Path(path).resolve()) for path in sources]
        (args.work / "compile.cmd").write_text(" ".join(command) + "\n")
        run(command, args.timeout, "iverilog", args.work)
        output = run(["vvp", "-n", "four_state.vvp"], args.timeout, "vvp", args.work)
        (args.work / "four_state.log").write_text(output)
    except (FourStateError, scan_shift_sim.ShiftError, OSError, ValueError, KeyError) as error:
        print(f"FOUR STATE FAIL: {error}")
        return 1

    lines = [line for line in output.splitlines() if line.startswith("FOUR STATE")]
    for line in lines:
        print(line)
    verdicts = [line for line in lines if line.startswith(("FOUR STATE PASS", "FOUR STATE FAIL"))]
    if len(verdicts) != 1 or not verdicts[0].startswith("FOUR STATE PASS"):
        if not verdicts:
            print("FOUR STATE FAIL: the bench gave no verdict")
        return 1
    print(f"four-state run took {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
