#!/usr/bin/env python3
# =============================================================================
# sync_orders.py  Top bench run with the synchronizer model
# =============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import CLOCK_GATE, CLOCK_GATE_MODEL  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
MODEL = "tb/models/mxu_sync.sv"
ORDERS_RUN = "test=checker_races"
ORDERS = ["count_report_apart", "one_edge_more"]
KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", re.M)
MAX_JOBS = 4


class OrdersError(Exception):
    pass


def run(command, timeout, tool, cwd, log):
    if shutil.which(command[0]) is None:
        raise OrdersError(f"{tool} is not on PATH")
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise OrdersError(f"{tool} timed out after {timeout} s")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result


# =============================================================================
# Build
# =============================================================================

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# The RTL's only kit cell is the clock gate, modelled as the scan simulation
# models it.
def cell_models(rtl, work):
    cells = sorted({name for path in rtl for name in KIT_CELL.findall(path.read_text())})
    unknown = [name for name in cells if not CLOCK_GATE.match(name)]
    if unknown:
        raise OrdersError(f"no model for kit cells {', '.join(unknown)}")
    path = work / "cell_models.v"
    path.write_text("".join(CLOCK_GATE_MODEL.format(name=name) for name in cells))
    return path


# The model stands ahead of the RTL, and Verilator keeps the first of two
# modules of one name, so rtl/mxu_sync.sv is read but not used. The C++ is
# compiled without optimization, because at -O1 the build takes about 250 s
# and the runs only seconds.
def build(design, work, jobs, timeout):
    rtl = [ROOT / name for name in design["files"]]
    bench = design["bench"]
    sources = [cell_models(rtl, work), ROOT / MODEL] + rtl + [ROOT / name for name in bench["files"]]
    for path in sources:
        if not path.is_file():
            raise OrdersError(f"{path} not found")

    shutil.rmtree(work / "obj", ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench", "-j", str(jobs),
               "--output-groups", str(jobs), "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               f"-I{ROOT / 'tb' / 'models'}", f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", f"-I{ROOT}"]
    command += [str(path) for path in sources]
    result = run(command, timeout, "verilator", ROOT, work / "build.log")
    if result.returncode != 0 or not (work / "obj" / "bench").is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("%Error")]
        raise OrdersError(f"the bench does not build ({result.returncode}): " +
                          (errors[0] if errors else f"see {work / 'build.log'}"))
    return work / "obj" / "bench"


# =============================================================================
# Runs
# =============================================================================

def simulate(binary, plusargs, period_ns, work, timeout):
    name = run_name(plusargs)
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period_ns}"]
    result = run(command, timeout, name, ROOT, work / f"run.{name}.log")
    return name, result.returncode, result.stdout + result.stderr


def judge(name, code, output):
    """Problems of one run's output; an empty list is a pass."""
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    problems = [line for line in lines if line.startswith(("BENCH FAIL", "%Error"))][:4]
    if code != 0:
        problems.append(f"exit code {code}")
    if not lines or lines[-1] != "BENCH PASS":
        problems.append(f"last line is '{lines[-1] if lines else ''}', not BENCH PASS")
    if problems:
        return problems

    # The bench prints this line only where the model set its present flag
    test = re.search(r"test=(\w+)", name)
    present = re.compile(rf"^{test.group(1) if test else name}: synchronizer model in (\d+) instances, "
                         r"\d+ first stages took one edge more$")
    found = [match for match in map(present.match, lines) if match]
    if len(found) != 1 or int(found[0].group(1)) == 0:
        problems.append("no line of the synchronizer model, so the build used rtl/mxu_sync.sv")

    if name.startswith(ORDERS_RUN):
        for order in ORDERS:
            counts = [int(match.group(1)) for match in (re.match(rf"^REACHED {order} (\d+)\b", line)
                                                        for line in lines) if match]
            if len(counts) != 1:
                problems.append(f"no single line REACHED {order}")
            elif counts[0] == 0:
                problems.append(f"{order} reached 0 times")
    return problems


def reached(output):
    return {order: int(match.group(1)) for order in ORDERS
            for match in [re.search(rf"^REACHED {order} (\d+)", output, re.M)] if match}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Top bench with the synchronizer model of mxu_sync")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--design", type=Path, default=ROOT / "designs" / "ganymede_mxu.json")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--build-timeout", type=int, default=600, help="seconds for the build")
    parser.add_argument("--run-timeout", type=int, default=120, help="seconds for each run")
    args = parser.parse_args(argv)

    start = time.monotonic()
    try:
        jobs = max(1, min(args.jobs, MAX_JOBS))
        args.work = args.work.resolve()
        args.work.mkdir(parents=True, exist_ok=True)
        design = json.loads(args.design.read_text())
        period_ns = design["clocks"][0]["period_ns"]
        plusargs = design["bench"]["plusargs"]
        if not any(run_name(entry).startswith(ORDERS_RUN) for entry in plusargs):
            raise OrdersError(f"the bench has no run {ORDERS_RUN}")

        binary = build(design, args.work, jobs, args.build_timeout)
        built = time.monotonic() - start
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            results = list(pool.map(lambda entry: simulate(binary, entry, period_ns, args.work, args.run_timeout),
                                    plusargs))
    except (OrdersError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"SYNC ORDERS FAIL: {error}")
        return 1

    failed = 0
    for name, code, output in results:
        problems = judge(name, code, output)
        counts = ", ".join(f"{order} {count}" for order, count in reached(output).items())
        print(f"{name:28s} {'FAIL' if problems else 'PASS'}{'  ' + counts if counts else ''}")
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)

    summary = f"{len(results)} runs, build {built:.0f} s, total {time.monotonic() - start:.0f} s, logs in {args.work}"
    if failed:
        print(f"SYNC ORDERS FAIL: {failed} of {summary}")
        return 1
    print(f"SYNC ORDERS PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
