# ----------------------------------------------------------------------------
# floorplan.py: partition outline, bank placement, rows and taps
# ----------------------------------------------------------------------------

import math
import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
netlist, output = sys.argv[1:3]

# ============================================================================
# Read
# ============================================================================

tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split():
    tech.readLef(lef)
tech.readLef(env["SRAM_LEF"])

design = Design(tech)
design.readVerilog(netlist)
design.link(env["DESIGN_NAME"])
design.evalTclString(f"set_thread_count {env['FLOW_THREADS']}")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


# ============================================================================
# Outline
# ============================================================================

banks = sorted(
    (inst for inst in block.getInsts() if inst.getMaster().isBlock()),
    key=lambda inst: inst.getName(),
)
if len(banks) != 4:
    sys.exit(f"floorplan: expected 4 bank macros, found {len(banks)}")

cell_area = sum(
    um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
    for inst in block.getInsts()
    if not inst.getMaster().isBlock()
)
bank_width = um(banks[0].getMaster().getWidth())
bank_height = um(banks[0].getMaster().getHeight())
macro_area = 4 * bank_width * bank_height

site = next(
    lib.findSite(env["SITE_NAME"])
    for lib in tech.getDB().getLibs()
    if lib.findSite(env["SITE_NAME"])
)
row_height = um(site.getHeight())
site_width = um(site.getWidth())
width_grid = float(env["WIDTH_GRID_UM"])
halo = float(env["MACRO_HALO_UM"])
channel = float(env["BANK_CHANNEL_UM"])
utilization = float(env["CORE_UTILIZATION"])
aspect = float(env["ASPECT_RATIO"])

# Core inset from the die edge: whole sites across, whole rows up and down
margin_x = 2 * width_grid
margin_y = 4 * row_height

# Utilization target against the two-bank stack with its halos
area_height = math.sqrt(aspect * (cell_area + macro_area) / utilization)
stack_height = 2 * bank_height + 3 * halo
core_height = snap_up(max(area_height, stack_height), row_height)
die_height = core_height + 2 * margin_y
die_width = snap_up(die_height / aspect, width_grid)
core_width = die_width - 2 * margin_x

design.evalTclString(
    f"initialize_floorplan -site {env['SITE_NAME']}"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin_x:.3f} {margin_y:.3f}"
    f" {margin_x + core_width:.3f} {margin_y + core_height:.3f}}}"
)
design.evalTclString(f"source {env['TRACKS_TCL']}")

print(f"floorplan: standard cells {cell_area:.1f} um2, banks {macro_area:.1f} um2")
print(f"floorplan: height by utilization {area_height:.2f} um, by bank stack {stack_height:.2f} um")
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")

# ============================================================================
# Banks
# ============================================================================

# Banks stand in a 2 x 2 group on the east edge with their pins facing west.
# The outer pair escapes through the channel and crosses the inner pair on M6.
core_right = margin_x + core_width
core_top = margin_y + core_height
pin_grid = 0.048
outer_x = snap_down(core_right - halo - bank_width, width_grid)
inner_x = snap_down(outer_x - channel - bank_width, width_grid)
north_y = snap_down(core_top - halo - bank_height, pin_grid)
south_y = snap_up(margin_y + halo, pin_grid)

slots = [
    (inner_x, north_y),
    (inner_x, south_y),
    (outer_x, north_y),
    (outer_x, south_y),
]
for bank, (x, y) in zip(banks, slots):
    bank.setOrient("R0")
    bank.setLocation(to_dbu(x), to_dbu(y))
    bank.setPlacementStatus("FIRM")
    print(f"floorplan: {bank.getName()} at ({x:.3f}, {y:.3f}) R0")

# ============================================================================
# Halos and blockages
# ============================================================================

for bank in banks:
    box = bank.getBBox()
    odb.dbBlockage_create(
        block,
        box.xMin() - to_dbu(halo),
        box.yMin() - to_dbu(halo),
        box.xMax() + to_dbu(halo),
        box.yMax() + to_dbu(halo),
    )

# The channel and the gap between the pairs keep their rows for the banks'
# hold buffers, so the global placer is kept out of them with a soft blockage
group_left = inner_x - halo
channel_blockage = odb.dbBlockage_create(
    block,
    to_dbu(group_left),
    to_dbu(margin_y),
    to_dbu(core_right),
    to_dbu(core_top),
)
channel_blockage.setSoft()

# ============================================================================
# Rows and taps
# ============================================================================

design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# Slivers east of the outer pair hold no cell beside their endcaps
minimum_row = 2.0
for row in list(block.getRows()):
    if um(row.getBBox().dx()) < minimum_row:
        odb.dbRow_destroy(row)

# Endcaps are taps too, so the short rows beside the banks get one at
# each end
design.evalTclString(
    f"tapcell -distance {env['TAP_DISTANCE_UM']}"
    f" -tapcell_master {env['TAP_CELL']} -endcap_master {env['TAP_CELL']}"
)

design.writeDb(output)
