"""Layout picture of a GDS, all levels drawn (klayout -zz -r, with -rd gds, lefs, png and width)."""
import re

import pya

view = pya.LayoutView(True)
view.load_layout(gds, False)
view.clear_layers()
view.max_hier()
layout = view.active_cellview().layout()
top_cell = layout.top_cells()[0]
outline = layout.layer(pya.LayerInfo(1000, 0, "OUTLINE"))
supply = layout.layer(pya.LayerInfo(1001, 0, "SUPPLY"))

# Block outlines
# The SRAMs and the PLL are empty cells in the GDS, so their outlines come from their LEF.
sizes = {}
for path in lefs.split():
    with open(path) as lef:
        text = lef.read()
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro[2], re.M)
        if size:
            sizes[macro[1]] = pya.DBox(0, 0, float(size[1]), float(size[2]))
for cell in layout.each_cell():
    if cell.bbox().empty() and cell.name in sizes:
        cell.shapes(outline).insert(sizes[cell.name])
for index in top_cell.each_child_cell():
    block = layout.cell(index)
    if not block.bbox().empty() and block.child_cells() > 0:
        block.shapes(outline).insert(block.dbbox())

# Supply straps on M5 to M9 are far wider than signal wires, and at this scale they would cover
# the routing, so they move to a layer of their own that is drawn faintly.
strap_width = 0.1 / layout.dbu
for number in (50, 60, 70, 80, 90):
    metal = layout.find_layer(number, 0)
    if metal is None:
        continue
    for cell in layout.each_cell():
        shapes = cell.shapes(metal)
        straps = [shape for shape in shapes.each() if min(shape.bbox().width(), shape.bbox().height()) >= strap_width]
        for shape in straps:
            cell.shapes(supply).insert(shape)
            shapes.erase(shape)

# Lower metals faint and upper ones stronger
styles = [
    ((1001, 0), 0xffeeeeee, 0),
    ((20, 0), 0xffd9e1ea, 0),
    ((30, 0), 0xffa9bdd8, 0),
    ((40, 0), 0xffdcae68, 0),
    ((50, 0), 0xff3f9a52, 0),
    ((60, 0), 0xff9058b0, 0),
    ((70, 0), 0xffd85a24, 0),
    ((1000, 0), 0xff1c2a40, 1),
]
for (number, datatype), color, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
box = top_cell.dbbox()
width = int(width)
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(png, width, height, 0, 2, 0, box, False)
print(f"gds image: {png}, {width} x {height} px")
