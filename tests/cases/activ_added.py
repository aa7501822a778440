# ============================================================================
# activ_added.py : a GDS copy with one Activ box added
# ============================================================================

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
box = top.bbox()
center = box.center()
top.shapes(layout.layer(1, 0)).insert(pya.Box(center.x, center.y, center.x + 1000, center.y + 1000))
layout.write(output)
