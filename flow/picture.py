# Placement picture from the outlines that flow/picture.tcl writes
# klayout -zz -rd boxes=FILE -rd image=FILE.png -r flow/picture.py
import pya as db
import pya as lay

colors = {
    "die": 0x000000, "core": 0x808080, "keepout": 0xffc0c0, "macro": 0x404040,
    "tap": 0xc0c0c0, "pin": 0xff0000, "top": 0x000000,
    "u_input": 0x1f77b4, "u_raster": 0x17becf, "u_tile_ctrl": 0x7f7f7f,
    "u_reset_sync": 0x7f7f7f, "u_chain": 0x8c564b, "u_depth": 0x2ca02c,
    "u_quad_out": 0xbcbd22, "u_blend": 0xff7f0e, "u_resolve": 0x9467bd,
}
filled = {"macro", "keepout", "pin"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("moraine_rast")
layers = {}
with open(boxes) as source:
    for line in source:
        group, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for group, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 0}/0"
    properties.source_layer_index = index
    color = colors.get(group, 0x333333)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if group in filled else 1
    if group in {"die", "core"}:
        properties.dither_pattern = 1
        properties.transparent = True
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 1800)
