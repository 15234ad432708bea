#!/usr/bin/env python3
# =============================================================================
# campaign.py  Stuck-at fault campaign on the final netlists
# =============================================================================

import argparse
import csv
import json
import random
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift_sim  # noqa: E402

RTL = ROOT / "rtl"
TB = ROOT / "tb"
BENCH = TB / "safety" / "safety_tb.sv"
PACKAGE = TB / "safety" / "safety_fault_pkg.sv"
RAM_MODELS = [TB / "models" / "fakeram_256x128.sv", TB / "models" / "fakeram7_256x32.sv"]
FIGURES = ROOT / "scripts" / "safety" / "figures.py"
SITES = ROOT / "scripts" / "safety" / "fault_sites.py"

LEVELS = ("tile", "top")
TILES = 16
LANES = 6
MAX_BUILD_JOBS = 4
SITES_PER_MODEL = 2000
CYCLE_LIMIT = 40000
RESULT_COLUMNS = ["level", "id", "unit", "stuck", "tile", "apply_cycle", "outcome", "wrong_beats",
                  "first_wrong_sample", "detect_sample", "samples_to_detection", "window_samples",
                  "compares", "wrong_compares", "checks", "skipped", "excited"]
SAMPLE_COLUMNS = ["id", "level", "unit", "cell", "master", "pin", "net", "stuck"]
OUTCOMES = ["dangerous_detected", "dangerous_missed", "dangerous_not_compared", "hung_dangerous", "hung",
            "safe_detected", "check_lost", "latent_revealed", "latent_unrevealed", "no_effect_unused",
            "no_effect"]

# RTL files of each model, in compile order
TOP_RTL = ["mxu_pkg", "mxu_clock_gate", "mxu_sync", "mxu_sram_256x128", "mxu_sram_256x32", "mxu_lane",
           "mxu_sequencer", "mxu_result_merge", "mxu_checker", "mxu_ahb_regs", "ganymede_mxu"]
TILE_RTL = ["mxu_pkg", "mxu_clock_gate", "mxu_sync", "mxu_window", "mxu_lane", "mxu_tile"]
RTL_CELLS = ("ICGx1_ASAP7_75t_R",)

# Compare-bit test of a fault-free run: the tile model's checker is RTL
BIT_TEST = {"tile": "skipped", "top": "pass"}
BIT_NOTE = {"tile": "compare-bit test skipped, the checker is RTL and free of faults in this model",
            "top": "compare-bit test passed, a drained result wrong in any one of bits 1 to 31 is reported"}

# Checker probes: bench signal, design name and width
PROBES = [("probe_sample_number", "u_checker.sample_number", 32),
          ("probe_sample_lane", "u_checker.sample_lane", 3),
          ("probe_checks_gray", "checks_gray", 4),
          ("probe_mismatches_gray", "mismatches_gray", 4),
          ("probe_replay_buffer", "u_checker.replay_buffer", 1),
          ("probe_replayed", "u_checker.spare_lane.drain", 32),
          ("probe_inject_armed", "u_checker.inject_armed", 1),
          ("probe_inject_select", "u_checker.inject_select", 5)]
for _buffer in (0, 1):
    PROBES += [(f"probe_number[{_buffer}]", f"u_checker.g_buffer[{_buffer}].number_q", 32),
               (f"probe_lane[{_buffer}]", f"u_checker.g_buffer[{_buffer}].lane_q", 3),
               (f"probe_pattern[{_buffer}][4:0]", f"u_checker.g_buffer[{_buffer}].base_q", 5),
               (f"probe_pattern[{_buffer}][5]", f"u_checker.g_buffer[{_buffer}].stride2_q", 1),
               (f"probe_pattern[{_buffer}][6]", f"u_checker.g_buffer[{_buffer}].dilation2_q", 1),
               (f"probe_word[{_buffer}]", f"u_checker.g_drained[{_buffer}].word_q", 32)]

TILE_PORTS = [("input", "rst_n", 1), ("input", "in_valid", 1), ("input", "in_first", 1),
              ("input", "in_last", 1), ("input", "in_base", 5), ("input", "in_stride2", 1),
              ("input", "in_dilation2", 1), ("input", "in_feat", 256), ("input", "in_wgt", 32),
              ("input", "drain_start", 1), ("output", "out_valid", 1), ("output", "out_data", 64),
              ("input", "scan_en", 1), ("input", "scan_in", 2), ("output", "scan_out", 2)]


class CampaignError(Exception):
    pass


# =============================================================================
# Netlist reading
# =============================================================================

def plain(name):
    return name.strip().lstrip("\\").strip()


def reference(name):
    """A netlist name as it is written in a hierarchical reference."""
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def read_netlist(path):
    """Wires, flop outputs by instance name, and fault multiplexers."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", path.read_text(), flags=re.S)
    wires = {plain(name) for name in re.findall(r"\bwire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", text)}
    outputs = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", text, re.M | re.S):
        name = plain(found.group(2))
        if "$" not in name:
            continue
        pins = dict((pin, plain(net)) for pin, net in
                    re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", found.group(3)))
        for pin in ("QN", "Q"):
            if pin in pins:
                outputs[name.split("$")[0]] = (pin, pins[pin])
                break
    # A sampled pin drives its own wire, and the original net follows the
    # fault multiplexer, so a probe reads the net that the logic sees.
    restored = {}
    for target, good in re.findall(r"\bassign\s+(\\\S+\s|[^\s=]+)\s*=[^;]*:\s*(\\\S+\s|[^\s;()]+)\s*\)?\s*;", text):
        restored[plain(good)] = plain(target)
    sites = {int(number) for number in re.findall(r"\b(?:safety_fault|fault_id)\s*==\s*(?:\d*'d)?(\d+)", text)}
    excited = re.search(r"\bsafety_excited\b", text) is not None
    return {"wires": wires, "outputs": outputs, "restored": restored, "sites": sites, "excited": excited}


def netlist_bit(netlist, name):
    """Expression of one logical bit of the netlist, read through dut."""
    if name in netlist["outputs"]:
        pin, net = netlist["outputs"][name]
        net = netlist["restored"].get(net, net)
        return ("~" if pin == "QN" else "") + "dut." + reference(net)
    if name in netlist["wires"]:
        return "dut." + reference(name)
    raise CampaignError(f"no flop or net {name} in the top netlist for the checker probe")


SELECT = re.compile(r"\(\s*safety_fault\s*==\s*32'd(\d+)\s*\)\s*\?\s*1'b([01])\s*:\s*")
SELECT_CHAIN = re.compile(r"(\s*assign\s+[^=]+=\s*)((?:\(\s*safety_fault\s*==\s*32'd\d+\s*\)\s*\?\s*1'b[01]\s*:\s*)+)"
                          r"([^;]+;\s*)")
EXCITED_BRANCH = re.compile(r"\s*32'd(\d+)\s*:\s*safety_excited\b")


def restrict_sites(text, keep):
    """Netlist text in which only the kept fault ids select a site."""
    lines = []
    for line in text.splitlines(keepends=True):
        if "safety_fault" in line and line.lstrip().startswith("assign"):
            found = SELECT_CHAIN.fullmatch(line)
            if not found:
                raise CampaignError(f"cannot read the fault select '{line.strip()}'")
            kept = "".join(f"(safety_fault == 32'd{number}) ? 1'b{value} : "
                           for number, value in SELECT.findall(found.group(2)) if int(number) in keep)
            line = found.group(1) + kept + found.group(3)
        else:
            branch = EXCITED_BRANCH.match(line)
            if branch and int(branch.group(1)) not in keep:
                continue
        lines.append(line)
    return "".join(lines)


# =============================================================================
# Model sources
# =============================================================================

PROBE_DECLARATIONS = """\
  // ===========================================================================
  // Checker probes
  // ===========================================================================

  logic [31:0]      probe_sample_number;
  logic [2:0]       probe_sample_lane;
  logic [3:0]       probe_checks_gray;
  logic [3:0]       probe_mismatches_gray;
  logic             probe_replay_buffer;
  logic [1:0][31:0] probe_number;
  logic [1:0][2:0]  probe_lane;
  logic [1:0][6:0]  probe_pattern;
  logic [1:0][31:0] probe_word;
  logic [31:0]      probe_replayed;
  logic             probe_inject_armed;
  logic [4:0]       probe_inject_select;
  logic             probe_excited;
"""


def bit_target(signal, width, bit):
    found = re.search(r"\[(\d+):(\d+)\]$", signal)
    if found:
        return f"{signal[:found.start()]}[{int(found.group(2)) + bit}]"
    return f"{signal}[{bit}]" if width > 1 else signal


def netlist_probe(netlist):
    lines = [f"// {'=' * 77}", "// safety_probe.svh  Checker probes of the top netlist (generated)",
             f"// {'=' * 77}", "", PROBE_DECLARATIONS]
    for signal, name, width in PROBES:
        for bit in range(width):
            logical = f"{name}[{bit}]" if width > 1 else name
            lines.append(f"  assign {bit_target(signal, width, bit)} = {netlist_bit(netlist, logical)};")
    lines.append("  assign probe_excited = dut.safety_excited;\n")
    return "\n".join(lines + drain_force(True)) + "\n"


def drain_force(checker_netlist):
    """Force and release of one lane's drain register in the RTL tiles, by
    tile and lane, for the compare-bit test of the top model."""
    lines = ["  // ===========================================================================",
             "  // Lane drain force",
             "  // ===========================================================================", "",
             f"  localparam bit CHECKER_NETLIST = 1'b{int(checker_netlist)};", "",
             "  logic [31:0] forced_drain;", ""]
    for action in ("force", "release"):
        lines += [f"  task automatic {action}_drain(input int tile, input int lane);"]
        if not checker_netlist:
            lines += [f"    $fatal(1, \"SAFETY ERROR the tile model has no drain {action}\");", "  endtask", ""]
            continue
        lines += ["    case (8 * tile + lane)"]
        for tile in range(TILES):
            for lane in range(LANES):
                drain = f"dut.{reference(f'u_tile[{tile}].u_tile')}.g_lane[{lane}].lane_unit.drain"
                value = " = forced_drain" if action == "force" else ""
                lines.append(f"      {8 * tile + lane:3d}: {action} {drain}{value};")
        lines += [f"      default: $fatal(1, \"SAFETY ERROR no lane %0d of tile %0d\", lane, tile);",
                  "    endcase", "  endtask", ""]
    return lines


SWAP_WRAPPER = """\
// =============================================================================
// safety_tile_swap.sv  Tile slot that can hand its outputs to the netlist
// =============================================================================

module mxu_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [4:0]   in_base,
  input  logic         in_stride2,
  input  logic         in_dilation2,
  input  logic [255:0] in_feat,
  input  logic [31:0]  in_wgt,
  input  logic         drain_start,
  output logic         out_valid,
  output logic [63:0]  out_data,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  int          tile_index = -1;
  logic        rtl_valid;
  logic [63:0] rtl_data;
  logic [1:0]  rtl_scan_out;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_tile[") begin
        tile_index = path.substr(i + 7, path.len() - 1).atoi();
        break;
      end
    end
  end

  mxu_tile_rtl rtl_tile (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_base      (in_base),
    .in_stride2   (in_stride2),
    .in_dilation2 (in_dilation2),
    .in_feat      (in_feat),
    .in_wgt       (in_wgt),
    .drain_start  (drain_start),
    .out_valid    (rtl_valid),
    .out_data     (rtl_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (rtl_scan_out)
  );

  // The bench holds the one netlist tile. Package variables written from the
  // bench were found to be read stale by the optimized model, so the slot
  // reads the bench by hierarchical reference.
  assign out_valid = (tile_index == safety_tb.netlist_tile) ? safety_tb.netlist_out_valid : rtl_valid;
  assign out_data  = (tile_index == safety_tb.netlist_tile) ? safety_tb.netlist_out_data : rtl_data;
  assign scan_out  = (tile_index == safety_tb.netlist_tile) ? safety_tb.netlist_scan_out : rtl_scan_out;

endmodule
"""


def swap_probe():
    """Tile model: the netlist stands in for the tile given by +fault_tile."""
    lines = [f"// {'=' * 77}", "// safety_probe.svh  Checker probes and faulted tile netlist (generated)",
             f"// {'=' * 77}", "", PROBE_DECLARATIONS]
    for signal, name, _ in PROBES:
        lines.append(f"  assign {signal} = dut.{name};")
    lines.append("  assign probe_excited = tile_netlist.safety_excited;\n")
    lines += drain_force(False)

    lines += ["  // ===========================================================================",
              "  // Faulted tile netlist",
              "  // ===========================================================================", ""]
    for _, port, width in TILE_PORTS:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}netlist_{port};")
    lines += ["  int   netlist_tile = 0;", ""]

    # The netlist's own initial block sets safety_tile_index from its path,
    # which holds no tile number here, so the bench sets it afterwards.
    lines += ["  initial begin",
              "    if (!$value$plusargs(\"fault_tile=%d\", netlist_tile) || netlist_tile < 0) netlist_tile = 0;",
              "    @(posedge clk);",
              "    tile_netlist.safety_tile_index = netlist_tile;",
              "  end", "", "  always_comb begin", "    case (netlist_tile)"]
    for tile in range(TILES):
        lines.append(f"      {tile}: begin" if tile < TILES - 1 else "      default: begin")
        for direction, port, _ in TILE_PORTS:
            if direction == "input":
                lines.append(f"        netlist_{port} = dut.u_tile[{tile}].u_tile.{port};")
        lines.append("      end")
    lines += ["    endcase", "  end", "", "  mxu_tile_netlist tile_netlist (", "    .clk          (clk),"]
    lines += [f"    .{port:<12} (netlist_{port})," for _, port, _ in TILE_PORTS]
    lines[-1] = lines[-1].rstrip(",")
    lines.append("  );")
    return "\n".join(lines) + "\n"


def rename_module(text, old, new):
    renamed, count = re.subn(rf"^(\s*module\s+){re.escape(old)}\b", rf"\g<1>{new}", text, flags=re.M)
    if count != 1:
        raise CampaignError(f"the source does not hold exactly one module {old}")
    return renamed


# =============================================================================
# Build
# =============================================================================

def run_tool(command, cwd, log, timeout, tool):
    if shutil.which(command[0]) is None:
        raise CampaignError(f"{tool} is not on PATH")
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CampaignError(f"{tool} timed out after {timeout} s")
    log.write_text(" ".join(str(part) for part in command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CampaignError(f"{tool} failed ({result.returncode}), see {log}")
    return result.stdout


def read_samples(path, level):
    if not path.is_file():
        raise CampaignError(f"sample table {path} not found")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != SAMPLE_COLUMNS:
            raise CampaignError(f"{path}: header {reader.fieldnames}, expected {SAMPLE_COLUMNS}")
        rows = [row for row in reader if row["level"] == level]
    if not rows:
        raise CampaignError(f"{path}: no samples of level {level}")
    ids = [int(row["id"]) for row in rows]
    if len(ids) != len(set(ids)):
        raise CampaignError(f"{path}: an id appears twice")
    for row in rows:
        if row["stuck"] not in ("0", "1"):
            raise CampaignError(f"{path}: id {row['id']} has stuck value {row['stuck']}")
    return {int(row["id"]): row for row in rows}


def patch_bench(patch, destination):
    """Copy of the bench with a deliberate change applied."""
    if not patch.is_file():
        raise CampaignError(f"bench patch {patch} not found")
    result = subprocess.run(["patch", "-s", "-o", str(destination), str(BENCH), str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CampaignError(f"bench patch {patch} does not apply: {result.stdout}{result.stderr}")
    return destination


def partition(ids, size):
    """Fault ids dealt round-robin over models of at most size sites each."""
    count = max(1, -(-len(ids) // size)) if size else 1
    return [ids[start::count] for start in range(count)]


def verilate(model, sources, jobs, timeout):
    run_tool(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
              "--top-module", "safety_tb", "--timescale", "1ns/1ps", "--threads", "1", "-j", str(jobs),
              "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2", f"+incdir+{model}",
              "-Mdir", str(model / "obj_dir"), "-o", "safety_sim"] + [str(path) for path in sources],
             model, model / "build.log", timeout, "verilator")
    if not (model / "obj_dir" / "safety_sim").is_file():
        raise CampaignError(f"verilator wrote no model in {model}")


def build(level, netlist_path, samples_path, work, jobs, patch=None, timeout=3600, sites_per_model=0):
    """Verilator models of a level, each with its share of the sampled sites
    behind fault_id; the list goes to models.json."""
    start = time.monotonic()
    root = work / level
    for old in list(root.glob("model_*")) + [root / "cells", root / "netlist"]:
        shutil.rmtree(old, ignore_errors=True)
    (root / "cells").mkdir(parents=True)
    if not netlist_path.is_file():
        raise CampaignError(f"netlist {netlist_path} not found")
    if netlist_path.suffix == ".odb":
        (root / "netlist").mkdir()
        netlist_path = scan_shift_sim.odb_to_verilog(netlist_path, root / "netlist", 0, timeout)
    netlist = read_netlist(netlist_path)
    text = netlist_path.read_text()

    # Every sampled id must select a site in the netlist.
    ids = sorted(netlist["sites"])
    if samples_path is not None:
        samples = read_samples(samples_path, level)
        missing = sorted(set(samples) - netlist["sites"])
        if missing:
            raise CampaignError(f"{netlist_path}: no site for sample ids {missing[:10]}")
        ids = sorted(samples)
    if not netlist["excited"]:
        raise CampaignError(f"{netlist_path} has no safety_excited")

    modules = scan_shift_sim.read_netlists([netlist_path])
    given = RAM_MODELS + [RTL / f"{name}.sv" for name in TILE_RTL]
    cells = scan_shift_sim.write_models(modules, root / "cells", scan_shift_sim.default_liberty(), given, timeout,
                                        cells=RTL_CELLS)
    chunks = partition(ids, sites_per_model)

    def one(number):
        model = root / f"model_{number}"
        model.mkdir()
        bench = patch_bench(patch, model / "safety_tb.sv") if patch else BENCH
        body = text if set(chunks[number]) == netlist["sites"] else restrict_sites(text, set(chunks[number]))
        if level == "tile":
            (model / "safety_tile_swap.sv").write_text(SWAP_WRAPPER)
            (model / "mxu_tile_rtl.sv").write_text(rename_module((RTL / "mxu_tile.sv").read_text(), "mxu_tile",
                                                                 "mxu_tile_rtl"))
            (model / "mxu_tile_netlist.v").write_text(rename_module(body, "mxu_tile", "mxu_tile_netlist"))
            (model / "safety_probe.svh").write_text(swap_probe())
            sources = [RTL / f"{name}.sv" for name in TOP_RTL[:-1]]
            sources += [RTL / "mxu_window.sv", model / "mxu_tile_rtl.sv", model / "safety_tile_swap.sv",
                        RTL / "ganymede_mxu.sv", model / "mxu_tile_netlist.v"]
        else:
            (model / "ganymede_mxu.v").write_text(body)
            (model / "safety_probe.svh").write_text(netlist_probe(netlist))
            sources = [RTL / f"{name}.sv" for name in TILE_RTL] + [model / "ganymede_mxu.v"]
        verilate(model, [PACKAGE] + sources + RAM_MODELS + cells + [bench], min(jobs, MAX_BUILD_JOBS), timeout)
        return {"model": model.name, "ids": chunks[number]}

    with ThreadPoolExecutor(max_workers=max(1, min(len(chunks), jobs // MAX_BUILD_JOBS))) as pool:
        models = list(pool.map(one, range(len(chunks))))
    (root / "models.json").write_text(json.dumps({"netlist": str(netlist_path.resolve()), "models": models}))
    print(f"SAFETY BUILD {level}: {netlist_path}, {len(ids)} sites in {len(models)} models, "
          f"{time.monotonic() - start:.0f} s")
    return models


def read_models(level, work):
    path = work / level / "models.json"
    if not path.is_file():
        raise CampaignError(f"no models built for {level} in {work}")
    models = json.loads(path.read_text())["models"]
    binaries = {}
    for entry in models:
        binary = work / level / entry["model"] / "obj_dir" / "safety_sim"
        if not binary.is_file():
            raise CampaignError(f"{binary} not found")
        for fault_id in entry["ids"]:
            binaries[fault_id] = binary
    return [work / level / entry["model"] / "obj_dir" / "safety_sim" for entry in models], binaries


# =============================================================================
# Runs
# =============================================================================

def parse_result(text):
    lines = text.splitlines()
    results = [line for line in lines if line.startswith("SAFETY RESULT ")]
    if "SAFETY END" not in lines or len(results) != 1:
        return None
    items = results[0].split()[2:]
    if not all(re.fullmatch(r"\w+=\S+", item) for item in items):
        return None
    fields = dict(item.split("=", 1) for item in items)
    for key, value in fields.items():
        if re.fullmatch(r"-?\d+", value):
            fields[key] = int(value)
    return fields


def simulate(binary, log, plusargs, timeout):
    """One run of a model. A crash, a time-out or an unread log raises."""
    start = time.monotonic()
    try:
        result = subprocess.run([str(binary)] + plusargs, cwd=binary.parent, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        log.write_text(" ".join(plusargs) + "\n" + output)
        raise CampaignError(f"{log.name}: wall-clock time-out after {timeout} s")
    seconds = time.monotonic() - start
    log.write_text(" ".join(plusargs) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CampaignError(f"{log.name}: simulator exit {result.returncode}, see {log}")
    fields = parse_result(result.stdout)
    if fields is None:
        raise CampaignError(f"{log.name}: unread log, no SAFETY RESULT and SAFETY END, see {log}")
    fields["seconds"] = seconds
    return fields


def finished(log, plusargs):
    """Result of an earlier run with the same plusargs whose log is complete."""
    if not log.is_file():
        return None
    text = log.read_text()
    if text.split("\n", 1)[0] != " ".join(plusargs):
        return None
    fields = parse_result(text)
    if fields is not None:
        fields["seconds"] = None
    return fields


def golden(level, work, timeout):
    """Fault-free reference run, and in every model a fault-free run that
    reads it back."""
    binaries, _ = read_models(level, work)
    binary = binaries[0]
    reference_dir = work / level / "reference"
    if reference_dir.exists():
        shutil.rmtree(reference_dir)
    reference_dir.mkdir(parents=True)
    logs = work / level / "logs"
    logs.mkdir(parents=True, exist_ok=True)

    result = simulate(binary, logs / "golden.log", ["+mode=golden", f"+reference={reference_dir}",
                                                    f"+cycle_limit={CYCLE_LIMIT}"], timeout)
    problems = []
    if result["fault_rose"] != 0:
        problems.append("fault rose")
    if result["walk"] != "pass":
        problems.append(f"the injection walk gave {result['walk']}, bits missed {result['walk_misses']}")
    if result["bit_test"] != BIT_TEST[level] or result["bit_off_target"] != 0:
        problems.append(f"the compare-bit test gave {result['bit_test']}, MISMATCHES missed bits "
                        f"{result['count_misses']}, fault missed bits {result['fault_misses']}, "
                        f"{result['bit_off_target']} forced compares not on their bit alone")
    if result["hung"] != 0 or result["bus_errors"] != 0:
        problems.append(f"bus hang {result['hang']} or {result['bus_errors']} ERROR responses")
    if result["mismatches"] != 0 or result["compares"] <= 0:
        problems.append(f"{result['mismatches']} mismatches in {result['compares']} compares")
    if result["warmup_cycle"] <= 0 or result["rotation_cycle"] <= result["warmup_cycle"]:
        problems.append("the warm-up or the first rotation did not complete")
    shortest = result["end_sample"] - result["rotation_sample"]
    if shortest < result["layers"] * result["pairs"]:
        problems.append(f"a fault applied at the end of the first rotation sees {shortest} samples, "
                        f"fewer than {result['layers']} rotations")
    if problems:
        raise CampaignError(f"{level} golden run: " + ", ".join(problems))
    result["visits"], result["repeats"] = schedule(reference_dir / "compares.txt", result["pairs"])
    if result["repeats"]:
        raise CampaignError(f"{level} golden run: {result['repeats']} successive visits of a pair "
                            "come under the same pattern")

    # The fault-free rerun puts a tile netlist in another slot, and must
    # match the reference beat for beat and compare for compare.
    for number, other in enumerate(binaries):
        check = simulate(other, logs / f"fault_free_{number}.log",
                         ["+mode=fault", f"+reference={reference_dir}", "+fault_id=0", f"+fault_tile={TILES - 1}",
                          f"+cycle_limit={CYCLE_LIMIT}"], timeout)
        for key in ("wrong_beats", "wrong_compares", "blind_compares", "unknown_samples", "fault_rose", "hung"):
            if check[key] != 0:
                problems.append(f"{key} {check[key]}")
        for key in ("checks", "skipped", "compares", "beats", "walk", "bit_test"):
            if check[key] != result[key]:
                problems.append(f"{key} {check[key]} against {result[key]}")
        if problems:
            raise CampaignError(f"{level} fault-free rerun of {other.parent.parent.name} differs from the "
                                "golden run: " + ", ".join(problems))
    return result


def schedule(path, pairs):
    """Successive visits of each tile and lane pair, and those under one pattern."""
    visits = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise CampaignError(f"{path}:{number}: cannot parse '{line}'")
        sample, lane, pattern = int(fields[0]), int(fields[1]), fields[2]
        visits.setdefault((sample % TILES, lane), []).append((sample, pattern))
    if len(visits) != pairs:
        raise CampaignError(f"{path}: compares reach {len(visits)} pairs, not {pairs}")
    successive = 0
    repeats = 0
    for seen in visits.values():
        seen.sort()
        for earlier, later in zip(seen, seen[1:]):
            successive += 1
            repeats += earlier[1] == later[1]
    return successive, repeats


def draw(level, fault_id, seed, golden_result):
    """Application cycle within the first rotation after warm-up, and tile."""
    chance = random.Random(f"{seed}:{level}:{fault_id}")
    cycle = chance.randrange(golden_result["warmup_cycle"], golden_result["rotation_cycle"])
    tile = chance.randrange(TILES) if level == "tile" else -1
    return cycle, tile


def classify(result, golden_result):
    """Exactly one outcome, or CampaignError when the run decides none."""
    wrong = result["wrong_beats"] > 0
    if result["hung"]:
        return "hung_dangerous" if wrong else "hung"
    if wrong:
        if result["fault_rose"]:
            return "dangerous_detected"
        if result["wrong_matched"] > 0:
            return "dangerous_missed"
        if result["wrong_compares"] == 0:
            return "dangerous_not_compared"
        raise CampaignError("result beats differ and a compare mismatched on a wrong drained result, "
                            "but fault never rose")
    if result["fault_rose"]:
        return "safe_detected"
    if result["checks"] != golden_result["checks"] or result["skipped"] != golden_result["skipped"]:
        return "check_lost"
    if result["walk"] == "fail":
        return "latent_revealed"
    if result["walk"] != "pass":
        raise CampaignError(f"closing injection walk gave {result['walk']}")
    if result["blind_compares"] > 0 or result["bit_test"] == "fail":
        return "latent_unrevealed"
    if result["bit_test"] != golden_result["bit_test"]:
        raise CampaignError(f"closing compare-bit test gave {result['bit_test']}")
    return "no_effect_unused" if result["excited"] == 0 else "no_effect"


def result_row(level, sample, result, outcome, golden_result):
    row = {"level": level, "id": sample["id"], "unit": sample["unit"], "stuck": sample["stuck"],
           "tile": result["tile"], "apply_cycle": result["apply_cycle"], "outcome": outcome,
           "wrong_beats": result["wrong_beats"], "first_wrong_sample": "", "detect_sample": "",
           "samples_to_detection": "", "window_samples": golden_result["end_sample"] - result["apply_sample"],
           "compares": result["compares"], "wrong_compares": result["wrong_compares"],
           "checks": result["checks"], "skipped": result["skipped"], "excited": result["excited"]}
    if result["wrong_beats"] > 0:
        row["first_wrong_sample"] = result["first_wrong_sample"]
    if result["fault_rose"]:
        row["detect_sample"] = result["detect_sample"]
    if outcome == "dangerous_detected":
        row["samples_to_detection"] = result["detect_sample"] - result["first_wrong_sample"] + 1
    return row


def run_faults(level, work, samples, ids, jobs, seed, timeout, golden_result, placements=None, reuse=False):
    """Every listed fault in parallel; the first error stops the rest. The
    application cycle and tile are drawn, or taken from placements. With
    reuse, a fault whose log already holds a result of the same run is not
    simulated again."""
    _, binaries = read_models(level, work)
    reference_dir = work / level / "reference"
    logs = work / level / "logs"
    stop = []

    def one(fault_id):
        if stop:
            return None
        cycle, tile = placements[fault_id] if placements else draw(level, fault_id, seed, golden_result)
        plusargs = ["+mode=fault", f"+reference={reference_dir}", f"+fault_id={fault_id}",
                    f"+fault_tile={tile}", f"+apply_cycle={cycle}", f"+cycle_limit={CYCLE_LIMIT}"]
        try:
            if fault_id not in binaries:
                raise CampaignError("no model holds this fault")
            result = finished(logs / f"fault_{fault_id}.log", plusargs) if reuse else None
            if result is None:
                result = simulate(binaries[fault_id], logs / f"fault_{fault_id}.log", plusargs, timeout)
            if result["apply_sample"] < 0:
                raise CampaignError(f"fault {fault_id}: the fault was never applied")
            outcome = classify(result, golden_result)
        except CampaignError as error:
            stop.append(f"{level} fault {fault_id} ({samples[fault_id]['unit']}): {error}")
            return None
        return result_row(level, samples[fault_id], result, outcome, golden_result), result

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        done = list(pool.map(one, ids))
    if stop:
        raise CampaignError("; ".join(stop[:5]))
    return [entry[0] for entry in done], [entry[1] for entry in done]


# =============================================================================
# Campaign
# =============================================================================

def write_results(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=RESULT_COLUMNS)
        writer.writeheader()
        writer.writerows(rows)


def summarize(level, rows, results):
    units = sorted({row["unit"] for row in rows})
    timed = [result["seconds"] for result in results if result["seconds"] is not None]
    seconds = sum(timed) / max(len(timed), 1)
    bit_tests = Counter(result["bit_test"] for result in results)
    walks = Counter(result["walk"] for result in results)
    taken = f" ({len(results) - len(timed)} taken from earlier logs)" if len(timed) < len(results) else ""
    print(f"SAFETY LEVEL {level}: {len(rows)} faults{taken}, {seconds:.2f} s per fault, injection walk "
          + ", ".join(f"{name} {count}" for name, count in sorted(walks.items())) + ", compare-bit test "
          + ", ".join(f"{name} {count}" for name, count in sorted(bit_tests.items())))
    print(f"  {'unit':16s} " + " ".join(f"{name[:14]:>14s}" for name in OUTCOMES) + "  dangerous")
    for unit in units:
        chosen = [row for row in rows if row["unit"] == unit]
        counts = [sum(1 for row in chosen if row["outcome"] == name) for name in OUTCOMES]
        dangerous = sum(1 for row in chosen if row["outcome"].startswith(("dangerous", "hung_dangerous")))
        print(f"  {unit:16s} " + " ".join(f"{count:14d}" for count in counts) +
              f"  {dangerous}/{len(chosen)}")


def campaign(args):
    """Models and golden runs of both levels, then each reference fault, then
    the rest, so that the cheap checks fail first."""
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    levels = {}
    for level in LEVELS:
        netlist = getattr(args, f"{level}_netlist")
        samples_path = getattr(args, f"{level}_samples")
        if netlist is None:
            continue
        samples = read_samples(samples_path, level)
        if 1 not in samples:
            raise CampaignError(f"{level}: no reference fault with id 1 in {samples_path}")
        if not args.no_build:
            build(level, netlist, samples_path, work, args.build_jobs, args.bench_patch, args.timeout,
                  args.sites_per_model)
        golden_result = golden(level, work, args.timeout)
        print(f"SAFETY GOLDEN {level}: {golden_result['beats']} beats, {golden_result['end_sample']} samples "
              f"captured and {golden_result['skipped']} skipped, {golden_result['compares']} compares in "
              f"{golden_result['cycles']} clk cycles, {golden_result['visits']} successive pair visits all "
              f"under a new pattern, apply cycles {golden_result['warmup_cycle']} to "
              f"{golden_result['rotation_cycle']}, {golden_result['seconds']:.1f} s")
        print(f"SAFETY GOLDEN {level}: injection walk passed on all 32 bits, {BIT_NOTE[level]}")
        levels[level] = (samples, golden_result)
    if not levels:
        raise CampaignError("no level given")

    # Without a fault both models are the same design, so their references
    # must agree.
    if len(levels) == len(LEVELS):
        for name in ("beats.hex", "compares.txt"):
            files = [(work / level / "reference" / name).read_text() for level in LEVELS]
            if files[0] != files[1]:
                raise CampaignError(f"the golden runs of the tile and top models differ in {name}")
        print("SAFETY GOLDEN the tile and top models agree beat for beat and compare for compare")

    timeouts = {}
    for level, (samples, golden_result) in levels.items():
        timeouts[level] = args.fault_timeout or max(60, int(10 * golden_result["seconds"]))
        try:
            first, _ = run_faults(level, work, samples, [1], 1, args.seed, timeouts[level], golden_result)
        except CampaignError as error:
            raise CampaignError(f"{level} reference fault 1 is not detected: {error}")
        if first[0]["outcome"] != "dangerous_detected":
            raise CampaignError(f"{level} reference fault 1 ({samples[1]['cell']}) is not detected: "
                                f"{first[0]['outcome']}")
        print(f"SAFETY REFERENCE {level}: fault 1 ({samples[1]['cell']} {samples[1]['pin']} stuck-at-"
              f"{samples[1]['stuck']}) detected {first[0]['samples_to_detection']} samples after its first "
              "wrong beat")

    written = []
    for level, (samples, golden_result) in levels.items():
        ids = sorted(samples)[:args.limit] if args.limit else sorted(samples)
        rows, results = run_faults(level, work, samples, ids, args.jobs, args.seed, timeouts[level], golden_result,
                                   reuse=args.resume)
        summarize(level, rows, results)
        write_results(work / level / "results.csv", rows)
        written.append(work / level / "results.csv")
        print(f"SAFETY RESULTS {level}: {work / level / 'results.csv'}, {len(rows)} faults")

    if args.population and FIGURES.is_file():
        options = ["--detection", str(args.detection)] if args.detection else []
        options += ["--sampled-only"] if args.sampled_only else []
        figures = subprocess.run([sys.executable, str(FIGURES), "--results"] + [str(path) for path in written] +
                                 ["--population"] + [str(path) for path in args.population] + options)
        if figures.returncode != 0:
            raise CampaignError(f"figures.py exit {figures.returncode}")
    else:
        print("SAFETY FIGURES not run: figures.py or the population tables are missing")


# =============================================================================
# Compare-bit recheck
# =============================================================================

# Units whose faults can hold a compare bit at equal: the checker's own, the
# result merge, whose repeaters carry the output rank to the pickup, and the
# clock tree, whose buffers clock the pickup and compare registers
RECHECK_UNITS = ["capture", "spare_compare", "control", "crossing", "sram_wrapper", "result_merge", "clock_tree"]
RECHECK_OUTCOMES = ("no_effect", "no_effect_unused")
REPRODUCED = ["tile", "apply_cycle", "wrong_beats", "first_wrong_sample", "detect_sample", "samples_to_detection",
              "window_samples", "compares", "wrong_compares", "checks", "skipped", "excited"]
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
COMPARE_GATE = re.compile(r"^X(N)?OR2\w*_ASAP7_75t_(L|R|SL)$")
INJECTION_GATE = re.compile(r"^eco_replayed_\d+_cell$")


def read_results(path):
    if not path.is_file():
        raise CampaignError(f"results table {path} not found")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != RESULT_COLUMNS:
            raise CampaignError(f"{path}: header {reader.fieldnames}, expected {RESULT_COLUMNS}")
        rows = list(reader)
    for row in rows:
        if row["outcome"] not in OUTCOMES:
            raise CampaignError(f"{path}: fault {row['id']} has outcome {row['outcome']}")
    ids = [(row["level"], row["id"]) for row in rows]
    if len(ids) != len(set(ids)):
        raise CampaignError(f"{path}: an id appears twice")
    return rows


def recheck(args):
    """Top faults without effect in the given units, run again with the
    compare-bit test on a model of their sites alone, and the campaign's
    results with those that fail it made latent_unrevealed."""
    source = args.campaign.resolve()
    work = args.work.resolve()
    rows = read_results(source / "top" / "results.csv")
    samples = read_samples(source / "top" / "sample.csv", "top")
    by_id = {int(row["id"]): row for row in rows}
    unknown = sorted(set(args.units) - {row["unit"] for row in rows})
    if unknown:
        raise CampaignError(f"no top fault of unit {unknown[0]} in the campaign")
    chosen = sorted(int(row["id"]) for row in rows
                    if row["outcome"] in RECHECK_OUTCOMES and row["unit"] in args.units)
    if not chosen:
        raise CampaignError("no top fault without effect in the chosen units")
    if by_id.get(1, {}).get("outcome") != "dangerous_detected":
        raise CampaignError("the campaign's reference fault 1 is not dangerous_detected")
    ids = [1] + chosen
    missing = [fault_id for fault_id in ids if fault_id not in samples]
    if missing:
        raise CampaignError(f"sample ids {missing[:10]} have results but no sample row")
    print(f"SAFETY RECHECK top: {len(chosen)} faults without effect in {', '.join(args.units)}")

    # Model of the rechecked sites alone, with the campaign's ids
    level_dir = work / "top"
    level_dir.mkdir(parents=True, exist_ok=True)
    subset = level_dir / "sample.csv"
    with subset.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=SAMPLE_COLUMNS)
        writer.writeheader()
        writer.writerows(samples[fault_id] for fault_id in ids)
    instrumented = level_dir / "instrumented.v"
    run_tool([sys.executable, str(SITES), "instrument", "--level", "top", "--netlist", str(args.netlist.resolve()),
              "--sample", str(subset), "--out", str(instrumented)], ROOT, level_dir / "instrument.log",
             args.timeout, "fault_sites.py instrument")
    build("top", instrumented, subset, work, args.build_jobs, None, args.timeout, args.sites_per_model)

    golden_result = golden("top", work, args.timeout)
    for name in ("beats.hex", "compares.txt"):
        if (level_dir / "reference" / name).read_text() != (source / "top" / "reference" / name).read_text():
            raise CampaignError(f"the golden run differs from the campaign's in {name}")
    print(f"SAFETY GOLDEN top: the same beats and compares as the campaign's, {BIT_NOTE['top']}")

    # Each fault from the campaign's own application cycle
    placements = {fault_id: (int(by_id[fault_id]["apply_cycle"]), int(by_id[fault_id]["tile"])) for fault_id in ids}
    timeout = args.fault_timeout or max(60, int(10 * golden_result["seconds"]))
    first, _ = run_faults("top", work, samples, [1], 1, 0, timeout, golden_result, placements)
    rerun, results = run_faults("top", work, samples, chosen, args.jobs, 0, timeout, golden_result, placements)

    merged, changed = merge_recheck(rows, first + rerun)
    print(f"SAFETY REFERENCE top: fault 1 detected again {first[0]['samples_to_detection']} samples after its "
          "first wrong beat")
    write_results(level_dir / "results.csv", merged)
    if (source / "tile" / "results.csv").is_file():
        (work / "tile").mkdir(exist_ok=True)
        shutil.copyfile(source / "tile" / "results.csv", work / "tile" / "results.csv")

    # Summary by unit
    outcome = {int(row["id"]): result for row, result in zip(rerun, results)}
    print(f"  {'unit':16s} {'rechecked':>9s} {'unused':>7s} {'unrevealed':>10s} {'fault_low':>9s} "
          f"{'count_only':>10s} {'hung':>5s} {'bit_excited':>11s}")
    for unit in args.units:
        unit_ids = [fault_id for fault_id in chosen if by_id[fault_id]["unit"] == unit]
        unused = sum(1 for fault_id in unit_ids if by_id[fault_id]["outcome"] == "no_effect_unused")
        found = [outcome[fault_id] for fault_id in unit_ids if changed.get(fault_id) == "latent_unrevealed"]
        hung = sum(1 for fault_id in unit_ids if changed.get(fault_id) == "hung")
        fault_low = sum(1 for result in found if int(result["fault_misses"], 16) != 0)
        excited = sum(1 for fault_id in unit_ids if outcome[fault_id]["bit_excited"])
        print(f"  {unit:16s} {len(unit_ids):9d} {unused:7d} {len(found):10d} {fault_low:9d} "
              f"{len(found) - fault_low:10d} {hung:5d} {excited:11d}")
    for fault_id in sorted(changed):
        sample = samples[fault_id]
        result = outcome[fault_id]
        print(f"SAFETY CHANGED top fault {fault_id} ({sample['unit']}): {sample['cell']} {sample['master']} "
              f"{sample['pin']} stuck-at-{sample['stuck']}, {by_id[fault_id]['outcome']} to {changed[fault_id]}, "
              f"bits missed by MISMATCHES {result['count_misses']} and by fault {result['fault_misses']}")
    unrevealed = sum(1 for name in changed.values() if name == "latent_unrevealed")
    print(f"SAFETY RESULTS top: {level_dir / 'results.csv'}, {len(chosen)} rechecked, {unrevealed} now "
          f"latent_unrevealed, {len(changed) - unrevealed} now hung, every other row as in the campaign")


# =============================================================================
# Rerun on a changed netlist
# =============================================================================

def carry_rows(samples, ids, sites_path):
    """Sample rows of the listed faults on a changed netlist: the same cell
    and pin with that netlist's master and net, and the faults whose cell or
    pin is gone."""
    if not sites_path.is_file():
        raise CampaignError(f"site table {sites_path} not found")
    with sites_path.open(newline="") as handle:
        sites = {(row["cell"], row["pin"]): row for row in csv.DictReader(handle)}
    rows = {}
    gone = []
    for fault_id in ids:
        sample = samples[fault_id]
        site = sites.get((sample["cell"], sample["pin"]))
        if site is None:
            gone.append(fault_id)
            continue
        rows[fault_id] = dict(sample, master=site["master"], net=site["net"])
        rows[fault_id]["moved"] = site["unit"] if site["unit"] != sample["unit"] and fault_id != 1 else ""
    return rows, gone


def rerun(args):
    """A finished campaign's top faults of the given outcomes, simulated
    again on a changed top netlist from their own application cycles, and
    classified with the present bench."""
    source = args.campaign.resolve()
    work = args.work.resolve()
    rows = read_results(source / "top" / "results.csv")
    samples = read_samples(source / "top" / "sample.csv", "top")
    by_id = {int(row["id"]): row for row in rows}
    chosen = sorted(int(row["id"]) for row in rows if row["outcome"] in args.outcomes)
    if not chosen:
        raise CampaignError(f"no top fault of outcome {', '.join(args.outcomes)} in the campaign")
    if by_id.get(1, {}).get("outcome") != "dangerous_detected":
        raise CampaignError("the campaign's reference fault 1 is not dangerous_detected")
    carried, gone = carry_rows(samples, [1] + chosen, args.sites)
    if 1 not in carried:
        raise CampaignError("the reference fault's cell is not in the changed netlist")
    ids = [fault_id for fault_id in chosen if fault_id in carried]
    print(f"SAFETY RERUN top: {len(chosen)} faults of outcome {', '.join(args.outcomes)}, {len(ids)} on cells "
          f"of the changed netlist, {len(gone)} gone")
    for fault_id in gone:
        sample = samples[fault_id]
        print(f"SAFETY GONE top fault {fault_id} ({sample['unit']}): {sample['cell']} {sample['master']} "
              f"{sample['pin']} stuck-at-{sample['stuck']} is not in {args.netlist}")
    for fault_id in ids:
        if carried[fault_id]["moved"]:
            print(f"SAFETY MOVED top fault {fault_id}: {samples[fault_id]['cell']} is of unit "
                  f"{carried[fault_id]['moved']} in the changed netlist, kept under {samples[fault_id]['unit']}")
    if not ids:
        raise CampaignError("no listed fault is left on the changed netlist")

    # Model of the rerun sites alone, with the campaign's ids
    level_dir = work / "top"
    level_dir.mkdir(parents=True, exist_ok=True)
    subset = level_dir / "sample.csv"
    with subset.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=SAMPLE_COLUMNS, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(carried[fault_id] for fault_id in [1] + ids)
    instrumented = level_dir / "instrumented.v"
    run_tool([sys.executable, str(SITES), "instrument", "--level", "top", "--netlist", str(args.netlist.resolve()),
              "--sample", str(subset), "--out", str(instrumented)], ROOT, level_dir / "instrument.log",
             args.timeout, "fault_sites.py instrument")
    build("top", instrumented, subset, work, args.build_jobs, None, args.timeout, args.sites_per_model)

    golden_result = golden("top", work, args.timeout)
    for name in ("beats.hex", "compares.txt"):
        if (level_dir / "reference" / name).read_text() != (source / "top" / "reference" / name).read_text():
            raise CampaignError(f"the golden run differs from the campaign's in {name}")
    print(f"SAFETY GOLDEN top: the same beats and compares as the campaign's, injection walk passed on all 32 "
          f"bits, {BIT_NOTE['top']}")

    placements = {fault_id: (int(by_id[fault_id]["apply_cycle"]), int(by_id[fault_id]["tile"]))
                  for fault_id in [1] + ids}
    timeout = args.fault_timeout or max(60, int(10 * golden_result["seconds"]))
    first, _ = run_faults("top", work, samples, [1], 1, 0, timeout, golden_result, placements)
    if first[0]["outcome"] != "dangerous_detected":
        raise CampaignError(f"the reference fault gave {first[0]['outcome']} on the changed netlist")
    print(f"SAFETY REFERENCE top: fault 1 detected {first[0]['samples_to_detection']} samples after its first "
          "wrong beat")
    again, results = run_faults("top", work, samples, ids, args.jobs, 0, timeout, golden_result, placements)
    write_results(level_dir / "results.csv", first + again)

    # Outcomes before and after, by unit
    names = sorted({row["outcome"] for row in again}, key=OUTCOMES.index)
    print(f"  {'unit':16s} {'earlier':>16s} {'faults':>6s} " + " ".join(f"{name[:17]:>17s}" for name in names))
    for unit, outcome in sorted({(row["unit"], by_id[int(row["id"])]["outcome"]) for row in again}):
        chosen_rows = [row for row in again if row["unit"] == unit and by_id[int(row["id"])]["outcome"] == outcome]
        counts = [sum(1 for row in chosen_rows if row["outcome"] == name) for name in names]
        print(f"  {unit:16s} {outcome[:16]:>16s} {len(chosen_rows):6d} " +
              " ".join(f"{count:17d}" for count in counts))
    for row, result in zip(again, results):
        sample = samples[int(row["id"])]
        print(f"SAFETY FAULT top {row['id']} ({sample['unit']}): {sample['cell']} {carried[int(row['id'])]['master']} "
              f"{sample['pin']} stuck-at-{sample['stuck']}, {by_id[int(row['id'])]['outcome']} to {row['outcome']}, "
              f"walk missed {result['walk_misses']}, bits missed by MISMATCHES {result['count_misses']} and by "
              f"fault {result['fault_misses']}")
    outcomes = Counter(row["outcome"] for row in again)
    print(f"SAFETY RESULTS top: {level_dir / 'results.csv'}, {len(ids)} rerun, {len(gone)} gone: " +
          ", ".join(f"{name} {outcomes[name]}" for name in OUTCOMES if outcomes[name]))


def merge_recheck(rows, reruns):
    """The campaign's rows with the outcome of each rerun that failed the
    compare-bit test (latent_unrevealed) or hung the bus in it. A rerun must
    repeat its row in everything else."""
    by_id = {int(row["id"]): row for row in rows}
    changed = {}
    for row in reruns:
        old = by_id[int(row["id"])]
        differs = [f"{key} {row[key]} against {old[key]}" for key in REPRODUCED if str(row[key]) != old[key]]
        if row["outcome"] not in (old["outcome"], "latent_unrevealed", "hung"):
            differs.append(f"outcome {row['outcome']} against {old['outcome']}")
        if differs:
            raise CampaignError(f"top fault {row['id']} does not repeat its campaign result: " + ", ".join(differs))
        if row["outcome"] != old["outcome"]:
            changed[int(row["id"])] = row["outcome"]
    merged = [dict(row, outcome=changed[int(row["id"])]) if int(row["id"]) in changed else row for row in rows]
    return merged, changed


def compare_site(netlist_path, sites_path, bit):
    """Site row of the XOR or XNOR that compares one bit of the replayed
    result, found from the net u_checker.replayed_final[bit] through
    repeaters, or where synthesis left no such net, from
    u_checker.replayed[bit] through repeaters and the injection XOR that a
    functional ECO put on its loads."""
    if not netlist_path.is_file():
        raise CampaignError(f"netlist {netlist_path} not found")
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", netlist_path.read_text(), flags=re.S)
    loads = {}
    cells = re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", text, re.M | re.S)
    for master, name, body in cells:
        pins = dict((pin, plain(net)) for pin, net in
                    re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        for pin, net in pins.items():
            if pin != "Y":
                loads.setdefault(net, []).append((master, plain(name), pins.get("Y")))
    start = f"u_checker.replayed_final[{bit}]"
    if start not in loads:
        start = f"u_checker.replayed[{bit}]"
    if start not in loads:
        raise CampaignError(f"{netlist_path}: no cell reads {start}")
    found = []
    seen = set()
    frontier = [start]
    while frontier:
        net = frontier.pop()
        seen.add(net)
        for master, name, output in loads.get(net, []):
            if COMPARE_GATE.match(master) and not INJECTION_GATE.match(name):
                found.append(name)
            elif (REPEATER.match(master) or INJECTION_GATE.match(name)) and output and output not in seen:
                frontier.append(output)
    if len(found) != 1:
        raise CampaignError(f"{netlist_path}: {len(found)} XOR or XNOR cells read {start}, expected one")
    if not sites_path.is_file():
        raise CampaignError(f"site table {sites_path} not found")
    with sites_path.open(newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if row.get("cell") == found[0] and row.get("pin") == "Y"]
    if len(rows) != 1:
        raise CampaignError(f"{sites_path}: no single site row for {found[0]} Y")
    return rows[0]


def write_compare_sample(args):
    """The reference fault, then the compare cell of one bit stuck at 0 and
    at 1, of which one holds the bit at equal and the other at differ."""
    site = compare_site(args.netlist, args.sites, args.bit)
    samples = read_samples(args.samples, site["level"])
    if 1 not in samples:
        raise CampaignError(f"{args.samples}: no reference fault with id 1")
    rows = [samples[1]]
    for stuck in (0, 1):
        rows.append({"id": len(rows) + 1, "level": site["level"], "unit": site["unit"], "cell": site["cell"],
                     "master": site["master"], "pin": site["pin"], "net": site["net"], "stuck": stuck})
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=SAMPLE_COLUMNS)
        writer.writeheader()
        writer.writerows({key: row[key] for key in SAMPLE_COLUMNS} for row in rows)
    print(f"SAFETY COMPARE SITE bit {args.bit}: {site['cell']} {site['master']} {site['pin']} ({site['unit']}) "
          f"as faults 2 and 3, stuck-at-0 and stuck-at-1, in {args.out}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Stuck-at fault campaign on the final netlists")
    sub = parser.add_subparsers(dest="command", required=True)

    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--work", type=Path, required=True, help="build folder of the models and logs")
    common.add_argument("--timeout", type=int, default=600, help="seconds for a build step or golden run")

    one = sub.add_parser("build", parents=[common], help="build one level's model")
    one.add_argument("--level", choices=LEVELS, required=True)
    one.add_argument("--netlist", type=Path, required=True, help="instrumented netlist (.v or .odb)")
    one.add_argument("--samples", type=Path, help="sample table of the netlist's sites")
    one.add_argument("--build-jobs", type=int, default=MAX_BUILD_JOBS)
    one.add_argument("--bench-patch", type=Path)
    one.add_argument("--sites-per-model", type=int, default=SITES_PER_MODEL)

    ref = sub.add_parser("golden", parents=[common], help="fault-free reference run of a built model")
    ref.add_argument("--level", choices=LEVELS, required=True)

    listed = sub.add_parser("run", parents=[common], help="run listed faults on a built model")
    listed.add_argument("--level", choices=LEVELS, required=True)
    listed.add_argument("--samples", type=Path, required=True)
    listed.add_argument("--ids", type=int, nargs="+", required=True)
    listed.add_argument("-j", "--jobs", type=int, default=4)
    listed.add_argument("--seed", type=int, default=1)
    listed.add_argument("--fault-timeout", type=int, default=120)
    listed.add_argument("--results", type=Path)

    whole = sub.add_parser("campaign", parents=[common], help="build, golden run and every fault")
    for level in LEVELS:
        whole.add_argument(f"--{level}-netlist", type=Path)
        whole.add_argument(f"--{level}-samples", type=Path)
    whole.add_argument("--population", type=Path, nargs="+", help="population tables, passed on to figures.py")
    whole.add_argument("--detection", type=Path, help="FIGURE lines of detection_time.py, passed on to figures.py")
    whole.add_argument("--sampled-only", action="store_true", help="passed on to figures.py for a short run")
    whole.add_argument("-j", "--jobs", type=int, default=12)
    whole.add_argument("--build-jobs", type=int, default=MAX_BUILD_JOBS)
    whole.add_argument("--seed", type=int, default=1)
    whole.add_argument("--limit", type=int, default=0, help="first N faults of each level only")
    whole.add_argument("--fault-timeout", type=int, default=0, help="seconds per fault, 0 for ten golden runs")
    whole.add_argument("--bench-patch", type=Path, help="deliberate change to a copy of the bench")
    whole.add_argument("--no-build", action="store_true", help="reuse the models already in --work")
    whole.add_argument("--resume", action="store_true",
                       help="take each fault whose log in --work holds a result of the same run")
    whole.add_argument("--sites-per-model", type=int, default=SITES_PER_MODEL,
                       help="largest number of sites selected in one model, 0 for one model")
    again = sub.add_parser("recheck", parents=[common],
                           help="compare-bit test of a finished campaign's top faults without effect")
    again.add_argument("--campaign", type=Path, required=True, help="work folder of the finished campaign")
    again.add_argument("--netlist", type=Path, required=True, help="top netlist from which the campaign sampled")
    again.add_argument("--units", nargs="+", default=RECHECK_UNITS)
    again.add_argument("-j", "--jobs", type=int, default=8)
    again.add_argument("--build-jobs", type=int, default=MAX_BUILD_JOBS)
    again.add_argument("--fault-timeout", type=int, default=0, help="seconds per fault, 0 for ten golden runs")
    again.add_argument("--sites-per-model", type=int, default=SITES_PER_MODEL)

    changed = sub.add_parser("rerun", parents=[common],
                             help="a finished campaign's top faults of some outcomes on a changed top netlist")
    changed.add_argument("--campaign", type=Path, required=True, help="work folder of the finished campaign")
    changed.add_argument("--netlist", type=Path, required=True, help="changed top netlist")
    changed.add_argument("--sites", type=Path, required=True, help="site table of the changed netlist")
    changed.add_argument("--outcomes", nargs="+", default=["latent_unrevealed"], choices=OUTCOMES)
    changed.add_argument("-j", "--jobs", type=int, default=8)
    changed.add_argument("--build-jobs", type=int, default=MAX_BUILD_JOBS)
    changed.add_argument("--fault-timeout", type=int, default=0, help="seconds per fault, 0 for ten golden runs")
    changed.add_argument("--sites-per-model", type=int, default=SITES_PER_MODEL)

    site = sub.add_parser("compare-site", help="sample of the reference fault and one compare bit's cell")
    site.add_argument("--netlist", type=Path, required=True, help="top netlist")
    site.add_argument("--sites", type=Path, required=True, help="site table of the netlist")
    site.add_argument("--samples", type=Path, required=True, help="sample table holding the reference fault")
    site.add_argument("--bit", type=int, default=5)
    site.add_argument("--out", type=Path, required=True)
    args = parser.parse_args(argv)

    start = time.monotonic()
    try:
        if args.command == "build":
            build(args.level, args.netlist, args.samples, args.work.resolve(), args.build_jobs,
                  args.bench_patch, args.timeout, args.sites_per_model)
        elif args.command == "golden":
            result = golden(args.level, args.work.resolve(), args.timeout)
            print(f"SAFETY GOLDEN {args.level}: " + " ".join(f"{key}={value}" for key, value in result.items()))
        elif args.command == "recheck":
            recheck(args)
        elif args.command == "rerun":
            rerun(args)
        elif args.command == "compare-site":
            write_compare_sample(args)
        elif args.command == "run":
            work = args.work.resolve()
            samples = read_samples(args.samples, args.level)
            reference_log = parse_result((work / args.level / "logs" / "golden.log").read_text())
            if reference_log is None:
                raise CampaignError("no readable golden run; run the golden subcommand first")
            rows, results = run_faults(args.level, work, samples, args.ids, args.jobs, args.seed,
                                       args.fault_timeout, reference_log)
            summarize(args.level, rows, results)
            if args.results:
                write_results(args.results, rows)
        else:
            campaign(args)
    except (CampaignError, scan_shift_sim.ShiftError, OSError) as error:
        print(f"SAFETY FAIL: {error}")
        return 1
    print(f"SAFETY PASS: {args.command} in {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
