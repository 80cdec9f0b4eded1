"""Layout picture for KLayout."""

import os
import sys

import pya


def fail(message):
    print(f"layout_picture: FAIL: {message}")
    sys.exit(1)


# Read the settings given with klayout -rd NAME=VALUE
gds_file = globals().get("gds_file")
png_file = globals().get("png_file")
width = int(globals().get("width", 800))
if not gds_file or not png_file:
    fail("missing -rd gds_file=... or -rd png_file=...")
if not os.path.isfile(gds_file):
    fail(f"cannot read {gds_file}")
layer_properties = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.tech", "klayout", "tech",
                                "sky130A.lyp")
if not os.path.isfile(layer_properties):
    fail(f"cannot read {layer_properties}")

# Load the layout with the kit's colours
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Draw the device layers alone
# At this scale every metal layer and the labels cover the band, so only
# diffusion, poly, li1 and met4 are drawn: cell rows, SRAM arrays, the
# channels and the vertical power stripes stay visible.
shown_layers = {65, 66, 67, 71}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = node.source_layer in shown_layers and node.source_datatype in (20, 44)
    iterator.next()

view.max_hier_levels = 20
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = max(1, int(round(width * box.height() / box.width())))
print(f"layout_picture: {width} x {height} pixels of {box.width():.0f} x {box.height():.0f} um")
view.save_image(png_file, width, height)
print(f"layout_picture: wrote {png_file}")
