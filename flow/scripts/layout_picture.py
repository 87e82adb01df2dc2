# ---------------------------------------------------------------
# layout_picture.py  routed layout picture from the GDS (KLayout)
# ---------------------------------------------------------------
import re

import pya

# Only these layers and M1 are read, which keeps the cell contents
# small. The cell outlines are drawn from the cells below the top, the
# rest from the top cell alone.
#    layer    gds       colour    fill      label
layers = [
    ("cells", (100, 0), 0xe4e4e4, "solid",  "standard cells"),
    ("macro", None,     0xa0a0a0, "solid",  "SRAM"),
    ("M2",    (20, 0),  0x9ecae1, "solid",  "M2"),
    ("M3",    (30, 0),  0xfcae91, "solid",  "M3"),
    ("M4",    (40, 0),  0xa1d99b, "solid",  "M4"),
    ("M5",    (50, 0),  0xfdd0a2, "solid",  "M5"),
    ("M6",    (60, 0),  0xcbc9e2, "solid",  "M6"),
    ("M7",    (70, 0),  0xf7b6d2, "solid",  "M7"),
    ("M8",    (80, 0),  0x8c8c8c, "hollow", "M8 straps"),
    ("M9",    (90, 0),  0xc9a227, "hollow", "M9 straps"),
    ("die",   (235, 0), 0x000000, "hollow", None),
]

options = pya.LoadLayoutOptions()
options.layer_map = pya.LayerMap()
for number, (name, gds, colour, fill, label) in enumerate(layers):
    if gds is not None:
        options.layer_map.map(pya.LayerInfo(*gds), number)
options.layer_map.map(pya.LayerInfo(19, 0), len(layers))
options.create_other_layers = False
layout = pya.Layout()
layout.read(gds_file, options)  # noqa: F821

# The flow writes one top cell, and any other is an unused leftover.
top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())
die = top.bbox()
if die.empty():
    raise RuntimeError(f"layout_picture: {gds_file} has nothing on the picture's layers")  # noqa: F821

# The M2 rails double the M1 rails along every row and would fill the
# core at this scale, so they are left out.
metal1 = layout.find_layer(19, 0)
metal2 = layout.find_layer(20, 0)
if metal1 is not None and metal2 is not None:
    rails = {shape.bbox() for shape in top.shapes(metal1).each()}
    doubles = [shape for shape in top.shapes(metal2).each() if shape.bbox() in rails]
    for shape in doubles:
        top.shapes(metal2).erase(shape)

# =============================================================
# Macro outlines
# =============================================================
# The SRAM abstracts have no layout in the kit, so their outlines are
# drawn from the sizes in their LEF views.
sizes = {}
for path in lef_files.split():  # noqa: F821
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size and re.search(r"CLASS\s+BLOCK", body):
            sizes[name] = pya.DBox(0, 0, float(size.group(1)), float(size.group(2)))
indexes = {}
for name, gds, colour, fill, label in layers:
    index = layout.find_layer(*gds) if gds else None
    if index is None:
        continue
    if not (top.bbox_per_layer(index).empty() if name == "cells" else top.shapes(index).is_empty()):
        indexes[name] = index
indexes["macro"] = layout.layer(1000, 0)
macros = 0
for instance in top.each_inst():
    if instance.cell.name in sizes:
        top.shapes(indexes["macro"]).insert(instance.dcplx_trans * sizes[instance.cell.name])
        macros += 1
if macros == 0:
    del indexes["macro"]
    if sizes:
        raise RuntimeError("layout_picture: no instance of " + " ".join(sizes))
print(f"layout_picture: {top.name}, {macros} macros, {top.child_instances()} instances in the top cell")

# legend to the right of the die
labels = layout.layer(1001, 0)
step = die.height() // 20
row = 0
for name, gds, colour, fill, label in layers:
    if label is None or name not in indexes:
        continue
    y = die.top - (row + 1) * step
    top.shapes(indexes[name]).insert(pya.Box(die.right + step // 2, y, die.right + step * 3 // 2, y + step * 2 // 3))
    top.shapes(labels).insert(pya.Text(label, die.right + step * 2, y + step // 6))
    row += 1
top.shapes(layout.layer(1002, 0)).insert(pya.Box(die.right, die.top, die.right + step * 8, die.top))

# =============================================================
# View
# =============================================================
# Metal is drawn from the top cell alone, which holds the routing. The
# via cells below it would add the M2 rails again through the rows of
# M1 to M2 vias.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "5")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, gds, colour, fill, label in layers:
    if name not in indexes:
        continue
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(indexes[name])
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill == "solid" else 1
    properties.width = 1
    properties.name = name
    if name != "cells":
        properties.upper_hier_level = 1
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "1001/0@1"
properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1500, 1000)  # noqa: F821
