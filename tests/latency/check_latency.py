#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BOUND_CYCLES = 9
CASES = 16
BAD_INPUT = ROOT / "tests/cases/latency_over_bound.log"
BUILD = ROOT / "build/latency"


def judge(text):
    problems = []
    latencies = [int(n) for n in re.findall(r"^LATENCY slice \d+ carrier \d+ cycles (-?\d+)$", text, re.M)]
    for slice_index, carrier in re.findall(r"^LATENCY_MISSING slice (\d+) carrier (\d+)$", text, re.M):
        problems.append(f"no grant or no egress for slice {slice_index}, carrier {carrier}")
    if "LATENCY_TIMEOUT" in text:
        problems.append("the simulation timed out")
    done = re.search(r"^LATENCY_DONE (\d+)$", text, re.M)
    if not done:
        problems.append("the simulation did not finish")
    if len(latencies) != CASES:
        problems.append(f"{len(latencies)} of {CASES} cases measured")
    worst = max(latencies) if latencies else None
    if worst is not None and worst > BOUND_CYCLES:
        problems.append(f"worst latency {worst} cycles is over the bound of {BOUND_CYCLES}")
    return worst, problems


def model_files(macros):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    macros = [name for name in macros if name.startswith("RM_IHPSG13_")]
    files = [kit / f"{name}.v" for name in macros]
    if any("_1P_" in name for name in macros):
        files.append(kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in name for name in macros):
        files.append(kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return [str(f) for f in files]


def simulate():
    design = json.loads((ROOT / "designs/olot_tm.json").read_text())
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = model_files(design["macros"]) + [str(ROOT / "tests/latency/clock_gate_cell.sv")]
    sources += [str(ROOT / f) for f in design["files"]] + [str(ROOT / "tests/latency/latency_tb.sv")]
    build = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique", "+define+FUNCTIONAL",
             "--top-module", "latency_tb", "-Mdir", str(BUILD / "obj")] + sources
    result = subprocess.run(build, cwd=ROOT, capture_output=True, text=True)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"FAIL latency: the simulator build failed, see {BUILD / 'build.log'}")
        sys.exit(1)
    run = subprocess.run([str(BUILD / "obj/Vlatency_tb")], cwd=ROOT, capture_output=True, text=True, timeout=600)
    (BUILD / "run.log").write_text(run.stdout + run.stderr)
    return run.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", help="judge a saved simulation log instead of simulating")
    args = parser.parse_args()

    # the bound check must reject a log over the bound
    _, problems = judge(BAD_INPUT.read_text())
    if not problems:
        print(f"FAIL latency: the check passed {BAD_INPUT.relative_to(ROOT)}, which is over the bound")
        return 1

    text = Path(args.log).read_text() if args.log else simulate()
    for line in text.splitlines():
        if line.startswith("LATENCY"):
            print(line)
    worst, problems = judge(text)
    if problems:
        for problem in problems:
            print(f"FAIL latency: {problem}")
        return 1
    print(f"PASS latency: worst grant to first egress beat {worst} cycles, bound {BOUND_CYCLES}")
    print(f"FIGURE grant_to_egress_cycles {worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
