"""The hand-off GDS has the level's top cell with shapes, and the top holds
the four slices with their layout, run as
  $PYTHON_EXE gds_check.py GDS TOP [BLOCK COUNT]"""

import sys

import klayout.db as kdb

path, top = sys.argv[1:3]
layout = kdb.Layout()
layout.read(path)
names = [cell.name for cell in layout.top_cells()]
if names != [top]:
    sys.exit(f"{path}: top cells {names}, not {top} alone")


def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


cell = layout.cell(top)
if not shape_count(cell):
    sys.exit(f"{path}: {top} has no shapes")
if len(sys.argv) > 3:
    block, count = sys.argv[3], int(sys.argv[4])
    child = layout.cell(block)
    if child is None or not shape_count(child):
        sys.exit(f"{path}: no layout of {block}")
    placed = sum(1 for instance in cell.each_inst() if instance.cell.name == block)
    if placed != count:
        sys.exit(f"{path}: {placed} instances of {block}, not {count}")
print(f"{path}: {top} with {layout.cells()} cells")
