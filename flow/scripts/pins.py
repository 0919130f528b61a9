# ----------------------------------------------------------------------------
# pins.py: partition ports on the spine edge in data-flow order
# ----------------------------------------------------------------------------

import os
import re
import sys

from openroad import Design, Tech

env = os.environ
source, output = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# ============================================================================
# Order
# ============================================================================

# North to south on the west edge, which faces the spine in the unmirrored
# copy: the write bus and configuration come down the spine from the north,
# clock and test sit in the middle, and the row link leaves to the south.
north = [
    "wr_valid",
    "wr_bank",
    "wr_slot",
    "wr_data",
    "win_valid",
    "cfg_valid",
    "cfg_addr",
    "cfg_data",
]
middle = [
    "rst_n",
    "scan_en",
    "scan_in",
    "clk",
    "scan_out",
]
south = [
    "row_credit",
    "row_valid",
    "row_tag",
    "row_data",
]


def bit_key(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bus, index = bit_key(bterm.getName())
    ports.setdefault(bus, []).append((index, bterm.getName()))

ordered = {}
for group_name, group in (("north", north), ("middle", middle), ("south", south)):
    names = []
    for bus in group:
        if bus not in ports:
            sys.exit(f"pins: port {bus} not found")
        names += [name for _, name in sorted(ports.pop(bus))]
    ordered[group_name] = names
if ports:
    sys.exit(f"pins: ports without a place: {sorted(ports)}")

# ============================================================================
# Places
# ============================================================================

# Each group is spread evenly over its share of the edge, on M4 tracks. The
# middle group takes a short stretch at the centre.
die = block.getDieArea()
height = (die.yMax() - die.yMin()) / dbu
edge_margin = float(env["PIN_SPACE_UM"])
middle_span = 8.0
centre = height / 2
spans = {
    "north": (height - edge_margin, centre + middle_span),
    "middle": (centre + middle_span / 2, centre - middle_span / 2),
    "south": (centre - middle_span, edge_margin),
}

layer = env["PIN_LAYERS"].split()[0]
track_pitch = 0.048
track_offset = 0.012
pin_width = 0.024
pin_length = 0.240

for group_name, names in ordered.items():
    top, bottom = spans[group_name]
    step = (top - bottom) / max(len(names) - 1, 1)
    for count, name in enumerate(names):
        y = top - count * step
        y = round((y - track_offset) / track_pitch) * track_pitch + track_offset
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer}"
            f" -location {{{pin_length / 2:.3f} {y:.3f}}}"
            f" -pin_size {{{pin_length:.3f} {pin_width:.3f}}} -force_to_die_boundary"
        )
    print(f"pins: {group_name} {len(names)} pins from {top:.2f} to {bottom:.2f} um on {layer}")

design.writeDb(output)
