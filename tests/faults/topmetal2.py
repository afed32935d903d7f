import sys

import klayout.db as db

# WIDE LINES ON TOPMETAL2
# Two 10 um lines run side by side for 100 um with 3 um between them, which
# breaks TM2.bR, and a pair 8 um apart that meets it.
target = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spa")
layer = layout.layer(134, 0)  # TopMetal2 drawing
for box in [(0, 0, 10, 100), (13, 0, 23, 100), (100, 0, 110, 100), (118, 0, 128, 100)]:
    top.shapes(layer).insert(db.DBox(*box))
layout.write(target)
print(f"four TopMetal2 lines in {target}")
