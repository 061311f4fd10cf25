"""A block with one M8 strap over an M7 strap, which the GDS layer check must refuse."""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("anole_cxb")
top.shapes(layout.layer(70, 0)).insert(kdb.Box(12500, 0, 13044, 329400))
top.shapes(layout.layer(80, 0)).insert(kdb.Box(0, 12500, 220968, 14100))
layout.write(sys.argv[1])
