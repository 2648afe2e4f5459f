# Writes a small GDS with one TopMetal2 shape two levels down, as a bad input for scripts/gds_no_topmetal2.py

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("strap_test")
tile = layout.create_cell("strap_tile")
strap = layout.create_cell("strap")

# A TopMetal1 strap is allowed, a TopMetal2 filler shape is not
topmetal1 = layout.layer(126, 0)
topmetal2_filler = layout.layer(134, 22)
tile.shapes(topmetal1).insert(db.DBox(0, 0, 10, 100))
strap.shapes(topmetal2_filler).insert(db.DBox(0, 0, 5, 5))

tile.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(20, 40))))
top.insert(db.DCellInstArray(tile.cell_index(), db.DTrans(db.DTrans.R90, db.DVector(300, 0))))

layout.write(sys.argv[1])
