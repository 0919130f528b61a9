# ----------------------------------------------------------------------------
# top_regions.py: region guides for the strips and the spine
# ----------------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
source, output, report = sys.argv[1:4]

# The guides are set after the scan swap, which makes every flop again and
# so drops it from its group. A region whose group is empty stops global
# placement at its first step (GPL-0304).

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
lines = []


def note(text):
    print(f"regions: {text}")
    lines.append(text)


# ============================================================================
# Strips and spine from the placed partitions
# ============================================================================

core = block.getCoreArea()
bands = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
middle = (core.xMin() + core.xMax()) // 2
halo = int(round(float(env["MACRO_HALO_UM"]) * dbu))
south_top = min(box.yMin() for box in bands) - halo
north_bottom = max(box.yMax() for box in bands) + halo
spine_left = max(box.xMax() for box in bands if box.xMax() <= middle) + halo
spine_right = min(box.xMin() for box in bands if box.xMin() >= middle) - halo

boxes = {
    "south_strip": (core.xMin(), core.yMin(), core.xMax(), south_top),
    "spine": (spine_left, south_top + halo, spine_right, north_bottom - halo),
    "north_strip": (middle, north_bottom, core.xMax(), core.yMax()),
}

# ============================================================================
# Members
# ============================================================================


def through_buffers(inst, upstream):
    # Follow buffers and inverters from a port to the flop behind them
    while inst.getMaster().getName().startswith(("BUF", "INV")):
        net = inst.findITerm("A" if upstream else "Y").getNet()
        if upstream:
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        else:
            drivers = [i for i in net.getITerms() if i.isInputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
    return inst


# Decoder output registers and credit and acknowledge capture flops, under
# their pins
south = set()
for bterm in block.getBTerms():
    if not bterm.getName().startswith("dec_"):
        continue
    output_port = bterm.getIoType() == "OUTPUT"
    for iterm in bterm.getNet().getITerms():
        if iterm.isOutputSignal() if output_port else iterm.isInputSignal():
            inst = through_buffers(iterm.getInst(), output_port)
            if inst is not None and inst.getMaster().isSequential():
                south.add(inst)


def unit_cells(units):
    prefixes = tuple(f"{unit}/" for unit in units.split())
    return [inst for inst in block.getInsts()
            if prefixes and inst.getName().startswith(prefixes) and inst not in south]


members = {
    "south_strip": sorted(south, key=lambda inst: inst.getName()),
    "spine": unit_cells(env["SPINE_UNITS"]),
    "north_strip": unit_cells(env["NORTH_UNITS"]),
}

# ============================================================================
# Regions
# ============================================================================

guides = {"south": "south_strip", "spine": "spine", "north": "north_strip"}
for guide in env["REGION_GUIDES"].split():
    name = guides[guide]
    cells = members[name]
    if not cells:
        sys.exit(f"regions: no cells for the {name} guide")
    area = odb.dbRegion_create(block, name)
    area.setRegionType("INCLUSIVE")
    odb.dbBox_create(area, *boxes[name])
    group = odb.dbGroup_create(area, name)
    for inst in cells:
        group.addInst(inst)
    x0, y0, x1, y1 = (value / dbu for value in boxes[name])
    note(f"{name} ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}), {len(cells)} cells")

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")

design.writeDb(output)
