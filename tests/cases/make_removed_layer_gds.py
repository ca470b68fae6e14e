import sys

import klayout.db as kdb

# A layout with straps on M7 and, against the reduced stack, a V7 cut and an M8 strap above
# them. Layer numbers are the kit's: M7 70/0, V7 75/0, M8 80/0.
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("rename_unit")
top.shapes(layout.layer(70, 0)).insert(kdb.Box(0, 2000, 200000, 2544))
top.shapes(layout.layer(70, 0)).insert(kdb.Box(0, 12800, 200000, 13344))
top.shapes(layout.layer(75, 0)).insert(kdb.Box(10000, 2200, 10072, 2272))
top.shapes(layout.layer(80, 0)).insert(kdb.Box(9800, 0, 10600, 100000))
layout.write(sys.argv[1])
