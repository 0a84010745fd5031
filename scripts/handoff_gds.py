#!/usr/bin/env python3
# Hand-off layout check

import sys

import klayout.db as db

# The store banks have no layout in the kit and stay empty cells
EMPTY_ALLOWED = {"fakeram_256x64"}
SLICES = 8


def fail(message):
    print(f"handoff_gds: FAIL: {message}")
    sys.exit(1)


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{path} has the top cells {tops}, expected {top_name}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if name not in EMPTY_ALLOWED]
    if unexpected:
        fail(f"{path} has empty cells {unexpected}")
    print(f"handoff_gds: {path}: top {top_name}, {layout.cells()} cells, empty {', '.join(empty) or 'none'}")
    return layout


# Shapes by layer and child cells by count, enough to tell two copies apart
def signature(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    children = {}
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index).name
        children[child] = children.get(child, 0) + instance.cell_inst.size()
    return shapes, children, str(cell.dbbox())


if len(sys.argv) != 3:
    print("usage: handoff_gds.py SLICE_GDS TOP_GDS")
    sys.exit(2)
slice_path, top_path = sys.argv[1:]

# Read both layouts
slice_layout = read(slice_path, "mca_slice")
top_layout = read(top_path, "mca_top")

# Count the slices in the top
top = top_layout.cell("mca_top")
placed = sum(instance.cell_inst.size() for instance in top.each_inst()
             if top_layout.cell(instance.cell_index).name == "mca_slice")
if placed != SLICES:
    fail(f"{top_path} places {placed} slices, expected {SLICES}")

# Compare the merged slice with the slice's own layout
merged = signature(top_layout, "mca_slice")
own = signature(slice_layout, "mca_slice")
if merged != own:
    fail(f"the mca_slice merged into {top_path} differs from {slice_path}")
shapes, children, box = own
print(f"handoff_gds: {top_path} places {placed} copies of the slice of {slice_path}: "
      f"{sum(shapes.values())} shapes on {len(shapes)} layers, {sum(children.values())} cell instances, box {box} um")
