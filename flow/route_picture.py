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
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1100, 1560)
print(f"route_picture: {png_file}")
