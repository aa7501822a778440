# ============================================================================
# layout_picture.py : small PNG of a GDS for the run records
# ============================================================================

import os
import pya

# Run with klayout -b -r, giving -rd gds=..., -rd out=... and optionally
# -rd width=... (pixels, default 640). Fill datatypes are hidden.
width = int(globals().get("width", "640"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp"))
view.max_hier()

cell = view.active_cellview().cell
box = cell.dbbox()
height = int(width * box.height() / box.width())
hidden = 0
for layer in view.each_layer():
    if layer.source_datatype in (22, 23):
        layer.visible = False
        hidden += 1

view.zoom_box(box)
view.save_image(out, width, height)
print(f"layout_picture: {cell.name} {box.width():.2f} x {box.height():.2f} um to {out}, {hidden} fill layers hidden")
