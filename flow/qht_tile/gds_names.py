#!/usr/bin/env python3
"""Give the tile's own cells in its GDS the tile's prefix.

The tile's and the top's layouts each define via cells under the router's names
(VIA_VIA34_1_2_58_52 and so on), some with the same name and other shapes. In the
top's merge one of each name wins, which would redraw the tile's vias. So every
cell of the tile that is neither the tile nor a standard cell gets the prefix,
right after the tile's own merge, and the tile's sign-off and the top read the
same GDS.

usage: gds_names.py IN.gds OUT.gds
"""
import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit(__doc__.strip().splitlines()[-1])
layout = db.Layout()
layout.read(sys.argv[1])
if layout.cell("qht_tile") is None:
    sys.exit(f"gds_names: no cell qht_tile in {sys.argv[1]}")
renamed = 0
for cell in layout.each_cell():
    if cell.name == "qht_tile" or cell.name.startswith("qht_tile_"):
        continue
    if not re.search(r"_ASAP7_75t_(L|R|SL)$", cell.name):
        cell.name = "qht_tile_" + cell.name
        renamed += 1
layout.write(sys.argv[2])
print(f"gds_names: {renamed} cells of the tile renamed")
