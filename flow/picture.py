# Layout picture from a placed DEF

import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, *lefs = sys.argv[1:]

# Read the DEF with the technology, cell and macro LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_obstructions = True
config.produce_pins = True
config.produce_special_routing = True
config.produce_routing = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# Write a picture as wide as the block's aspect
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
width = 1600
height = max(200, int(width * box.height() / box.width()))
view.save_image(image, width, height)
print(f"picture: {image} ({width} x {height})")
