# ----------------------------------------------------------------------------
# top_floorplan.py: top outline, partitions, strips, pins and taps
# ----------------------------------------------------------------------------

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
netlist, output, report = sys.argv[1:4]

# ============================================================================
# Read
# ============================================================================

tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split():
    tech.readLef(lef)
tech.readLef(env["BAND_LEF"])

design = Design(tech)
design.readVerilog(netlist)
design.link(env["DESIGN_NAME"])
design.evalTclString(f"set_thread_count {env['FLOW_THREADS']}")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
lines = []


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def note(text):
    print(f"floorplan: {text}")
    lines.append(text)


# ============================================================================
# Outline
# ============================================================================

# Partition size from its abstract; each row of the die is one pair of
# partitions beside the spine
bands = sorted(
    (inst for inst in block.getInsts() if inst.getMaster().isBlock()),
    key=lambda inst: inst.getName(),
)
if [inst.getName() for inst in bands] != [f"u_band{index}" for index in range(8)]:
    sys.exit(f"floorplan: expected u_band0 to u_band7, found {[i.getName() for i in bands]}")

master = bands[0].getMaster()
band_width = um(master.getWidth())
band_height = um(master.getHeight())

site = next(
    lib.findSite(env["SITE_NAME"])
    for lib in tech.getDB().getLibs()
    if lib.findSite(env["SITE_NAME"])
)
row_height = um(site.getHeight())
width_grid = float(env["WIDTH_GRID_UM"])

if abs(band_width / width_grid - round(band_width / width_grid)) > 1e-6:
    sys.exit(f"floorplan: partition width {band_width} um is not a multiple of {width_grid} um")

# Core inset from the die edge, so the outer rails keep their vias; the
# east column starts on the width grid, so both columns stay on track
margin_x = 2 * width_grid
margin_y = 4 * row_height
east_x = margin_x + snap_up(band_width + float(env["SPINE_WIDTH_UM"]), width_grid)
spine_width = east_x - margin_x - band_width
core_width = east_x + band_width - margin_x
die_width = core_width + 2 * margin_x

south_height = snap_up(float(env["SOUTH_STRIP_UM"]), row_height)
channel = snap_down(float(env["CHANNEL_UM"]), row_height)
north_height = snap_up(float(env["NORTH_STRIP_UM"]), row_height)
core_height = snap_up(south_height + 4 * band_height + 3 * channel + north_height, row_height)
north_height = core_height - south_height - 4 * band_height - 3 * channel
die_height = core_height + 2 * margin_y
core_top = margin_y + core_height

design.evalTclString(
    f"initialize_floorplan -site {env['SITE_NAME']}"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {core_top:.3f}}}"
)
design.evalTclString(f"source {env['TRACKS_TCL']}")

note(f"partition {band_width:.3f} x {band_height:.3f} um")
note(f"die {die_width:.3f} x {die_height:.3f} um, spine {spine_width:.3f} um")
note(f"north strip {north_height:.3f} um, south strip {south_height:.3f} um, channels {channel:.3f} um")

# ============================================================================
# Partitions
# ============================================================================

# West column mirrored about the vertical axis, east column unmirrored, so
# the banks face the die edge and the ports face the spine. Row 0 is north.
for index, band in enumerate(bands):
    row = index % 4
    west = index < 4
    x = margin_x if west else east_x
    y = core_top - north_height - (row + 1) * band_height - row * channel
    orientation = "MY" if west else "R0"
    design.evalTclString(
        f"place_macro -macro_name {band.getName()} -location {{{x:.3f} {y:.3f}}}"
        f" -orientation {orientation}"
    )
    band.setPlacementStatus("FIRM")
    box = band.getBBox()
    note(f"{band.getName()} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) {band.getOrient()}")

# ============================================================================
# Keep-outs
# ============================================================================

# The blockage stops at the die edge, so each partition also carries the
# keep-out as its own halo
halo = float(env["MACRO_HALO_UM"])
for band in bands:
    odb.dbBox_create(band, *[to_dbu(halo)] * 4)
    box = band.getBBox()
    odb.dbBlockage_create(
        block,
        max(0, box.xMin() - to_dbu(halo)),
        box.yMin() - to_dbu(halo),
        min(block.getDieArea().xMax(), box.xMax() + to_dbu(halo)),
        box.yMax() + to_dbu(halo),
    )

# ============================================================================
# Rows and taps
# ============================================================================

design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# The first row above each partition is cut over the partition too. pdngen
# ends the M5 straps just outside the halo, and that row's lower rail lay
# within 0.02 um of the strap end, where no via stack fits: the rail was fed
# along M1 and M2 from the spine alone, 93 um away, and VDD dropped 7.5% at
# one clock buffer above u_band0 at sign-off (top-route-7). cut_rows takes
# the partitions' own halo and ignores a taller one, so the row is split
# here. The rail check after the power grid finds any such rail.
row_height_dbu = site.getHeight()
for band in bands:
    box = band.getBBox()
    top = box.yMax() + to_dbu(halo)
    left = box.xMin() - to_dbu(halo)
    right = box.xMax() + to_dbu(halo)
    for row in list(block.getRows()):
        row_box = row.getBBox()
        if not (top <= row_box.yMin() < top + row_height_dbu):
            continue
        if row_box.xMax() <= left or row_box.xMin() >= right:
            continue
        name, orient = row.getName(), row.getOrient()
        row_site, spacing = row.getSite(), row.getSpacing()
        y = row_box.yMin()
        pieces = [(row_box.xMin(), left), (right, row_box.xMax())]
        odb.dbRow_destroy(row)
        for index, (x0, x1) in enumerate(pieces):
            if x1 <= x0:
                continue
            x0 = row_box.xMin() + -(-(x0 - row_box.xMin()) // spacing) * spacing
            count = (x1 - x0) // spacing
            if count > 0:
                odb.dbRow_create(block, f"{name}_{index}", row_site, x0, y, orient, "HORIZONTAL",
                                 count, spacing)
        note(f"row {name} above {band.getName()} cut from {um(left):.3f} to {um(right):.3f} um")

minimum_row = 2.0
for row in list(block.getRows()):
    if um(row.getBBox().dx()) < minimum_row:
        odb.dbRow_destroy(row)

design.evalTclString(
    f"tapcell -distance {env['TAP_DISTANCE_UM']}"
    f" -tapcell_master {env['TAP_CELL']} -endcap_master {env['TAP_CELL']}"
)

# ============================================================================
# Pins
# ============================================================================

layers = [tech.getDB().getTech().findLayer(name) for name in env["PIN_LAYERS"].split()]
pin_length = float(env["PIN_LENGTH_UM"])


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# Bus bits read from the netlist keep their escaped brackets in the database
terminals = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}


def ports(pattern):
    names = [name for name in terminals if re.fullmatch(pattern, name)]
    if not names:
        sys.exit(f"floorplan: no port matches {pattern}")
    return sorted(names, key=bit_key)


def place_row(names, left, right, edge):
    # Alternate layers, each pin on its layer's track nearest an even spread
    step = (right - left) / len(names)
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        pitch = um(layer.getPitchX())
        offset = um(layer.getOffsetX()) if layer.getOffsetX() else pitch / 2
        centre = left + (index + 0.5) * step
        x = offset + round((centre - offset) / pitch) * pitch
        half = um(layer.getWidth()) / 2
        bterm = terminals.get(name)
        if bterm is None:
            sys.exit(f"floorplan: no port {name}")
        pin = odb.dbBPin_create(bterm)
        if edge == "north":
            odb.dbBox_create(pin, layer, to_dbu(x - half), to_dbu(die_height - pin_length),
                             to_dbu(x + half), to_dbu(die_height))
        else:
            odb.dbBox_create(pin, layer, to_dbu(x - half), 0, to_dbu(x + half), to_dbu(pin_length))
        pin.setPlacementStatus("FIRM")
    note(f"{edge} {len(names)} pins from {left:.1f} to {right:.1f} um, {2 * step:.3f} um a layer")


def chains(numbers):
    return [f"scan_in[{n}]" for n in numbers] + [f"scan_out[{n}]" for n in numbers]


# North, west to east: AXI and the west bands' chains, clocks, resets and
# test in the middle over the spine, then ingress and the east chains.
# Chains of band b are 4b to 4b+3; top groups 0 and 1 west, 2 and 3 east.
north_west = ports(r"s_axi_(?!aclk).*") + chains(list(range(16)) + list(range(32, 40)))
north_middle = ports(r"clk|s_axi_aclk|rst_n|test_mode|scan_en|scan_clk_p\d")
north_east = ports(r"syn_.*") + chains(list(range(16, 32)) + list(range(40, 48)))
margin = 2.0
middle_left = margin_x + band_width + 10.0
middle_right = east_x - 10.0
place_row(north_west, margin, middle_left, "north")
place_row(north_middle, middle_left + 5.0, middle_right - 5.0, "north")
place_row(north_east, middle_right, die_width - margin, "north")

# South, one decoder port after another from west to east
south = []
for port in range(8):
    south += [f"dec_valid[{port}]"]
    south += [f"dec_tag[{bit}]" for bit in range(13 * port, 13 * port + 13)]
    south += [f"dec_data[{bit}]" for bit in range(152 * port, 152 * port + 152)]
    south += [f"dec_credit[{port}]", f"dec_ack[{port}]"]
place_row(south, margin, die_width - margin, "south")

unplaced = [name for name, bterm in terminals.items() if not bterm.getBPins()]
if unplaced:
    sys.exit(f"floorplan: ports without a pin: {unplaced[:10]}")

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")

design.writeDb(output)
