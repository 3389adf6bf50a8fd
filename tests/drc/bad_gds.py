#!/usr/bin/env python3
"""Write a small GDS that breaks the kit's extra DRC rules: a lone Metal3 square of 0.3 x 0.3 um is under the
Metal3 minimum area (M3.d, 0.144 um2), beside a clean Metal3 wire of 0.2 x 2 um."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("bad")
metal3 = layout.layer(30, 0)
cell.shapes(metal3).insert(db.DBox(0.0, 0.0, 0.3, 0.3))
cell.shapes(metal3).insert(db.DBox(5.0, 0.0, 5.2, 2.0))
layout.write(sys.argv[1])
