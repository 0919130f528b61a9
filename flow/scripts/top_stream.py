# ----------------------------------------------------------------------------
# top_stream.py: top DEF to GDS with cell and partition layouts
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--partition-gds", nargs="+", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"top_stream: no cell {args.design} in {args.def_file}")

# ============================================================================
# Cell layouts
# ============================================================================

# Cells keep their names and become instances of the kit's own layouts.
# Vias that the DEF reader made stay as they are. The partitions' cells are
# emptied too and filled from their own GDS below.
abstracts = {}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        abstracts[cell.name] = cell.bbox()
        cell.clear()
# A macro whose LEF names a FOREIGN cell is read as an empty cell, so its
# outline comes from the LEF's SIZE (and ORIGIN) instead
lef_sizes = {}
for lef in args.lef:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, origin = words[1], (0.0, 0.0)
            elif macro and words[:1] == ["ORIGIN"]:
                origin = (float(words[1]), float(words[2]))
            elif macro and words[:1] == ["SIZE"]:
                width, height = float(words[1]), float(words[3])
                lef_sizes[macro] = db.Box(db.DBox(-origin[0], -origin[1],
                                                  width - origin[0], height - origin[1]) * (1 / layout.dbu))
            elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                macro = None
for name, box in abstracts.items():
    if box.empty() and name in lef_sizes:
        abstracts[name] = lef_sizes[name]

kit_cells = set()
for gds in args.gds:
    kit = db.Layout()
    kit.read(gds)
    kit_cells.update(cell.name for cell in kit.each_cell())
    layout.read(gds)

# ============================================================================
# Partition layouts
# ============================================================================

# Each partition GDS is read into a layout of its own. Its kit cells map
# onto the top's copies, and every other cell is copied under a name that
# cannot meet a top cell, except the partition itself, which fills the
# abstract's cell of the same name.
errors = 0
for gds in args.partition_gds:
    source = db.Layout()
    source.read(gds)
    if source.dbu != layout.dbu:
        sys.exit(f"top_stream: {gds} has a database unit of {source.dbu}, the top {layout.dbu}")
    roots = [cell for cell in source.each_cell() if cell.parent_cells() == 0]
    if len(roots) != 1:
        sys.exit(f"top_stream: {gds} has {len(roots)} top cells")
    root = roots[0]
    target = layout.cell(root.name)
    if target is None:
        sys.exit(f"top_stream: the top has no instance of {root.name}")

    # The partition's outline must be the abstract's, or it lands offset
    outline = abstracts.get(root.name)
    if outline is None or outline.empty():
        print(f"[ERROR] top_stream: no abstract outline for {root.name}")
        errors += 1
    elif not outline.inside(root.bbox()):
        print(f"[ERROR] top_stream: {root.name} layout {root.bbox()} does not cover its abstract {outline}")
        errors += 1

    mapping = {}
    for cell in source.each_cell():
        if cell.cell_index() == root.cell_index():
            mapping[cell.cell_index()] = target.cell_index()
        elif cell.name in kit_cells and layout.cell(cell.name) is not None:
            mapping[cell.cell_index()] = layout.cell(cell.name).cell_index()
        else:
            mapping[cell.cell_index()] = layout.add_cell(f"{root.name}__{cell.name}")

    layers = {index: layout.layer(source.get_info(index)) for index in source.layer_indexes()}
    copied = 0
    for cell in source.each_cell():
        if cell.name in kit_cells and cell.cell_index() != root.cell_index():
            continue
        destination = layout.cell(mapping[cell.cell_index()])
        for index, layer in layers.items():
            destination.shapes(layer).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            destination.insert(array)
        copied += 1
    print(f"[INFO] top_stream: {gds}: {copied} cells of {root.name} merged")

# ============================================================================
# Partition placement
# ============================================================================

# The DEF reader places a mirrored instance of an empty (FOREIGN) macro by
# its location alone, so the west partitions (MY) landed one width to the
# west of their place. A DEF location is the placed outline's lower left
# corner: each partition instance is moved so that its outline starts there.
partition_names = set()
for gds in args.partition_gds:
    source = db.Layout()
    source.read(gds)
    partition_names.update(cell.name for cell in source.each_cell() if cell.parent_cells() == 0)
moved = 0
for instance in top.each_inst():
    if instance.cell.name not in partition_names:
        continue
    trans = instance.dcplx_trans
    outline = abstracts[instance.cell.name].to_dtype(layout.dbu).transformed(trans)
    shift = db.DVector(trans.disp.x - outline.left, trans.disp.y - outline.bottom)
    if shift.x or shift.y:
        instance.dcplx_trans = db.DCplxTrans(shift) * trans
        moved += 1
print(f"[INFO] top_stream: {moved} partition instances moved onto their DEF outline")

# ============================================================================
# Output
# ============================================================================

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(args.design).copy_tree(top)

for cell in output.each_cell():
    if cell.name != args.design and cell.parent_cells() == 0:
        print(f"[ERROR] top_stream: orphan cell {cell.name}")
        errors += 1
    elif cell.is_empty():
        print(f"[INFO] top_stream: empty cell {cell.name}, taken as a black box")

output.write(args.output)
print(f"[INFO] top_stream: {args.output}: {output.cells()} cells")
sys.exit(1 if errors else 0)
