# ----------------------------------------------------------------------------
# eco.py: ingress idle gate takes syn_ready, and the timing edits of
# timing.txt, on the routed top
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

# ============================================================================
# Timing edits
# ============================================================================

# timing.txt lists them; each new or resized cell gets room in the fill
# around its place, and the final stage fills what is left
master_of = {}


def find_master(name):
    if name not in master_of:
        master_of[name] = database.findMaster(name)
        if master_of[name] is None:
            stop(f"cell {name} not found")
    return master_of[name]


def find_net(name):
    net = block.findNet(name)
    if net is None:
        stop(f"net {name} not found")
    return net


def find_iterm(name):
    inst_name, _, pin = name.rpartition("/")
    inst = block.findInst(inst_name)
    if inst is None:
        stop(f"instance {inst_name} not found")
    iterm = inst.findITerm(pin)
    if iterm is None:
        stop(f"pin {name} not found")
    return iterm


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver_inst(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0].getInst() if len(drivers) == 1 else None


def new_net(name, like):
    net = odb.dbNet.create(block, name)
    if net is None:
        stop(f"net {name} exists")
    net.setSigType(like.getSigType())
    rule = like.getNonDefaultRule()
    if rule is not None:
        net.setNonDefaultRule(rule)
    return net


def place_new(inst, x_um, y_um):
    inst.setLocation(int(x_um * units), int(y_um * units))
    inst.setOrient("R0")
    inst.setPlacementStatus("PLACED")


timing_changed = []
timing_cells = []
timing_removed = []
timing_moved = []
added = 0


def note_changed(*nets):
    for net in nets:
        if net not in timing_changed:
            timing_changed.append(net)


def input_net(port):
    bterm = block.findBTerm(port)
    if bterm is None:
        bterm = block.findBTerm(port.replace("[", "\\[").replace("]", "\\]"))
    if bterm is None or bterm.getNet() is None:
        stop(f"input {port} not found")
    return bterm.getNet()


def remove_buffer(net, port):
    sinks = loads(net)
    if len(sinks) != 1 or not sinks[0].getInst().getMaster().getName().startswith("BUF"):
        stop(f"{port}: the pin's net drives {len(sinks)} loads, not one buffer")
    buffer = sinks[0].getInst()
    out = [iterm for iterm in buffer.getITerms() if iterm.isOutputSignal()][0].getNet()
    for iterm in loads(out):
        iterm.disconnect()
        iterm.connect(net)
    timing_removed.append(buffer.getName())
    odb.dbInst.destroy(buffer)
    odb.dbNet.destroy(out)


edits = []
for line in open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "timing.txt")):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    edits.append(words)

for words in edits:
    kind = words[0]
    if kind == "clock" and len(words) == 3:
        reg = block.findInst(words[1])
        if reg is None:
            stop(f"register {words[1]} not found")
        pin = reg.findITerm("CLK")
        old = pin.getNet()
        target = find_net(words[2])
        pin.disconnect()
        pin.connect(target)
        note_changed(old, target)
        timing_moved.append(reg.getName())
        print(f"eco clock: {reg.getName()} from {old.getName()} ({len(loads(old))} loads left) "
              f"to {target.getName()}")
        # A relay left driving nothing goes
        if not loads(old):
            relay = driver_inst(old)
            if relay is None:
                stop(f"net {old.getName()} has no single driver")
            feed = relay.findITerm("A").getNet()
            timing_removed.append(relay.getName())
            timing_changed.remove(old)
            odb.dbInst.destroy(relay)
            odb.dbNet.destroy(old)
            note_changed(feed)
            print(f"eco clock: {relay.getName()} drove nothing more and is taken out")
    elif kind == "chain" and "--" in words:
        # chain TAPNET CELL X Y [CELL X Y ...] -- REGISTER...
        split_at = words.index("--")
        tap = find_net(words[1])
        stages = words[2:split_at]
        registers = words[split_at + 1:]
        if not stages or len(stages) % 3 or not registers:
            stop(f"timing.txt: cannot read {' '.join(words)}")
        feed = tap
        for index in range(0, len(stages), 3):
            added += 1
            out = new_net(f"eco_chain_net_{added}", tap)
            buffer = odb.dbInst.create(block, find_master(stages[index]), f"eco_chain_{added}")
            buffer.findITerm("A").connect(feed)
            buffer.findITerm("Y").connect(out)
            place_new(buffer, float(stages[index + 1]), float(stages[index + 2]))
            timing_cells.append(buffer)
            note_changed(feed, out)
            feed = out
        for name in registers:
            reg = block.findInst(name)
            if reg is None:
                stop(f"register {name} not found")
            pin = reg.findITerm("CLK")
            old = pin.getNet()
            pin.disconnect()
            pin.connect(feed)
            note_changed(old)
            timing_moved.append(reg.getName())
            print(f"eco chain: {reg.getName()} from {old.getName()} to {feed.getName()}, "
                  f"{len(stages) // 3} buffers from {tap.getName()}")
            # Relays left driving nothing go, up to the first net with loads
            while not loads(old):
                relay = driver_inst(old)
                if relay is None:
                    stop(f"net {old.getName()} has no single driver")
                upstream = relay.findITerm("A").getNet()
                timing_removed.append(relay.getName())
                if old in timing_changed:
                    timing_changed.remove(old)
                odb.dbInst.destroy(relay)
                odb.dbNet.destroy(old)
                note_changed(upstream)
                print(f"eco chain: {relay.getName()} drove nothing more and is taken out")
                old = upstream
    elif kind == "input" and len(words) in (3, 4) and re.fullmatch(r"[+-][0-9]+", words[2]):
        port, count = words[1], int(words[2])
        input_cell = words[3] if len(words) == 4 else env["ECO_INPUT_BUFFER"]
        net = input_net(port)
        if count < 0:
            for _ in range(-count):
                remove_buffer(net, port)
        for _ in range(max(count, 0)):
            sinks = loads(net)
            if not sinks:
                stop(f"{port} drives nothing")
            # (names of their own: x and y hold the old gate's place)
            sink_x, sink_y = sinks[0].getInst().getLocation()
            added += 1
            out = new_net(f"eco_input_hold_net_{added}", net)
            buffer = odb.dbInst.create(block, find_master(input_cell), f"eco_input_hold_{added}")
            for iterm in sinks:
                iterm.disconnect()
                iterm.connect(out)
            buffer.findITerm("A").connect(net)
            buffer.findITerm("Y").connect(out)
            place_new(buffer, sink_x / units, sink_y / units)
            timing_cells.append(buffer)
            note_changed(out)
        note_changed(net)
        print(f"eco input: {port} {count:+d} buffers")
    elif kind == "split" and len(words) >= 6:
        net = find_net(words[1])
        x_um, y_um = float(words[2]), float(words[3])
        sinks = [find_iterm(name) for name in words[5:]]
        for iterm in sinks:
            if iterm.getNet() is None or iterm.getNet().getId() != net.getId():
                stop(f"split: {words[1]} does not drive {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        added += 1
        out = new_net(f"eco_split_net_{added}", net)
        buffer = odb.dbInst.create(block, find_master(words[4]), f"eco_split_{added}")
        for iterm in sinks:
            iterm.disconnect()
            iterm.connect(out)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(out)
        place_new(buffer, x_um, y_um)
        timing_cells.append(buffer)
        note_changed(net, out)
        print(f"eco split: {net.getName()}: {len(sinks)} sinks on {buffer.getName()} ({words[4]}) at {x_um} {y_um} um")
    elif kind == "resize" and len(words) == 3:
        inst = block.findInst(words[1])
        if inst is None:
            stop(f"instance {words[1]} not found")
        old_master = inst.getMaster().getName()
        if not inst.swapMaster(find_master(words[2])):
            stop(f"resize: {words[1]} to {words[2]} refused")
        timing_cells.append(inst)
        timing_moved.append(inst.getName())
        note_changed(*[iterm.getNet() for iterm in inst.getITerms()
                       if iterm.getNet() is not None
                       and iterm.getNet().getSigType() not in ("POWER", "GROUND")])
        print(f"eco resize: {inst.getName()} {old_master} to {words[2]}")
    else:
        stop(f"timing.txt: cannot read {' '.join(words)}")

timing_fill = 0
for cell in timing_cells:
    cx, cy = cell.getLocation()
    width = cell.getMaster().getWidth()
    height = cell.getMaster().getHeight()
    room = (cx - reach - width, cy - height, cx + 2 * width + reach, cy + 2 * height)
    for inst in list(block.getInsts()):
        if inst.getMaster().getType() != "CORE_SPACER":
            continue
        box = inst.getBBox()
        if box.xMax() > room[0] and box.xMin() < room[2] and box.yMax() > room[1] and box.yMin() < room[3]:
            odb.dbInst.destroy(inst)
            timing_fill += 1
print(f"eco timing: {len(timing_cells)} new or resized cells, {len(timing_removed)} removed, "
      f"{len(timing_moved)} clock pins moved or cells resized, {timing_fill} fill cells taken out")
print("eco timing removed: " + " ".join(timing_removed))
print("eco timing moved: " + " ".join(timing_moved))
print("eco timing new: " + " ".join(cell.getName() for cell in timing_cells))

movable = {gate.getName()} | {cell.getName() for cell in timing_cells}
locked = []
for inst in block.getInsts():
    if inst.getPlacementStatus() == "PLACED" and inst.getName() not in movable:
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
for net in timing_changed:
    if net not in changed:
        changed.append(net)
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
for cell in timing_cells:
    cx, cy = cell.getLocation()
    print(f"eco timing cell: {cell.getName()} {cell.getMaster().getName()} at ({cx / units:.3f}, {cy / units:.3f}) um")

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
