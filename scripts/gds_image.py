# Layout picture from a GDS

import os
import sys

import pya

gds_path = os.path.abspath(GDS)
png_path = os.path.abspath(PNG)
shown = LAYERS.split() if "LAYERS" in globals() else ["M4", "M5", "M6"]
properties_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")

# Read the layout with the platform's layer names
view = pya.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(properties_file)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")

# Show the drawn shapes of the named metals only
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    words = properties.name.split()
    properties.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()

# Write the picture
width = 1500
box = view.active_cellview().cell.dbbox()
height = max(200, int(width * box.height() / box.width()) + 40)
view.save_image(png_path, width, height)
print("gds_image: wrote " + png_path)
sys.exit(0)
