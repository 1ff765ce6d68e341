# ============================================================================
# layout_picture.py
# PNG picture of a DEF or GDS layout
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

source = os.environ["IN"]
picture = os.environ["OUT"]
width = int(os.environ.get("WIDTH", "1600"))
lefs = [os.path.abspath(path) for path in os.environ.get("LEFS", "").split()]
layer_properties = os.environ.get("LYP", "")

# Read
options = db.LoadLayoutOptions()
if source.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(source, options, True)
if layer_properties:
    view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Write
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / max(box.width(), 1e-3))
view.save_image(picture, width, max(height, 100))
print(f"wrote {picture} ({width} x {height})")
sys.exit(0)
