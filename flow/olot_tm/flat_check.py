#!/usr/bin/env python3
"""Hold the flat timing summary to a slack of at least 0 ns in every mode and corner."""
import argparse
import re
import sys
from pathlib import Path

# exit 1 on a negative slack, 3 on a missing, doubled or unreadable row
UNPARSED = 3
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
ROW = re.compile(r"^(func|shift)\s+(slow|fast)\s+(\S+)\s+(\S+)(\s.*)?$")


def read_rows(text):
    rows = {}
    problems = []
    in_table = False
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("mode ") and "setup_ns" in line:
            in_table = True
            continue
        if not in_table:
            continue
        if not line.strip():
            problems.append(f"line {number}: empty line inside the table")
            continue
        match = ROW.match(line)
        if not match:
            problems.append(f"line {number}: cannot read '{line}'")
            continue
        key = (match.group(1), match.group(2))
        try:
            setup, hold = float(match.group(3)), float(match.group(4))
        except ValueError:
            problems.append(f"line {number}: slack is not a number in '{line}'")
            continue
        if key in rows:
            problems.append(f"line {number}: second row for {key[0]} {key[1]}")
            continue
        rows[key] = (setup, hold)
    if not in_table:
        problems.append("no table header (mode corner setup_ns hold_ns)")
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in rows:
                problems.append(f"no row for mode {mode} at the {corner} corner")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", type=Path, help="summary.txt written by make flat-timing")
    args = parser.parse_args()
    if not args.summary.is_file():
        print(f"FAIL flat timing: no summary {args.summary}")
        return UNPARSED
    rows, problems = read_rows(args.summary.read_text())
    if problems:
        for problem in problems:
            print(f"FAIL flat timing: {problem}")
        return UNPARSED
    status = 0
    for (mode, corner), (setup, hold) in sorted(rows.items()):
        for kind, slack in (("setup", setup), ("hold", hold)):
            verdict = "met" if slack >= 0.0 else "VIOLATED"
            print(f"flat {mode} {corner} {kind} WNS {slack:+.3f} ns {verdict}")
            if slack < 0.0:
                status = 1
    print("PASS flat timing" if status == 0 else "FAIL flat timing: negative slack")
    return status


if __name__ == "__main__":
    sys.exit(main())
