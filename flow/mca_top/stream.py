# Top stream-out with the slice layout

import os
import re
import sys

import pya

# Read the routed top. The technology file names its LEFs from the DEF's
# folder, since a GDS streamed with other paths loses its vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)

# Empty every cell that came from a LEF, keeping the DEF's vias and fill
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# Read the slice layout first, then the kit's cells. Each read overwrites
# a cell of the same name, so the standard cells inside the slice are not
# drawn twice.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in in_files.split():
    print(f"stream: read {name}")
    layout.read(name, overwrite)

# Keep the top's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(top)

# Report cells without layout, apart from those allowed to stay empty
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"stream: cell {cell.name} stays empty")
        else:
            print(f"stream: error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != design_name and cell.parent_cells() == 0:
        print(f"stream: error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(out_file)
print(f"stream: wrote {out_file}")
