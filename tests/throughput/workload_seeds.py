#!/usr/bin/env python3
"""Runs the top bench's sustained workload (test=workload) at a range of seeds and holds each run to a figure.

The bench is the executable that the sign-off command builds for the top ("--only design,bench"). Each seed is one
run with +seed=N. A run counts only when it exits with status 0, ends with BENCH PASS and prints each of the two
cycles-a-segment figures exactly once; any other run, a time-out included, fails the whole sweep. With --bound, a
run whose figure in or out is above the bound fails the sweep too. The table of every seed goes to
<out>/seeds.csv and the summary to <out>/summary.txt.
"""
import argparse
import math
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FIGURES = ("ingress_cycles_per_segment", "egress_cycles_per_segment")
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")


def run_seed(bench, seed, period_ns, timeout_s):
    command = [str(bench), "+verilator+seed+1", "+test=workload", f"+seed={seed}", f"+period_ns={period_ns}"]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        return seed, None, f"timed out after {timeout_s} s"
    lines = (done.stdout + done.stderr).splitlines()
    if done.returncode != 0:
        return seed, None, f"exit status {done.returncode}"
    if "BENCH PASS" not in (line.strip() for line in lines):
        return seed, None, "no BENCH PASS line"
    found = {}
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match and match.group(1) in FIGURES:
            if match.group(1) in found:
                return seed, None, f"{match.group(1)} printed twice"
            try:
                found[match.group(1)] = float(match.group(2))
            except ValueError:
                return seed, None, f"unparsed figure line: {line}"
    missing = [name for name in FIGURES if name not in found]
    if missing:
        return seed, None, "missing " + ", ".join(missing)
    return seed, tuple(found[name] for name in FIGURES), None


def spread(values):
    mean = sum(values) / len(values)
    deviation = math.sqrt(sum((v - mean) ** 2 for v in values) / (len(values) - 1)) if len(values) > 1 else 0.0
    return mean, deviation


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", required=True, type=Path, help="the top bench executable of the sign-off build")
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--last", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period-ns", default="8.695", help="core clock period given to the bench")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--bound", type=float, help="cycles a segment that no run may exceed, in or out")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    if not args.bench.is_file():
        print(f"FAIL: no bench executable at {args.bench}")
        return 1
    if args.last < args.first:
        print(f"FAIL: empty seed range {args.first} to {args.last}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)

    seeds = range(args.first, args.last + 1)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda s: run_seed(args.bench, s, args.period_ns, args.timeout), seeds))

    failures = [(seed, why) for seed, figures, why in results if why]
    good = [(seed, figures) for seed, figures, why in results if not why]
    with open(args.out / "seeds.csv", "w") as table:
        table.write("seed,ingress_cycles_per_segment,egress_cycles_per_segment,result\n")
        for seed, figures, why in results:
            if why:
                table.write(f"{seed},,,{why}\n")
            else:
                table.write(f"{seed},{figures[0]:.3f},{figures[1]:.3f},pass\n")

    lines = [f"bench {args.bench}", f"test=workload, seeds {args.first} to {args.last}, period {args.period_ns} ns",
             f"runs {len(results)}, passed {len(good)}, failed {len(failures)}"]
    for seed, why in failures[:20]:
        lines.append(f"  seed {seed}: {why}")
    over = []
    if good:
        for index, name in enumerate(("in", "out")):
            values = [figures[index] for _, figures in good]
            mean, deviation = spread(values)
            top = max(good, key=lambda item: item[1][index])
            low = min(good, key=lambda item: item[1][index])
            lines.append(f"{name}: mean {mean:.3f}, standard deviation {deviation:.3f}, "
                         f"least {low[1][index]:.3f} (seed {low[0]}), largest {top[1][index]:.3f} (seed {top[0]})")
        if args.bound is not None:
            over = [(seed, figures) for seed, figures in good if max(figures) > args.bound]
            lines.append(f"bound {args.bound:.3f}: {len(over)} runs above it")
            for seed, figures in over[:20]:
                lines.append(f"  seed {seed}: {figures[0]:.3f} in, {figures[1]:.3f} out")
    verdict = "PASS" if good and not failures and not over else "FAIL"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
