import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
gds_file = os.environ["PICTURE_GDS"]
png_file = os.environ["PICTURE_PNG"]

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))

# The routing layers M2 to M7 at the top level only. The cells' insides, M1 and the supply mesh on M8
# and M9 would hide the wiring.
routing = {20, 30, 40, 50, 60, 70}
for layer in view.each_layer():
    layer.visible = layer.source_layer in routing and layer.source_datatype == 0
view.set_config("inst-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1

view.zoom_fit()
view.save_image_with_options(png_file, 2400, 1200, 0, 0, 0, db.DBox(), False)
print(f"PICTURE: {png_file}")
