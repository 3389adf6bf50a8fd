# bad input for the equivalence check: the netlist with its first NAND2 turned into a NOR2
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--cell", default="sg13g2_nand2_1")
parser.add_argument("--into", default="sg13g2_nor2_1")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

instance = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+(\S+)\s*\()", re.MULTILINE)
match = instance.search(text)
if match is None:
    sys.exit(f"no {args.cell} in {args.netlist}")

text = text[:match.start()] + match.group(1) + args.into + match.group(2) + text[match.end():]
with open(args.output, "w") as output:
    output.write(text)
print(f"{match.group(3)}: {args.cell} -> {args.into} in {args.output}")
