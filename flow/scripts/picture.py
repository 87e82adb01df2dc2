# ---------------------------------------------------------------
# picture.py  layout picture from outlines and lines (KLayout)
# ---------------------------------------------------------------
import pya

# Each input line is a group name and four coordinates in nanometres,
# the corners of a box or the ends of a line. The group's style says
# which, and a group without a label is left out of the legend. Groups
# are drawn in the order of the table, the last on top, and a group
# not in the table is drawn grey.
#   group           colour    style      width label
styles = {
    "die":         (0x000000, "frame",   200,  None),
    "macro":       (0x9a9a9a, "fill",    0,    "macro"),
    "sram":        (0x7f7f7f, "outline", 0,    "SRAM"),
    "other":       (0xc7c7c7, "fill",    0,    None),
    "u_capture":   (0x1f77b4, "fill",    0,    "capture"),
    "u_sequencer": (0xff7f0e, "fill",    0,    "sequencer"),
    "u_window":    (0x2ca02c, "fill",    0,    "window"),
    "u_basis":     (0x9467bd, "fill",    0,    "basis"),
    "g_lane0":     (0x8c564b, "fill",    0,    "lane0"),
    "g_lane1":     (0xe377c2, "fill",    0,    "lane1"),
    "g_lane2":     (0xbcbd22, "fill",    0,    "lane2"),
    "g_lane3":     (0x17becf, "fill",    0,    "lane3"),
    "u_update":    (0x393b79, "fill",    0,    "update"),
    "memory":      (0x637939, "fill",    0,    "memory"),
    "u_reset":     (0xd62728, "fill",    0,    "reset"),
    "pin":         (0xd62728, "fill",    0,    "pin"),
    "core_leaf":   (0xa9bfd8, "line",    100,  "core leaf to register"),
    "sample_leaf": (0x9fd49a, "line",    100,  "sample leaf to register"),
    "core_lower":  (0x2aa9c9, "line",    300,  "core lower levels"),
    "core_middle": (0x1f5fb4, "line",    450,  "core middle levels"),
    "core_upper":  (0x5b2a86, "line",    650,  "core upper levels"),
    "core_trunk":  (0xd62728, "line",    900,  "core trunk"),
    "sample_tree": (0x2ca02c, "line",    500,  "sample tree"),
    "buffer":      (0x303030, "fill",    0,    "clock buffer"),
    "gate":        (0xff7f0e, "fill",    0,    "clock gate"),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dpd_adapter")
layers = {}
for line in open(outlines):
    group, *values = line.split()
    styles.setdefault(group, (0x7f7f7f, "fill", 0, None))
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    colour, style, width, label = styles[group]
    x0, y0, x1, y1 = [int(value) for value in values]
    shapes = top.shapes(layers[group])
    if style == "line":
        shapes.insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y1)], width))
    elif style == "frame":
        shapes.insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1), pya.Point(x0, y1),
                                pya.Point(x0, y0)], width))
    else:
        shapes.insert(pya.Box(x0, y0, x1, y1))

# legend to the right of the die
labels = layout.layer(100, 0, "labels")
die = top.bbox()
row = 0
for group, (colour, style, width, label) in styles.items():
    if group not in layers or label is None:
        continue
    y = die.top - 9000 - row * 9000
    if style == "line":
        swatch = pya.Box(die.right + 4000, y + 2000, die.right + 10000, y + 4000)
    else:
        swatch = pya.Box(die.right + 4000, y, die.right + 10000, y + 6000)
    top.shapes(layers[group]).insert(swatch)
    top.shapes(labels).insert(pya.Text(label, die.right + 12000, y + 1000))
    row += 1
top.shapes(layout.layer(101, 0, "frame")).insert(pya.Box(die.right, die.top, die.right + 60000, die.top))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for group, (colour, style, width, label) in styles.items():
    if group not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layers[group]).layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if style == "outline" else 0
    properties.width = 2 if style == "outline" else 1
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
