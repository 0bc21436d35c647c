# usage: $PYTHON_EXE flow/picture.py DEF PNG LEF...
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config.produce_regions = True
options.lefdef_config.region_layer = "REGIONS"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# outlines and blockages only, macros and cells as boxes
layout = view.active_cellview().layout()
palette = {"OUTLINE": 0x404040, "PLACEMENT_BLK": 0xd04040, "REGIONS": 0x2060d0}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in palette:
        node = lay.LayerPropertiesNode()
        node.source = f"{info.name}@1" if info.layer < 0 else f"{info.layer}/{info.datatype}@1"
        node.frame_color = palette[info.name]
        node.fill_color = palette[info.name]
        node.dither_pattern = 1 if info.name == "OUTLINE" else 5
        view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png_file, 1200, 800)
