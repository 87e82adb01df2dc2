# ---------------------------------------------------------------
# picture.py  layout picture from placed outlines (KLayout)
# ---------------------------------------------------------------
import pya

colours = {
    "die": 0x000000, "macro": 0x9a9a9a, "pin": 0xd62728, "other": 0xc7c7c7,
    "u_capture": 0x1f77b4, "u_sequencer": 0xff7f0e, "u_window": 0x2ca02c, "u_basis": 0x9467bd,
    "g_lane0": 0x8c564b, "g_lane1": 0xe377c2, "g_lane2": 0xbcbd22, "g_lane3": 0x17becf,
    "u_update": 0x393b79, "memory": 0x637939, "u_reset": 0xd62728,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dpd_adapter")
layers = {}
for line in open(outlines):
    group, *box = line.split()
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    shape = pya.Box(*[int(value) for value in box])
    if group == "die":
        top.shapes(layers[group]).insert(pya.Path([shape.p1, pya.Point(shape.right, shape.bottom), shape.p2,
                                                   pya.Point(shape.left, shape.top), shape.p1], 200))
    else:
        top.shapes(layers[group]).insert(shape)

# legend to the right of the die
labels = layout.layer(100, 0, "labels")
die = top.bbox()
row = 0
for group in colours:
    if group not in layers or group in ("die", "other"):
        continue
    y = die.top - 9000 - row * 9000
    top.shapes(layers[group]).insert(pya.Box(die.right + 4000, y, die.right + 10000, y + 6000))
    top.shapes(labels).insert(pya.Text(group.replace("u_", "").replace("g_", ""), die.right + 12000, y + 1000))
    row += 1
top.shapes(layout.layer(101, 0, "frame")).insert(pya.Box(die.right, die.top, die.right + 45000, die.top))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for group, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(index).layer
    properties.fill_color = colours.get(group, 0x7f7f7f)
    properties.frame_color = colours.get(group, 0x7f7f7f)
    properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), properties)
view.set_config("default-text-size", "5")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1500, 1000)
