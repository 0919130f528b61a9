# ----------------------------------------------------------------------------
# scan.py: scan flop swap and clock gate test enables
# ----------------------------------------------------------------------------

import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
source, output, report = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()

chains = 4
scan_enable = block.findNet("scan_en")
if scan_enable is None:
    sys.exit("scan: net scan_en not found")

# ============================================================================
# Flop swap
# ============================================================================

# DFFHQNxN and SDFHxN both give QN as the inverse of the captured bit, so
# the swap keeps the logic while SE is low. SI waits on scan_en until
# the chains are stitched, which needs no tie cell and adds no path.
flop_pattern = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)")
flops = []
for inst in block.getInsts():
    match = flop_pattern.fullmatch(inst.getMaster().getName())
    if not match:
        continue
    scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if scan_master is None:
        sys.exit(f"scan: no scan twin for {inst.getMaster().getName()}")
    flops.append((inst, scan_master))

# The scan flop has two more pins, so each flop is made again under its name
scan_flops = []
for inst, scan_master in flops:
    name = inst.getName()
    location = inst.getLocation()
    status = inst.getPlacementStatus()
    nets = {
        iterm.getMTerm().getName(): iterm.getNet()
        for iterm in inst.getITerms()
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")
    }
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, scan_master, name)
    scan_flop.setLocation(*location)
    scan_flop.setPlacementStatus(status)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    scan_flop.findITerm("SI").connect(scan_enable)
    scan_flops.append(scan_flop)
flops = scan_flops

left = [
    inst.getName()
    for inst in block.getInsts()
    if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith(("SDFH", "ICG"))
    and not inst.getMaster().isBlock()
]
if left:
    sys.exit(f"scan: flops without a scan twin: {left[:10]}")

# ============================================================================
# Clock gate test enables
# ============================================================================

# Gates from the RTL wrapper (u_cell) keep their own test enable: the bank
# gates hold it low so that the macros stay idle in shift. Gates that
# synthesis inferred have it tied low and take scan_en here.
gates = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("ICG"):
        continue
    if inst.getName().split("/")[-1] == "u_cell":
        continue
    inst.findITerm("SE").connect(scan_enable)
    gates += 1

for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIELO"):
        continue
    net = inst.findITerm("L").getNet()
    if net is None or net.getITermCount() + net.getBTermCount() <= 1:
        if net is not None:
            odb.dbNet_destroy(net)
        odb.dbInst_destroy(inst)

design.evalTclString("global_connect")

# ============================================================================
# Chain plan
# ============================================================================

# Chains are stitched after placement. The plan splits the flops in name
# order into equal runs, so each chain keeps to few units.
flops.sort(key=lambda inst: inst.getName())
size = -(-len(flops) // chains)
with open(report, "w") as handle:
    handle.write(f"scan flops {len(flops)}, inferred clock gates on scan_en {gates}\n")
    for chain in range(chains):
        members = flops[chain * size:(chain + 1) * size]
        units = collections.Counter(inst.getName().split("/")[0] for inst in members)
        spread = ", ".join(f"{unit} {count}" for unit, count in sorted(units.items()))
        handle.write(f"chain {chain}: {len(members)} flops ({spread})\n")
print(open(report).read())

design.writeDb(output)
