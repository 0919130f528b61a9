# ----------------------------------------------------------------------------
# eco.py: ingress idle gate takes syn_ready, on the routed top
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb
import openroad

env = os.environ
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(env["STAGE_INPUT"])
# The command line's -threads does not reach this design's router
design.evalTclString(f"set_thread_count {env['FLOW_THREADS']}")
block = design.getBlock()
database = block.getDataBase()


def stop(message):
    print(f"eco: {message}")
    sys.exit(1)


# A failing command stops the script, which evalTclString alone does not
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} eco_message") != "0":
        stop(f"{command.split()[0]}: {design.evalTclString('set eco_message')}")


# ============================================================================
# Gate and register of the change
# ============================================================================

# The ingress idle output is one AND3 of the capture and round flags and the
# distributor's idle, and syn_ready's flop holds the inverse on QN
idle_net = block.findNet("ingress_idle")
if idle_net is None:
    stop("net ingress_idle not found")
drivers = [iterm for iterm in idle_net.getITerms() if iterm.isOutputSignal()]
if len(drivers) != 1:
    stop(f"ingress_idle has {len(drivers)} drivers")
old_gate = drivers[0].getInst()
if not old_gate.getName().startswith("u_ingress/") or not old_gate.getMaster().getName().startswith("AND3x"):
    stop(f"ingress_idle is driven by {old_gate.getName()} ({old_gate.getMaster().getName()}), not an ingress AND3")

ready_flop = block.findInst("u_ingress/syn_ready$_SDFF_PP0_")
if ready_flop is None:
    stop("syn_ready register not found")
ready_low = ready_flop.findITerm("QN").getNet()
if ready_low is None:
    stop("syn_ready register drives nothing on QN")

inputs = {}
for pin in ["A", "B", "C"]:
    net = old_gate.findITerm(pin).getNet()
    if net is None:
        stop(f"{old_gate.getName()}/{pin} is unconnected")
    inputs[pin] = net
inputs["D"] = ready_low
print(f"eco: {old_gate.getName()} ({old_gate.getMaster().getName()}) inputs "
      + ", ".join(f"{pin} {net.getName()}" for pin, net in inputs.items()))

# ============================================================================
# Incremental routing from the routed state
# ============================================================================

route_layers = f"{env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}"
clock_layers = f"{env['MIN_CLOCK_LAYER']}-{env['MAX_ROUTING_LAYER']}"
tcl(f"set_routing_layers -signal {route_layers} -clock {clock_layers}")
adjustments = env["ROUTE_ADJUSTMENT"].split()
for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("global_route -start_incremental")

# ============================================================================
# Netlist change
# ============================================================================

# The new gate takes the old one's place. Fill is taken out only around it,
# so that every other cell keeps its place and the final stage fills the
# gaps that are left.
master = database.findMaster(env["ECO_GATE_CELL"])
if master is None:
    stop(f"cell {env['ECO_GATE_CELL']} not found")
x, y = old_gate.getLocation()
orientation = old_gate.getOrient()
old_name = old_gate.getName()
units = block.getDbUnitsPerMicron()
box = old_gate.getBBox()
reach = int(float(env["ECO_FILL_REACH_UM"]) * units)
row_height = box.yMax() - box.yMin()
window = (box.xMin() - reach, box.yMin() - row_height, box.xMax() + reach, box.yMax() + row_height)


def in_window(inst):
    cell = inst.getBBox()
    return (cell.xMax() > window[0] and cell.xMin() < window[2]
            and cell.yMax() > window[1] and cell.yMin() < window[3])


fill = [inst for inst in block.getInsts()
        if inst.getMaster().getType() == "CORE_SPACER" and in_window(inst)]
for inst in fill:
    odb.dbInst.destroy(inst)
print(f"eco: {len(fill)} fill cells taken out within {env['ECO_FILL_REACH_UM']} um and one row of the old gate")
odb.dbInst.destroy(old_gate)

gate = odb.dbInst.create(block, master, env["ECO_GATE_NAME"])
for pin, net in inputs.items():
    gate.findITerm(pin).connect(net)
gate.findITerm("Y").connect(idle_net)
gate.setOrient(orientation)
gate.setLocation(x, y)
gate.setPlacementStatus("PLACED")
print(f"eco: {old_name} replaced by {gate.getName()} ({master.getName()})")

locked = []
for inst in block.getInsts():
    if inst.getPlacementStatus() == "PLACED" and inst.getName() != gate.getName():
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
tcl("check_placement -verbose")
tcl("global_connect")
new_x, new_y = gate.getLocation()
print(f"eco: {gate.getName()} at ({new_x / units:.3f}, {new_y / units:.3f}) um, "
      f"{abs(new_x - x) / units + abs(new_y - y) / units:.3f} um from the old gate")

# ============================================================================
# Routing
# ============================================================================

tcl("global_route -end_incremental")

# Wires of the nets whose pins changed, and of any net named in
# ECO_EXTRA_NETS; the detailed router routes them from the new global routes
changed = [idle_net] + list(inputs.values())
for name in env.get("ECO_EXTRA_NETS", "").split():
    net = block.findNet(name)
    if net is None:
        stop(f"ECO_EXTRA_NETS: net {name} not found")
    if net not in changed:
        changed.append(net)
for net in changed:
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
print(f"eco: {len(changed)} nets rerouted: " + " ".join(net.getName() for net in changed))

report_dir = os.path.join(env["BUILD_DIR"], "reports")
os.makedirs(report_dir, exist_ok=True)

# On a routed database the router can stop with DRT-1231 on a pin of a net
# that was not touched. That net's wire is destroyed too and the router run
# again; any other error, or the same pin twice, stops the script.
route = (f"detailed_route -output_drc {report_dir}/8_eco_drc.rpt "
         f"-droute_end_iter {env['ROUTE_ITERATIONS']} -verbose 1")
attempts = int(env.get("ECO_ROUTE_ATTEMPTS", "4"))
stuck_pins = []
for attempt in range(1, attempts + 1):
    if design.evalTclString(f"catch {{{route}}} eco_message") == "0":
        break
    message = design.evalTclString("set eco_message")
    match = re.search(r"Pin (\S+) does not have access point", message)
    if match is None:
        stop(f"detailed_route: {message}")
    if attempt == attempts or match.group(1) in stuck_pins:
        stop(f"detailed_route, attempt {attempt}: {message}")
    stuck_pins.append(match.group(1))
    iterm = block.findITerm(match.group(1))
    net = iterm.getNet() if iterm is not None else None
    if net is None:
        stop(f"detailed_route: pin {match.group(1)} of DRT-1231 has no net")
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
    print(f"eco: detailed_route attempt {attempt} stopped with DRT-1231 on {match.group(1)}; "
          f"net {net.getName()} rerouted too")
print(f"eco: detailed_route ended in attempt {attempt}")
tcl(f"check_antennas -report_file {report_dir}/8_eco_antennas.txt")
design.writeDb(env["STAGE_OUTPUT"])

tcl("define_process_corner -ext_model_index 0 X")
tcl(f"extract_parasitics -ext_model_file {env['RCX_RULES']}")
tcl(f"write_spef {env['SPEF_OUTPUT']}")
