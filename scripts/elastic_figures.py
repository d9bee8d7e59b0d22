#!/usr/bin/env python3
"""Elastic-buffer figures of the sustained workloads"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = ["workload", "workload_slow"]
LANES = 4


def fail(message):
    print(f"elastic-figures: FAIL: {message}")
    sys.exit(1)


def build(out):
    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    models = [
        pdk / "sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v",
        pdk / "sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v",
        pdk / "sky130_fd_sc_hd/verilog/primitives.v",
        pdk / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
    ]
    package = ROOT / "rtl/pinite_teq_pkg.sv"
    sources = [package] + sorted(p for p in (ROOT / "rtl").glob("*.sv") if p != package)
    bench = ROOT / "tb/pinite_teq_tb.sv"
    for path in models + sources + [bench]:
        if not path.is_file():
            fail(f"missing {path}")

    # Build the testbench as the bench entry of design.json describes it
    obj = out / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", "2", "--Mdir", str(obj),
               "--top-module", "pinite_teq_tb", "-o", "bench"]
    command += [str(p) for p in sources + models + [bench]]
    print(f"elastic-figures: building the testbench with Verilator in {obj}", flush=True)
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (obj / "bench").is_file():
        fail(f"Verilator build failed (exit {result.returncode}), see {out / 'build.log'}")
    return obj / "bench"


def run(binary, name, out):
    log_path = out / f"{name}.log"
    print(f"elastic-figures: running +test={name}", flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([str(binary), f"+test={name}"], cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=900)
    except subprocess.TimeoutExpired:
        fail(f"+test={name} did not end within 900 s")
    if result.returncode != 0:
        print(f"elastic-figures: +test={name} exited with {result.returncode}")
    return log_path


def parse(name, log_path):
    if not log_path.is_file():
        fail(f"missing log {log_path}")
    lines = log_path.read_text(errors="replace").splitlines()
    figures = {}
    problems = []

    for line in lines:
        match = re.match(r"LANE_(\d) overflows (\d+) high-water (\d+)$", line)
        if match:
            lane = int(match.group(1))
            figures[f"lane{lane}_overflows"] = int(match.group(2))
            figures[f"lane{lane}_high_water"] = int(match.group(3))
            continue
        match = re.match(r"RING_MIN_SPARE (\d+)$", line)
        if match:
            figures["ring_min_spare"] = int(match.group(1))
            continue
        match = re.match(r"BLOCK_PERIOD (\d+)$", line)
        if match:
            figures["block_period"] = int(match.group(1))
            continue
        match = re.search(r"RING_OVERFLOWS = ([0-9a-fA-F]+) as expected", line)
        if match:
            figures["ring_overflows"] = int(match.group(1), 16)
            continue
        match = re.match(r"FIGURE (lane_overflows|lane_high_water) (\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
            continue

        # The buffer has no underflow counter, since the core reads only a
        # word that the write pointer shows, so any such line is a finding.
        if re.search(r"underflow", line, re.IGNORECASE) and not re.search(r"\b0 underflows?\b", line):
            problems.append(f"underflow reported: {line.strip()}")
        if re.search(r"RING_OVERFLOWS", line) and line.startswith("ERROR"):
            problems.append(f"ring overflow check failed: {line.strip()}")

    # Find the verdict, which the simulator's own report lines follow
    verdict = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not verdict or verdict[-1].strip() != "BENCH PASS":
        last = verdict[-1].strip() if verdict else "(empty log)"
        problems.append(f"run did not end with BENCH PASS (last line: {last})")

    # Judge the figures
    expected = [f"lane{lane}_{kind}" for lane in range(LANES) for kind in ("overflows", "high_water")]
    expected += ["lane_overflows", "lane_high_water", "ring_min_spare", "ring_overflows", "block_period"]
    for key in expected:
        if key not in figures:
            problems.append(f"figure {key} missing from the log")
    for key in [f"lane{lane}_overflows" for lane in range(LANES)] + ["lane_overflows", "ring_overflows"]:
        if figures.get(key, 0) != 0:
            problems.append(f"{key} is {figures[key]}")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description="elastic-buffer figures of the sustained workloads")
    parser.add_argument("--out", type=Path, default=ROOT / "build/own-checks/elastic")
    parser.add_argument("--logs", type=Path, nargs=2, metavar=("WORKLOAD", "WORKLOAD_SLOW"),
                        help="judge these logs instead of building and running the testbench")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Run both sustained workloads, or take the logs given
    if args.logs:
        logs = dict(zip(RUNS, args.logs))
    else:
        binary = build(args.out)
        logs = {name: run(binary, name, args.out) for name in RUNS}

    results = {name: parse(name, logs[name]) for name in RUNS}

    # Print the table
    rows = [f"lane{lane}_{kind}" for lane in range(LANES) for kind in ("high_water", "overflows")]
    rows += ["lane_high_water", "lane_overflows", "ring_min_spare", "ring_overflows", "block_period"]
    print(f"{'figure':<20}" + "".join(f"{name:>16}" for name in RUNS))
    for row in rows:
        cells = [str(results[name][0].get(row, "missing")) for name in RUNS]
        print(f"{row:<20}" + "".join(f"{cell:>16}" for cell in cells))

    problems = [f"{name}: {problem}" for name in RUNS for problem in results[name][1]]
    for problem in problems:
        print(f"elastic-figures: MISS {problem}")
    if problems:
        fail(f"{len(problems)} misses")
    print("elastic-figures: PASS")


if __name__ == "__main__":
    main()
