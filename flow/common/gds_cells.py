"""Lists the cells placed under a GDS top cell and fails where a required cell is missing or holds no layout."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--require", action="append", default=[], metavar="CELL")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.gds}: no cell {args.top}")

    # placements of each cell under the top, arrays counted whole
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in placed:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + placed[index] * instance.size()

    # shapes of each cell and whether its own or a child's layout holds any
    own = {}
    drawn = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own[index] = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        drawn[index] = own[index] > 0 or any(drawn[child] for child in cell.each_child_cell())

    failures = []
    with open(args.report, "w") as report:
        report.write(f"cells under {args.top} in {args.gds}\n")
        report.write(f"{'cell':40} {'placed':>9} {'shapes':>10} layout\n")
        for index in sorted(placed, key=lambda i: layout.cell(i).name):
            name = layout.cell(index).name
            report.write(f"{name:40} {placed[index]:9d} {own[index]:10d} {'yes' if drawn[index] else 'no'}\n")
        for name in args.require:
            cell = layout.cell(name)
            if cell is None or cell.cell_index() not in placed:
                failures.append(f"{name} is not placed under {args.top}")
            elif not drawn[cell.cell_index()]:
                failures.append(f"{name} holds no layout")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        if not failures:
            report.write(f"PASS {len(args.require)} required cells placed with layout\n")

    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
