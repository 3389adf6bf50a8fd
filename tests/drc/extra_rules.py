#!/usr/bin/env python3
"""Run the kit's extra DRC rules (its maximal rule deck) on a whole GDS, hierarchically on several threads.

Exit 0 when the deck ends with no marker, 1 when it marks anything, and 2 when it cannot be judged: a missing
file, a deck that fails or runs past its time-out, or a marker file that cannot be read.
"""
import argparse
import collections
import os
import subprocess
import sys
import time

from marker_windows import UNREADABLE, Unreadable, read_markers

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the marker file and the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--minutes", type=float, default=300.0, help="time-out; a deck that runs past it fails")
    arguments = parser.parse_args()

    deck = os.path.join(os.environ.get("PDK_ROOT", ""), DECK)
    for path in (arguments.gds, deck):
        if not os.path.isfile(path):
            print(f"ERROR missing {path}")
            return UNREADABLE
    os.makedirs(arguments.out, exist_ok=True)
    report = os.path.join(arguments.out, "extra_rules.lyrdb")
    log = os.path.join(arguments.out, "extra_rules.log")
    if os.path.exists(report):
        os.remove(report)

    argv = ["klayout", "-b", "-r", os.path.basename(deck), "-rd", f"input={os.path.abspath(arguments.gds)}",
            "-rd", f"topcell={arguments.top}", "-rd", f"report={os.path.abspath(report)}", "-rd", "run_mode=deep",
            "-rd", f"threads={arguments.threads}", "-rd", "no_recommended=false", "-rd", "log=/dev/null"]
    start = time.monotonic()
    with open(log, "w") as stream:
        stream.write(" ".join(argv) + "\n")
        stream.flush()
        try:
            # the deck finds its rule files beside itself
            run = subprocess.run(argv, cwd=os.path.dirname(deck), stdout=stream, stderr=subprocess.STDOUT,
                                 timeout=arguments.minutes * 60)
        except subprocess.TimeoutExpired:
            print(f"ERROR the deck had not ended after {arguments.minutes:g} minutes; see {log}")
            return UNREADABLE
    minutes = (time.monotonic() - start) / 60
    with open(log) as stream:
        text = stream.read()
    if run.returncode != 0 or not os.path.isfile(report) or "completed in" not in text:
        print(f"ERROR the deck ended with {run.returncode} after {minutes:.1f} minutes and no complete report; see {log}")
        return UNREADABLE
    try:
        markers = read_markers(report)
    except Unreadable as error:
        print(f"ERROR {error}")
        return UNREADABLE
    rules = sum(1 for line in text.splitlines() if line.startswith("Rule "))
    if rules == 0:
        print(f"ERROR the log names no rule; see {log}")
        return UNREADABLE
    counts = collections.Counter(marker[0] for marker in markers)
    print(f"{rules} rules of the extra deck on {arguments.gds} ({arguments.top}), deep mode, "
          f"{arguments.threads} threads, {minutes:.1f} minutes: {len(markers)} markers")
    for rule, count in sorted(counts.items()):
        print(f"  {rule}: {count}")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
