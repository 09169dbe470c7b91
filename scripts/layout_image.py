import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image, *lefs = sys.argv[1:]
# the reader looks for relative LEF paths beside the DEF
lefs = [os.path.abspath(lef) for lef in lefs]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (200/0)"

layout = db.Layout()
layout.read(definition, options)
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        for text in list(shapes.each(db.Shapes.STexts)):
            shapes.erase(text)
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")

# macro and partition obstructions, the lower supply straps, pins and cell outlines, drawn bottom up
view.clear_layers()
for name, color, pattern in (("M4.OBS", 0xc8c8c8, 0), ("M6.OBS", 0xd8d8d8, 0), ("M5", 0x6080e0, 1),
                             ("M6", 0x40b070, 1), ("OUTLINE", 0x505050, 1),
                             ("M5.PIN", 0xff8000, 1), ("M6.PIN", 0xff8000, 1), ("M7.PIN", 0xff8000, 1)):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            node = lay.LayerProperties()
            node.source_layer_index = index
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)

box = layout.top_cell().dbbox()
width = 1600
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, width, height)
