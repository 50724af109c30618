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
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Only the metals M3 to M7 are drawn, because the cell outlines, the
# M8 and M9 straps and the dense M2 would hide the routing.
colours = {30: 0x2060d0, 40: 0xd03030, 50: 0x20a040, 60: 0xe08020, 70: 0x8040c0}
layout = view.cellview(0).layout()
for layer in view.each_layer():
    index = layer.layer_index()
    info = layout.get_info(index) if index >= 0 else None
    drawn = info is not None and info.datatype == 0 and info.layer in colours
    layer.visible = drawn
    if drawn:
        layer.fill_color = colours[info.layer]
        layer.frame_color = colours[info.layer]
        layer.dither_pattern = 1

box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height} pixels of {box.width():.3f} x {box.height():.3f} um")
