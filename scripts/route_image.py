# Routed layout picture from a DEF

import os
import re
import sys

import pya

def_path = os.path.abspath(DEF)
png_path = os.path.abspath(PNG)
width = int(WIDTH) if "WIDTH" in globals() else 1500
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
]

# Find the clock nets and the trunk nets
# The DEF marks every net of a clock tree with USE CLOCK, and the trunk nets
# next to the clock ports carry the double-width rule.
clock_nets = set()
trunk_nets = set()
net_name = None
with open(def_path) as handle:
    in_nets = False
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net_name = match.group(1)
            if "+ USE CLOCK" in line and net_name is not None:
                clock_nets.add(net_name.replace("\\", ""))
            if "NONDEFAULTRULE clock_trunk" in line and net_name is not None:
                trunk_nets.add(net_name.replace("\\", ""))
print("route_image: %d clock nets, %d trunk nets" % (len(clock_nets), len(trunk_nets)), flush=True)

# Read the DEF with net names on the wires
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.net_property_name = "net"
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print("route_image: read " + def_path, flush=True)

# Copy the wires and the macro outlines to layers of their own
# Clock wires are drawn from M4 up, where the trunks and upper levels run;
# the leaf nets below would cover the core at this scale.
clock_layer = layout.layer(1001, 0, "CLOCK")
trunk_layer = layout.layer(1005, 0, "TRUNK")
macro_layer = layout.layer(1002, 0, "MACRO")
die_layer = layout.layer(1004, 0, "DIE")
signal_layer = layout.layer(1003, 0, "SIGNAL")
routing = {"M2", "M3", "M4", "M5", "M6", "M7"}
clock_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name.split(".")[0] not in routing and not any(info.name.startswith(name + " ") for name in routing):
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net is None:
            continue
        name = str(net).replace("\\", "")
        if name in ("VDD", "VSS"):
            continue
        upper = info.name[:2] in ("M4", "M5", "M6", "M7")
        if name in trunk_nets:
            top.shapes(trunk_layer).insert(shape)
        elif name in clock_nets and upper:
            top.shapes(clock_layer).insert(shape)
            clock_shapes += 1
        elif name not in clock_nets and info.name[:2] in ("M4", "M5", "M6"):
            top.shapes(signal_layer).insert(shape)
macros = 0
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith("fakeram"):
        continue
    box = cell.bbox().transformed(instance.trans)
    top.shapes(macro_layer).insert(box)
    macros += 1
top.shapes(die_layer).insert(top.bbox())
print("route_image: %d clock shapes, %d macros" % (clock_shapes, macros), flush=True)

# Draw the signal wires faintly, the macros and the clock wires on top
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [
    (die_layer, 0x404040, 0xFFFFFF, 1),
    (signal_layer, 0xC8C8C8, 0xC8C8C8, 0),
    (macro_layer, 0x2050A0, 0x9DB8E0, 0),
    (clock_layer, 0xF0A0A0, 0xF0A0A0, 0),
    (trunk_layer, 0xB00000, 0xB00000, 0),
]
for index, frame, fill, pattern in styles:
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d" % (info.layer, info.datatype)
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = 3 if index == trunk_layer else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()

# Write the picture
box = top.dbbox()
height = max(200, int(width * box.height() / box.width()) + 40)
view.save_image(png_path, width, height)
print("route_image: wrote " + png_path, flush=True)
sys.exit(0)
