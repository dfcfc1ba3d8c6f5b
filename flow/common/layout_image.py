"""Placement picture from a DEF (klayout -zz -r, with -rd layout, lefs, png and width)."""
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1
lefdef.produce_obstructions = True
lefdef.obstructions_suffix = ".OBS"
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(layout, options, False)
view.clear_layers()
view.max_hier()

# Cell outlines, SRAM bodies (their M4 obstruction) and the M5 and M6 straps
styles = [("OUTLINE", 0xff6f8fb8, 1), ("M4.OBS", 0xffe8b060, 0), ("M5", 0xff40a040, 1),
          ("M6.PIN", 0xffb070c0, 1)]
cell_layout = view.active_cellview().layout()
for name, color, dither in styles:
    for index in cell_layout.layer_indexes():
        info = cell_layout.get_info(index)
        if info.name == name:
            node = pya.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}"
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = dither
            view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.update_content()
box = view.box()
height = int(width)
view.save_image(png, int(height * box.width() / box.height()), height)
