# ============================================================
# routed_image.py
# Picture of the routed block from its GDS
# ============================================================

import sys

import klayout.lay as lay

gds, layer_properties, picture, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Only the signal metals M2 to M7 and the cell outlines are drawn, because
# the M8 and M9 straps would hide the routing.
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (100, 0)}
layout = view.cellview(0).layout()
for layer in view.each_layer():
    index = layer.layer_index()
    info = layout.get_info(index) if index >= 0 else None
    layer.visible = info is not None and (info.layer, info.datatype) in shown

box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height} pixels of {box.width():.3f} x {box.height():.3f} um")
