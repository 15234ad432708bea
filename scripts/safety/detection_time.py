#!/usr/bin/env python3
# =============================================================================
# detection_time.py  Measured against computed detection time
# =============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift_sim  # noqa: E402

BENCH = ROOT / "tb" / "safety" / "detection_time_tb.sv"
SRAM_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv"]
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_R"

LOOP_BEATS = 64
IDLE_EVERY = 8
CYCLES_PER_LOOP = LOOP_BEATS + LOOP_BEATS / (IDLE_EVERY - 1)
PERIOD_PS = 943.4

BENCH_FIGURES = ["interval", "rise_loops", "rise_cycles", "rise_us", "detecting_sample", "captured_samples",
                 "captured_by_rise", "skipped", "capture_loop", "capture_to_compare_loops", "capture_to_rise_loops"]
FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$")
CHECK = re.compile(r"^CHECK sample (\d+) captured (\d+) compared (-?[\d.]+)$")


class DetectionError(Exception):
    pass


def run(command, timeout, tool, cwd, log):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise DetectionError(f"{tool} is not on PATH")
    except subprocess.TimeoutExpired:
        raise DetectionError(f"{tool} ran past {timeout} s")
    log.write_text(result.stdout)
    return result.returncode, result.stdout


# =============================================================================
# Build and run
# =============================================================================

def build_and_run(args):
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "designs" / "ganymede_mxu.json").read_text())
    sources = [ROOT / name for name in design["files"] + SRAM_MODELS]

    # The RTL's one kit cell is its clock gate, modelled as in the scan simulation
    clock_gate = build / "clock_gate.v"
    clock_gate.write_text(scan_shift_sim.CLOCK_GATE_MODEL.format(name=CLOCK_GATE_CELL))

    for path in sources + [BENCH]:
        if not path.is_file():
            raise DetectionError(f"{path} not found")

    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/100fs", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-ZERODLY", "-j", str(args.threads), "--top-module", "detection_time_tb",
               "--Mdir", str(build / "obj"), "-o", "detection_time_tb", str(clock_gate)]
    command += [str(path) for path in sources + [BENCH]]
    (build / "build.cmd").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    status, _ = run(command, args.timeout, "verilator", ROOT, build / "build.log")
    if status != 0:
        raise DetectionError(f"verilator failed ({status}), see {build / 'build.log'}")
    print(f"build took {time.monotonic() - start:.0f} s")

    command = [str(build / "obj" / "detection_time_tb"), f"+seed={args.seed}", f"+limit_loops={args.limit_loops}"]
    (build / "run.cmd").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    status, output = run(command, args.timeout, "the bench", ROOT, build / "detection_time.log")
    print(f"run took {time.monotonic() - start:.0f} s")
    if status != 0:
        failures = [line for line in output.splitlines() if "BENCH FAIL" in line]
        raise DetectionError(f"the bench stopped with status {status}: " + (failures[0] if failures else
                                                                            "no BENCH FAIL line"))
    return output


# =============================================================================
# Bench log
# =============================================================================

def read_log(text):
    figures = {}
    compares = {}
    verdicts = []
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("BENCH "):
            verdicts.append(line)
        elif line.startswith("FIGURE "):
            found = FIGURE.match(line)
            if not found:
                raise DetectionError(f"unparsed line: {line}")
            figures[found.group(1)] = float(found.group(2))
        elif line.startswith("CHECK "):
            found = CHECK.match(line)
            if not found:
                raise DetectionError(f"unparsed line: {line}")
            compares[int(found.group(1))] = (int(found.group(2)), float(found.group(3)))

    if verdicts != ["BENCH PASS"]:
        raise DetectionError("the bench did not pass: " + ("; ".join(verdicts) or "no verdict"))
    missing = [name for name in BENCH_FIGURES if name not in figures]
    if missing:
        raise DetectionError("the bench printed no " + ", ".join(missing))
    detecting = int(figures["detecting_sample"])
    if sorted(compares) != list(range(detecting)):
        raise DetectionError(f"the bench lists compares of {len(compares)} samples, expected samples 0 to "
                             f"{detecting - 1}")
    return figures, compares


def judge(figures, compares, args):
    interval = args.interval if args.interval is not None else figures["interval"]
    captured = int(figures["captured_samples"])
    skipped = int(figures["skipped"])
    if captured < 2:
        raise DetectionError(f"detection at sample {captured - 1} leaves no rotation to time")
    if captured != args.samples:
        print(f"note: the bench captured {captured} samples to detection, the last pair needs {args.samples}")

    # Capture to compare is taken from the samples compared before the
    # detecting one, so the computed time does not reuse the measured one.
    spans = [compared - captured_loop for captured_loop, compared in compares.values()]
    capture_to_compare = sum(spans) / len(spans)
    skipped_share = skipped / (captured - 1)
    computed = (args.samples - 1) * interval * (1 + skipped_share) + capture_to_compare
    measured = figures["rise_loops"]
    difference = measured - computed

    figures_out = [
        ("detection_interval",                 f"{interval:g}"),
        ("detection_samples",                  f"{args.samples}"),
        ("detection_captured_samples",         f"{captured}"),
        ("detection_skipped",                  f"{skipped}"),
        ("detection_skipped_share",            f"{skipped_share:.4f}"),
        ("detection_capture_to_compare_loops", f"{capture_to_compare:.3f}"),
        ("detection_capture_to_fault_loops",   f"{figures['capture_to_rise_loops']:.3f}"),
        ("detection_measured_loops",           f"{measured:.3f}"),
        ("detection_computed_loops",           f"{computed:.3f}"),
        ("detection_difference_loops",         f"{difference:.3f}"),
        ("detection_measured_cycles",          f"{int(figures['rise_cycles'])}"),
        ("detection_measured_us",              f"{figures['rise_us']:.3f}"),
        ("detection_computed_us",              f"{computed * CYCLES_PER_LOOP * PERIOD_PS / 1e6:.3f}"),
    ]
    lines = [f"FIGURE {name} {value}" for name, value in figures_out]

    print(f"capture to compare over {len(spans)} samples: {min(spans):.3f} to {max(spans):.3f} loops")
    for line in lines:
        print(line)
    if args.figures:
        args.figures.parent.mkdir(parents=True, exist_ok=True)
        args.figures.write_text("\n".join(lines) + "\n")
    if abs(difference) > args.tolerance:
        print(f"FAIL  fault rose at loop {measured:.2f}, computed {computed:.2f} with INTERVAL {interval:g}, "
              f"{abs(difference):.2f} loops apart")
        return 1
    print(f"PASS  fault rose at loop {measured:.2f}, computed {computed:.2f}, within {args.tolerance:g} loop")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Detection time of the last tile and lane pair against its formula")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "safety" / "detection_time")
    parser.add_argument("--log", type=Path, help="judge this bench log instead of building and running")
    parser.add_argument("--figures", type=Path, help="file for the FIGURE lines (default: in the build folder)")
    parser.add_argument("--interval", type=float, help="INTERVAL of the computed time (default: as read back)")
    parser.add_argument("--samples", type=int, default=96,
                        help="captured samples to detection of the computed time: 16 tiles x 6 lanes")
    parser.add_argument("--tolerance", type=float, default=1.0, help="loops")
    parser.add_argument("--limit-loops", type=int, default=1000, help="loops before the bench gives up")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2, help="Verilator build jobs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args(argv)
    if args.figures is None and args.log is None:
        args.figures = args.build / "figures.txt"

    try:
        output = args.log.read_text() if args.log else build_and_run(args)
        figures, compares = read_log(output)
        return judge(figures, compares, args)
    except (DetectionError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
