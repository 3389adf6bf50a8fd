#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
BENCH = ROOT / "tests/four_state/four_state_tb.sv"
# controls on clk and on pclk, as the bench lists them
JUDGED = 27 + 2


def model_files(macros):
    cells = KIT / "sg13g2_stdcell/verilog"
    srams = KIT / "sg13g2_sram/verilog"
    macros = [name for name in macros if name.startswith("RM_IHPSG13_")]
    files = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"] + [srams / f"{name}.v" for name in macros]
    if any("_1P_" in name for name in macros):
        files.append(srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in name for name in macros):
        files.append(srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return [str(path) for path in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that runs the simulator")
    parser.add_argument("--out", required=True, help="folder for the log")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--expect-unknown", action="append", default=[], metavar="OUTPUT",
                        help="pass only when the bench runs to its end and finds OUTPUT unknown")
    args = parser.parse_args()

    design = json.loads((ROOT / "designs/olot_tm.json").read_text())
    sources = model_files(design["macros"]) + [str(ROOT / name) for name in design["files"]] + [str(BENCH)]
    command = shlex.split(args.simulator) + ["--zero-delay", "--top", "four_state_tb", "--threads", str(args.threads)]
    for name in args.define:
        command += ["--define", name]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log_path = out / "four_state.log"
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command + sources, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL four-state: the simulation ran over {args.timeout} s, log {log_path}")
        return 1
    seconds = time.monotonic() - start

    text = log_path.read_text()
    for line in re.findall(r"^.*FOUR_STATE .*$", text, re.M):
        print(line.strip())
    print(f"simulation: exit {result.returncode} in {seconds:.0f} s, log {log_path}")
    judged = re.findall(r"FOUR_STATE (\S+): (known|unknown) on", text)
    ended = len(judged) == JUDGED
    if not ended:
        print(f"FAIL four-state: {len(judged)} of {JUDGED} outputs judged, so the bench did not run to its end")
        return 1

    unknown = {name for name, verdict in judged if verdict == "unknown"}
    if args.expect_unknown:
        missed = [name for name in args.expect_unknown if name not in unknown]
        if missed or result.returncode == 0:
            print(f"FAIL four-state: the bad input was not rejected for {' '.join(missed) or 'the exit status'}")
            return 1
        print(f"PASS four-state rejects {' '.join(args.define)}: {' '.join(sorted(unknown))} unknown")
        return 0
    if result.returncode == 0 and not unknown and re.search(r"^FOUR_STATE PASS ", text, re.M):
        print("PASS four-state")
        return 0
    print("FAIL four-state")
    return 1


if __name__ == "__main__":
    sys.exit(main())
