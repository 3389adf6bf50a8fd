"""The GDS cell check must pass a partition with layout and fail one without."""

import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

CHECK = Path(__file__).resolve().parents[2] / "flow" / "common" / "gds_cells.py"


def write_top(path, drawn):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("olot_tm")
    partition = layout.create_cell("qm_slice")
    if drawn:
        partition.shapes(layout.layer(8, 0)).insert(kdb.Box(0, 0, 1000, 1000))
    top.insert(kdb.CellInstArray(partition.cell_index(), kdb.Trans(0, 0)))
    layout.write(str(path))


def run_check(folder, drawn):
    gds = folder / f"top_{drawn}.gds"
    write_top(gds, drawn)
    result = subprocess.run([sys.executable, str(CHECK), str(gds), "--top", "olot_tm", "--require", "qm_slice",
                             "--report", str(folder / f"cells_{drawn}.txt")], capture_output=True, text=True)
    return result.returncode, result.stderr


with tempfile.TemporaryDirectory() as name:
    folder = Path(name)
    drawn_code, drawn_errors = run_check(folder, True)
    empty_code, empty_errors = run_check(folder, False)

if drawn_code != 0:
    sys.exit(f"the check failed a partition with layout: {drawn_errors.strip()}")
if empty_code != 1 or "qm_slice holds no layout" not in empty_errors:
    sys.exit(f"the check did not fail an empty partition (exit {empty_code}): {empty_errors.strip()}")
print("passes a drawn partition, fails an empty one")
