# ----------------------------------------------------------------------------
# stream.py: DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------------

# KLayout runs this with -rd design, tech_file, lef_files, gds_files,
# def_file and out_file
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {def_file}")

# Cells keep their names and become instances of the kit's own layouts.
# Vias that the DEF reader made stay as they are. A macro with no layout
# in the kit is left empty and is read as a black box.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
    elif cell.is_empty():
        print(f"[INFO] empty cell {cell.name}, taken as a black box")

output.write(out_file)
print(f"[INFO] {out_file}: {output.cells()} cells")
sys.exit(1 if errors else 0)
