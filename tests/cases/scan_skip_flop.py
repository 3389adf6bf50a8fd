# bad input for the scan shift check: the netlist with one flop of a chain bypassed, so the chain is one flop short
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
from scan_shift import CELL_MODELS, SRAM_MODELS, ChainError, analyse, read_cells  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", default="qm_slice")
parser.add_argument("--chain", type=int, default=2)
parser.add_argument("--position", type=int, default=100)
args = parser.parse_args()

cells = read_cells(CELL_MODELS + sorted(SRAM_MODELS.glob("RM_IHPSG13_*.v")))
try:
    design = analyse(args.netlist, args.top, cells, {}, "scan_en")
except ChainError as error:
    sys.exit(str(error))
flops = design.chains[args.chain]["flops"]
skipped, follower = flops[args.position], flops[args.position + 1]

text = Path(args.netlist).read_text()


def statement(name):
    written = re.escape("\\" + name + " ") if re.search(r"[^\w$]", name) else re.escape(name) + r"\b"
    match = re.search(r"^\s*\w+\s+" + written + r"\s*\(.*?\);", text, re.M | re.S)
    if match is None:
        sys.exit(f"no instance {name} in {args.netlist}")
    return match


def scan_data(match):
    pin = re.search(r"\.SCD\(((?:[^()]|\([^()]*\))*)\)", match.group(0))
    if pin is None:
        sys.exit(f"no SCD pin on {match.group(0)[:60]}")
    return pin


# the follower takes the skipped flop's scan data, which leaves the skipped flop on no chain
source = scan_data(statement(skipped)).group(1)
target = statement(follower)
pin = scan_data(target)
start = target.start() + pin.start(1)
end = target.start() + pin.end(1)
Path(args.output).write_text(text[:start] + source + text[end:])
print(f"chain {args.chain}: {follower} takes its scan data from {source.strip()}, bypassing {skipped}; "
      f"written to {args.output}")
