# ----------------------------------------------------------------------------
# stitch.py: scan chains stitched by flop location
# ----------------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
source, output, order_file = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
units = block.getDbUnitsPerMicron()

chains = int(env.get("SCAN_CHAINS", "4"))
column_um = float(env.get("SCAN_COLUMN_UM", "2.16"))
buffer_master = db.findMaster(env.get("SCAN_PORT_BUFFER", "BUFx2_ASAP7_75t_L"))
if buffer_master is None:
    sys.exit("stitch: port buffer master not found")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def port_point(term):
    box = term.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# ============================================================================
# Free the scan inputs
# ============================================================================

# Until now SI waits on scan_en (or one of its repair buffers)
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    sys.exit("stitch: no scan flops")
for flop in flops:
    flop.findITerm("SI").disconnect()

# The RTL ties scan_out low through a tie cell and buffers
scan_inputs = [block.findBTerm(f"scan_in[{k}]") for k in range(chains)]
scan_outputs = [block.findBTerm(f"scan_out[{k}]") for k in range(chains)]
if None in scan_inputs or None in scan_outputs:
    sys.exit("stitch: scan ports missing")
for term in scan_outputs:
    term.disconnect()


def sweep():
    # Cells left driving nothing go, and their nets with them
    removed = 0
    changed = True
    while changed:
        changed = False
        for inst in list(block.getInsts()):
            master = inst.getMaster()
            if master.isBlock() or master.isSequential() \
                    or master.getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
                continue
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if not outputs:
                continue
            used = False
            for iterm in outputs:
                net = iterm.getNet()
                if net is not None and (net.getBTermCount() > 0 or net.getITermCount() > 1):
                    used = True
            if used:
                continue
            nets = [iterm.getNet() for iterm in inst.getITerms()
                    if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]
            odb.dbInst_destroy(inst)
            for net in nets:
                if net.getITermCount() == 0 and net.getBTermCount() == 0:
                    odb.dbNet_destroy(net)
            removed += 1
            changed = True
    return removed


swept = sweep()

# ============================================================================
# Chain order
# ============================================================================

# Chain 0 takes the top quarter of the flops, chain 3 the bottom one, so
# every chain has the same length within one flop. Each chain runs out
# from the spine edge through the half of its quarter nearer its ports,
# column by column in a serpentine, and back through the other half.
edge_x = min(port_point(term)[0] for term in scan_inputs + scan_outputs)
column = column_um * units


def distance(point):
    return abs(point[0] - edge_x)


def serpentine(members, outward):
    columns = {}
    for inst in members:
        x, y = center(inst)
        columns.setdefault(int(distance((x, y)) // column), []).append(inst)
    order = []
    keys = sorted(columns, reverse=not outward)
    for index, key in enumerate(keys):
        cells = sorted(columns[key], key=lambda inst: center(inst)[1], reverse=index % 2 == 1)
        order.extend(cells)
    return order


flops.sort(key=lambda inst: -center(inst)[1])
size, extra = divmod(len(flops), chains)
orders = []
start = 0
for chain in range(chains):
    count = size + (1 if chain < extra else 0)
    quarter = flops[start:start + count]
    start += count
    quarter.sort(key=lambda inst: center(inst)[1])
    lower, upper = quarter[:count // 2], quarter[count // 2:]
    port_y = port_point(scan_inputs[chain])[1]
    middle_y = center(quarter[count // 2])[1]
    near, far = (lower, upper) if port_y <= middle_y else (upper, lower)
    orders.append(serpentine(near, True) + serpentine(far, False))

# ============================================================================
# Stitching
# ============================================================================


def port_buffer(name, point):
    inst = odb.dbInst_create(block, buffer_master, name)
    inst.setLocation(int(point[0]), int(point[1]))
    inst.setPlacementStatus("PLACED")
    return inst


for chain, order in enumerate(orders):
    # Input buffer at the pin
    scan_in = scan_inputs[chain]
    in_net = scan_in.getNet()
    if in_net is None:
        in_net = odb.dbNet_create(block, scan_in.getName())
        scan_in.connect(in_net)
    in_buffer = port_buffer(f"scan_in_buffer_{chain}", port_point(scan_in))
    in_buffer.findITerm("A").connect(in_net)
    net = odb.dbNet_create(block, f"scan_chain_{chain}_in")
    in_buffer.findITerm("Y").connect(net)

    # Flops, each SI on the previous QN
    for flop in order:
        flop.findITerm("SI").connect(net)
        net = flop.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_chain_{chain}_{flop.getName()}")
            flop.findITerm("QN").connect(net)

    # Output buffer at the pin
    scan_out = scan_outputs[chain]
    out_buffer = port_buffer(f"scan_out_buffer_{chain}", port_point(scan_out))
    out_buffer.findITerm("A").connect(net)
    out_net = block.findNet(scan_out.getName())
    if out_net is not None:
        sys.exit(f"stitch: net {scan_out.getName()} still has a driver")
    out_net = odb.dbNet_create(block, scan_out.getName())
    scan_out.connect(out_net)
    out_buffer.findITerm("Y").connect(out_net)

design.evalTclString("global_connect")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")

# ============================================================================
# Chain order file
# ============================================================================

# QN feeds the next SI, so a bit shifted in at position p reaches scan_out
# inverted once for every flop from p to the end of the chain
with open(order_file, "w") as handle:
    handle.write(f"# generated by flow/scripts/stitch.py from {source}\n")
    handle.write("chain,scan_in,scan_out,position,flop,inversions_to_scan_out,x_um,y_um\n")
    for chain, order in enumerate(orders):
        for position, flop in enumerate(order):
            x, y = center(flop)
            handle.write(f"{chain},scan_in[{chain}],scan_out[{chain}],{position},{flop.getName()},"
                         f"{len(order) - position},{x / units:.3f},{y / units:.3f}\n")

# ============================================================================
# Summary
# ============================================================================

for chain, order in enumerate(orders):
    points = [port_point(scan_inputs[chain])] + [center(flop) for flop in order] \
        + [port_point(scan_outputs[chain])]
    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / units
    print(f"chain {chain}: {len(order)} flops, {length:.0f} um of manhattan wire")
print(f"cells swept from the scan_out ties and scan_en buffers: {swept}")

design.writeDb(output)
