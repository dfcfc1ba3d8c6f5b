"""Lane layout in the top's GDS (klayout -zz -r, with -rd top, block, cell and copies)."""
import sys

import pya


def own_shapes(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def extent(cell):
    box = cell.dbbox()
    return (0.0, 0.0) if box.empty() else (box.width(), box.height())


top_layout = pya.Layout()
top_layout.read(top)
block_layout = pya.Layout()
block_layout.read(block)

block_tops = block_layout.top_cells()
if len(block_tops) != 1:
    print(f"merged gds: {block} has {len(block_tops)} top cells")
    sys.exit(1)
block_top = block_tops[0]
merged = top_layout.cell(cell)
if merged is None:
    print(f"merged gds: no cell {cell} in {top}")
    sys.exit(1)

# The lane cell must hold the lane's own wiring and cells, not an empty abstract.
expected = (own_shapes(block_layout, block_top), len(list(block_top.each_child_cell())), *extent(block_top))
found = (own_shapes(top_layout, merged), len(list(merged.each_child_cell())), *extent(merged))
print(f"merged gds: {cell} in the top holds {found[0]} shapes and {found[1]} child cells, "
      f"{found[2]:.3f} x {found[3]:.3f} um")
print(f"merged gds: {block_top.name} of {block} holds {expected[0]} shapes and {expected[1]} child cells, "
      f"{expected[2]:.3f} x {expected[3]:.3f} um")

instances = 0
for top_cell in top_layout.top_cells():
    for instance in top_cell.each_inst():
        if instance.cell.name == cell:
            instances += 1
print(f"merged gds: {instances} instances of {cell} in the top")

failures = []
if found[0] == 0:
    failures.append(f"{cell} is empty")
if found != expected:
    failures.append(f"{cell} differs from the lane's own GDS")
if instances != int(copies):
    failures.append(f"{instances} instances of {cell}, not {copies}")
for failure in failures:
    print(f"merged gds: FAIL {failure}")
if failures:
    sys.exit(1)
print("merged gds: pass")
