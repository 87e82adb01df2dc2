# ---------------------------------------------------------------
# stream_gds.py  DEF to GDS with the platform's cell layouts
# ---------------------------------------------------------------
# Run as: klayout -zz -rd def_file=... -rd tech_file=... -rd lef_files="..."
#         -rd gds_files="..." -rd top=... -rd out_file=... -r stream_gds.py
import sys

import pya

# The .lyt names its LEF files relative to the DEF's folder, and a DEF
# read from another folder then loses its signal vias with only a
# warning. The LEF files are given here by absolute path instead.
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    print(f"stream_gds: no cell {top} in {def_file}")  # noqa: F821
    sys.exit(1)

# Cell views from the DEF are outlines only; the kit's layouts replace them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split():  # noqa: F821
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)  # noqa: F821

# The SRAM abstracts have no layout in the kit, so they stay empty
# black boxes; any other empty cell is an error.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1

# Signal vias come from the LEF views as via cells placed in the top cell.
vias = 0
top_result = result.cell(top)  # noqa: F821
for instance in top_result.each_inst():
    if instance.cell.name.startswith("VIA"):
        vias += instance.size()
print(f"stream_gds: {vias} vias in the top cell")
if vias == 0:
    print("stream_gds: the layout has no via, so the LEF views were not found")
    errors += 1

if errors:
    sys.exit(1)
result.write(out_file)  # noqa: F821
print(f"stream_gds: wrote {out_file}")  # noqa: F821
