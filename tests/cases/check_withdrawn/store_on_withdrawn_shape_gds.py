#!/usr/bin/env python3
# Layout that still places the withdrawn store shape

import os
import sys

import klayout.db as db

# Write to the path given, or beside this script
folder = os.path.dirname(os.path.abspath(__file__))
path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(folder, "store_on_withdrawn_shape.gds")

# Store with one bank of the withdrawn shape, drawn as its outline
layout = db.Layout()
layout.dbu = 0.00025
outline_layer = layout.layer(db.LayerInfo(19, 0))
bank = layout.create_cell("fakeram_256x128")
bank.shapes(outline_layer).insert(db.DBox(0, 0, 20, 10))
store = layout.create_cell("mca_store")
store.insert(db.DCellInstArray(bank.cell_index(), db.DTrans(5, 5)))

# Leave out the time stamps, so that the file is the same on every run
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_libname = "store_on_withdrawn_shape_gds.py"
options.gds2_write_timestamps = False
layout.write(path, options)
print(f"store_on_withdrawn_shape_gds: wrote {path}")
