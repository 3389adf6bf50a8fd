#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests/latency"))
from check_latency import model_files  # noqa: E402

BUILD = ROOT / "build/throughput"
BENCH = ROOT / "tb/olot_tm_tb.sv"
PROBE = ROOT / "tests/throughput/causes_probe.sv"
CARRIERS = 2

CAUSE_TEXT = {
    "GRANT_ISSUED": "grant candidate issued",
    "TWO_TURNS": "two turns outstanding",
    "GRANT_IN_PIPELINE": "grant in stages 0 to 2",
    "CREDIT_UNDER_BUDGET": "credit under a grant's need (credit_ok low)",
    "CREDIT_RESERVED": "credit short of need plus reservation",
    "NOTHING_GRANTABLE": "no grantable class",
    "CLASS_MOVING": "current class not grantable, another is",
    "SLOT_TURN_END": "issue slot: turn end",
    "SLOT_RELIST": "issue slot: relist",
    "SLOT_ACTIVATION": "issue slot: activation",
    "SLOT_REGISTER": "issue slot: register access",
    "SLOT_OTHER_CARRIER": "issue slot: grant of another carrier",
    "OTHER": "other",
}

EGRESS_TEXT = {
    "BEAT_PICKED": "beat picked",
    "EMPTY_WORD": "word without data picked",
    "TURN_OPEN_WORD_WAITING": "no beat, turn open, word waiting",
    "TURN_OPEN_NOTHING_BUFFERED": "no beat, turn open, nothing buffered",
    "NO_TURN_OPEN": "no beat, no turn open",
}


def bench_window(test):
    # the settle and window lengths of the test's measure_window call, from the bench source
    text = BENCH.read_text()
    task = re.search(rf"^  task automatic test_{re.escape(test)}\(\);$(.*?)^  endtask", text, re.M | re.S)
    if not task:
        return None, f"the bench has no test named {test}"
    body = task.group(1)
    call = re.search(r"gen_on = 1'b1;\s*wait_cycles\(scaled\((\d+)\)\);(?:\s*\w+ = \w+;)*\s*"
                     r"measure_window\(scaled\((\d+)\)", body)
    if not call:
        return None, f"test {test} has no measure_window call right after it starts the generator"
    if body.find("gen_on = 1'b1;") != call.start():
        return None, f"test {test} starts the generator before the measured phase"
    return (int(call.group(1)), int(call.group(2))), None


def simulate(simulator, test, seed, window):
    design = json.loads((ROOT / "designs/olot_tm.json").read_text())
    period = design["clocks"][0]["period_ns"]
    settle, length = window
    sources = model_files(design["macros"]) + [str(ROOT / "tests/latency/clock_gate_cell.sv")]
    sources += [str(ROOT / f) for f in design["files"] + design["bench"]["files"]] + [str(PROBE)]
    command = shlex.split(simulator) + ["--zero-delay", "--top", "olot_tm_tb", "--threads", "3"] + sources
    command += [f"+test={test}", f"+seed={seed}", f"+period_ns={period}", f"+causes_settle={settle}",
                f"+causes_window={length}"]
    BUILD.mkdir(parents=True, exist_ok=True)
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        return None
    (BUILD / f"{test}_seed{seed}.log").write_text(run.stdout + run.stderr)
    return run.stdout + run.stderr, run.returncode


def judge(text, window):
    problems = []
    settle, length = window
    if not re.search(r"^BENCH PASS$", text, re.M):
        problems.append("the run did not end with BENCH PASS")
    if "CAUSES no window" in text:
        problems.append("the probe found no window")
    scale = re.search(r"^CAUSES window cycles (-?\d+) to (-?\d+), (-?\d+) cycles, (\d+) sampled$", text, re.M)
    causes = {name: (int(a), int(b)) for name, a, b in re.findall(r"^CAUSE (\w+) (\d+) (\d+)$", text, re.M)}
    egress = {name: int(n) for name, n in re.findall(r"^EGRESS (\w+) (\d+)$", text, re.M)}
    total = re.search(r"^CAUSES total (\d+)$", text, re.M)
    missed = re.search(r"^CAUSES candidate_ready disagreements (\d+)$", text, re.M)
    segments = re.search(r"^CAUSES segments ingress (\d+) egress (\d+)$", text, re.M)
    if not (scale and total and missed and segments) or set(causes) != set(CAUSE_TEXT) or \
            set(egress) != set(EGRESS_TEXT) | {"port_beats"}:
        problems.append("the probe's report is missing or incomplete")
        return None, problems
    cycles = int(scale.group(3))
    if cycles != length:
        problems.append(f"the probe's window is {cycles} cycles, the bench's {length} at scale 100")
    if int(scale.group(4)) != cycles:
        problems.append(f"{scale.group(4)} of the window's {cycles} cycles were sampled")
    classified = sum(a + b for a, b in causes.values())
    if int(total.group(1)) != CARRIERS * length or classified != CARRIERS * length:
        problems.append(f"{classified} carrier-cycles classified (probe total {total.group(1)}), "
                        f"not {CARRIERS} x {length}")
    if sum(egress[name] for name in EGRESS_TEXT) != length:
        problems.append(f"{sum(egress[name] for name in EGRESS_TEXT)} egress cycles classified, not {length}")
    if int(missed.group(1)) != 0:
        problems.append(f"the causes disagree with the scheduler's candidate_ready in {missed.group(1)} cycles")
    if causes["OTHER"] != (0, 0):
        problems.append(f"carrier-cycles of no known cause: {causes['OTHER']}")

    # the probe's segment counts must give the bench's own figures for the window
    ingress, egress_segments = int(segments.group(1)), int(segments.group(2))
    for kind, count in (("ingress", ingress), ("egress", egress_segments)):
        figure = re.search(rf"^FIGURE \w*{kind}_cycles_per_segment (\S+)$", text, re.M)
        mine = f"{length / count:.3f}" if count else "none"
        if not figure or figure.group(1) != mine:
            problems.append(f"{kind} cycles a segment {mine} over the probe's window against the bench's "
                            f"{figure.group(1) if figure else 'none'}")
    return {"cycles": length, "settle": settle, "causes": causes, "egress": egress, "ingress": ingress,
            "egress_segments": egress_segments}, problems


def table(result, test, seed):
    length = result["cycles"]
    lines = [f"cycle causes of +test={test} +seed={seed}, window of {length} cycles after {result['settle']} "
             f"(carriers 0 and 1)", ""]
    lines.append(f"{'cause':44} {'carrier 0':>10} {'carrier 1':>10} {'both':>8} {'share':>7}")
    for name, text in CAUSE_TEXT.items():
        first, second = result["causes"][name]
        lines.append(f"{text:44} {first:>10} {second:>10} {first + second:>8} "
                     f"{100.0 * (first + second) / max(CARRIERS * length, 1):>6.1f}%")
    totals = [sum(v[k] for v in result["causes"].values()) for k in range(CARRIERS)]
    lines.append(f"{'total':44} {totals[0]:>10} {totals[1]:>10} {sum(totals):>8} {100.0:>6.1f}%")
    lines += ["", f"{'egress cycle':44} {'cycles':>10} {'share':>7}"]
    for name, text in EGRESS_TEXT.items():
        lines.append(f"{text:44} {result['egress'][name]:>10} {100.0 * result['egress'][name] / max(length, 1):>6.1f}%")
    lines.append(f"{'total':44} {sum(result['egress'][n] for n in EGRESS_TEXT):>10}")
    rates = [f"{length / n:.3f}" if n else "none" for n in (result["ingress"], result["egress_segments"])]
    lines += ["", f"beats on eg_tvalid {result['egress']['port_beats']}, segments in {result['ingress']} "
              f"({rates[0]} cycles a segment), out {result['egress_segments']} ({rates[1]} cycles a segment)"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", default="small_packets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default="bash tools/simulate.sh", help="command that runs the simulator")
    parser.add_argument("--log", help="judge a saved run log instead of simulating")
    args = parser.parse_args()
    started = time.monotonic()
    (BUILD / "causes.txt").unlink(missing_ok=True)

    window, problem = bench_window(args.test)
    if problem:
        print(f"FAIL throughput causes: {problem}")
        return 1

    if args.log:
        text = Path(args.log).read_text()
    else:
        run = simulate(args.simulator, args.test, args.seed, window)
        if run is None:
            print("FAIL throughput causes: the run timed out")
            return 1
        text, status = run
        if status != 0:
            print(f"FAIL throughput causes: the simulator exited with {status}, see {BUILD}")
            return 1

    result, problems = judge(text, window)
    if result:
        report = table(result, args.test, args.seed)
        print(report)
    if problems:
        for problem in problems:
            print(f"FAIL throughput causes: {problem}")
        return 1
    BUILD.mkdir(parents=True, exist_ok=True)
    (BUILD / "causes.txt").write_text(report + "\n")
    print(f"PASS throughput causes: every carrier-cycle of the window classified once, "
          f"{time.monotonic() - started:.0f} s, table in {BUILD / 'causes.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
