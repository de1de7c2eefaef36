import os
import sys

import pya

# ROUTED LAYOUT PICTURE
# Run with klayout -zz -rd gds_file=... -rd png_file=... -r flow/route_picture.py
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
gds_file = globals().get("gds_file")
png_file = globals().get("png_file")
if not gds_file or not png_file or not os.path.isfile(gds_file):
    sys.exit("route_picture: needs gds_file and png_file, and the GDS must exist")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"))
# Only the top cell's routing is drawn, M2 to M7 (GDS layers 20 to 70, datatype 0), with cell and macro
# outlines: with every level of every cell the picture is washed out by the cells' own layers.
routing = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
layout = view.cellview(0).layout()
it = view.begin_layers()
while not it.at_end():
    props = it.current().dup()
    index = props.layer_index()
    info = layout.get_info(index) if index >= 0 else None
    props.visible = info is not None and (info.layer, info.datatype) in routing
    view.set_layer_properties(it, props)
    it.next()
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_file, 1100, 1560)
print(f"route_picture: {png_file}")
