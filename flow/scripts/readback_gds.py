# ---------------------------------------------------------------
# readback_gds.py  hand-off GDS read back against the abstract
# ---------------------------------------------------------------
# Run as: klayout -b -rd handoff=... -rd lef=... -rd kit=... -r readback_gds.py
import re
import sys

import pya

design = "dpd_adapter"
checked = 0
failed = 0


def verdict(name, passed, detail):
    global checked, failed
    checked += 1
    if not passed:
        failed += 1
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def first_lines(lines):
    shown = "; ".join(lines[:3])
    if len(lines) > 3:
        shown += f"; and {len(lines) - 3} more"
    return shown


# Abstract: outline and pin shapes
with open(lef) as source:  # noqa: F821
    lef = source.read()
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef)
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for block in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", lef, re.S):
    layer = None
    for line in block.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pins.setdefault(block.group(1), []).append((layer, *map(float, words[1:5])))

# Label layers from the kit's layer properties
with open(f"{kit}/KLayout/asap7.lyp") as source:  # noqa: F821
    label_layers = {
        (int(number), int(datatype)): name
        for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(M\d) label</name>", source.read())
    }

layout = pya.Layout()
layout.read(f"{handoff}/{design}.gds")  # noqa: F821
tops = [cell.name for cell in layout.top_cells()]
verdict("gds_top", tops == [design], f"top cells {', '.join(tops)}")
if tops != [design]:
    sys.exit(1)
top = layout.top_cell()

box = top.dbbox()
outline = (box.left, box.bottom, box.right, box.top)
verdict("gds_outline", all(abs(a - b) < 1e-6 for a, b in zip(outline, (0, 0, width, height))),
        f"({box.left:g} {box.bottom:g}) to ({box.right:g} {box.top:g}) um, abstract {width:g} x {height:g} um")

# The SRAM has no layout in the kit, so its cell stays an empty
# black box; the memory release supplies its layout at chip assembly.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
verdict("gds_cells", empty == ["fakeram_256x64"],
        f"{layout.cells()} cells, empty: {', '.join(empty) or 'none'}")

# Every pin of the abstract labelled inside its own shape, on its layer
labelled = set()
misplaced = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layer = label_layers.get((info.layer, info.datatype))
    if layer is None:
        continue
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        text = shape.dtext
        x, y = text.x, text.y
        shapes = pins.get(text.string, [])
        if any(pin_layer == layer and x0 <= x <= x1 and y0 <= y <= y1 for pin_layer, x0, y0, x1, y1 in shapes):
            labelled.add(text.string)
        else:
            misplaced.append(f"{text.string} at ({x:g} {y:g}) on {layer}")
unlabelled = sorted(set(pins) - labelled)
verdict("gds_labels", not misplaced and not unlabelled,
        first_lines(misplaced + [f"{name} has no label" for name in unlabelled])
        or f"{len(labelled)} pins labelled inside their abstract shapes")

print(f"readback: gds, {'all ' if not failed else f'{failed} of '}{checked} checks {'passed' if not failed else 'failed'}")
sys.exit(1 if failed else 0)
