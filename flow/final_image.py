"""Picture of the routed block from its GDS: routing layers M2 to M7 and
the cell outlines, drawn by KLayout without a display.

Run by `make final-image` with the kit-independent klayout module; the
layer numbers are those of the GDS that flow/backend.mk streams.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds = os.environ["IMAGE_GDS"]
if not os.path.isfile(gds):
    sys.exit(f"final_image: FAIL, no {gds}")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.max_hier_levels = 20

# lower layers dim, upper ones bright, so that the macros' and straps'
# layers show over the cells
view.clear_layers()
for source, color in (
    ("20/0", 0xff2050a0),
    ("30/0", 0xff20a050),
    ("40/0", 0xffc0a020),
    ("50/0", 0xffc05020),
    ("60/0", 0xffa030c0),
    ("70/0", 0xffe0e0e0),
):
    layer = lay.LayerProperties()
    layer.source = source
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = 1
    view.insert_layer(view.end_layers(), layer)

view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1000, 1100)
print(f"final_image: wrote {os.environ['IMAGE_PNG']}")
