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
config.produce_labels = False
config.produce_lef_labels = False
config.produce_routing = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)

# Flatten, so that cells show as shapes without frames or names
view.cellview(0).layout().top_cell().flatten(True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# Draw cells by their M1 shapes, macros and blockages in blue, and straps in green
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    name = node.source
    node.dither_pattern = 1
    node.width = 1
    if "OUTLINE" in name:
        node.frame_color = 0xb0b0b0
    elif "BLK" in name or "OBS" in name:
        node.dither_pattern = 2
        node.fill_color = 0x4060c0
        node.frame_color = 0x4060c0
    elif name.startswith("M1"):
        node.dither_pattern = 0
        node.fill_color = 0xb8b8b8
        node.frame_color = 0xb8b8b8
    elif name.startswith("M5") or name.startswith("M6") or name.startswith("M7"):
        node.frame_color = 0x30a030
    else:
        node.visible = False
    view.set_layer_properties(iterator, node)
    iterator.next()

# Write a picture as wide as the block's aspect
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
width = 1600
height = max(200, int(width * box.height() / box.width()))
view.save_image(image, width, height)
print(f"picture: {image} ({width} x {height})")
