# deliberate test bug: two wide TopMetal2 lines 3 um apart over 100 um, which TM2.bR forbids
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("pmcw_top")
layer = layout.layer(134, 0)
top.shapes(layer).insert(kdb.Box(0, 0, 6000, 100000))
top.shapes(layer).insert(kdb.Box(9000, 0, 15000, 100000))
layout.write(sys.argv[1])
print(f"fault: wrote {sys.argv[1]}")
