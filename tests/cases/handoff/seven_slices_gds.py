#!/usr/bin/env python3
# Slice and top layouts in which the top places only seven slices

import sys

import klayout.db as db

slice_path, top_path = sys.argv[1:3]

# Slice with one shape, alone and inside a top of seven copies
for path, copies in ((slice_path, 0), (top_path, 7)):
    layout = db.Layout()
    layout.dbu = 0.00025
    outline_layer = layout.layer(db.LayerInfo(235, 0))
    slice_cell = layout.create_cell("mca_slice")
    slice_cell.shapes(outline_layer).insert(db.DBox(0, 0, 154.008, 78.57))
    if copies:
        top = layout.create_cell("mca_top")
        for index in range(copies):
            top.insert(db.DCellInstArray(slice_cell.cell_index(), db.DTrans(index * 160.0, 0)))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)
print(f"seven_slices_gds: wrote {slice_path} and {top_path}")
