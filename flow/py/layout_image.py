# ============================================================================
# layout_image.py
# Picture of a streamed layout
# ============================================================================

# Run as: klayout -zz -r flow/py/layout_image.py -rd gds=... -rd layers=...
#   -rd out=...

import pya

WIDTH = 1200
HEIGHT = 1100

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(out, WIDTH, HEIGHT)
print(f"layout_image: {out} written")
