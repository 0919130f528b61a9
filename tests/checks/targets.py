# ----------------------------------------------------------------------------
# targets.py: floorplan, layer, Vt and scan target checks
# ----------------------------------------------------------------------------
#
# Run as: openroad -python -exit tests/checks/targets.py -- TARGETS.toml DB.odb
# Exit status 0 only when every target in TARGETS.toml was checked and met.

import fnmatch
import sys
import tomllib

import odb


failures = []
passes = []


def report(ok, text):
    (passes if ok else failures).append(text)
    print(("PASS  " if ok else "FAIL  ") + text)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


# ----------------------------------------------------------------------------
# Arguments and database
# ----------------------------------------------------------------------------

arguments = [a for a in sys.argv[1:] if a != "--"]
if len(arguments) != 2:
    print("usage: targets.py TARGETS.toml DB.odb")
    sys.exit(2)

with open(arguments[0], "rb") as handle:
    targets = tomllib.load(handle)

database = odb.dbDatabase.create()
if odb.read_db(database, arguments[1]) is None:
    print(f"FAIL  cannot read {arguments[1]}")
    sys.exit(1)

block = database.getChip().getBlock()
tech = database.getTech()
die = block.getDieArea()
core = block.getCoreArea()
die_width = um(block, die.dx())
die_height = um(block, die.dy())
print(f"INFO  {block.getName()}: die {die_width:.3f} x {die_height:.3f} um")

instances = list(block.getInsts())
macros = [i for i in instances if i.getMaster().isBlock()]
cells = [i for i in instances if not i.getMaster().isBlock()]
logic_cells = [i for i in cells
               if not i.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

outline = targets.get("outline", {})

if "width_step_um" in outline:
    step = outline["width_step_um"]
    steps = die_width / step
    report(abs(steps - round(steps)) < 1e-3,
           f"die width {die_width:.3f} um is a multiple of {step} um")

if "aspect" in outline:
    low, high = outline["aspect"]
    aspect = die_height / die_width
    report(low <= aspect <= high, f"aspect height/width {aspect:.2f} within {low} to {high}")

if "max_width_um" in outline:
    report(die_width <= outline["max_width_um"],
           f"die width {die_width:.1f} um at most {outline['max_width_um']} um")

if "max_height_um" in outline:
    report(die_height <= outline["max_height_um"],
           f"die height {die_height:.1f} um at most {outline['max_height_um']} um")


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

if "utilization" in targets:
    low, high = targets["utilization"]["range_pct"]
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = 0.0
    for inst in cells + macros:
        name = inst.getMaster().getName()
        if name.startswith(("FILLER", "DECAP")):
            continue
        master = inst.getMaster()
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100.0 * used / core_area
    report(low <= utilization <= high,
           f"utilization {utilization:.1f}% within {low} to {high}%")


# ----------------------------------------------------------------------------
# Macros: orientation and keep-outs
# ----------------------------------------------------------------------------

for rule in targets.get("macro", []):
    chosen = [m for m in macros if fnmatch.fnmatch(m.getName(), rule["name"])]
    report(len(chosen) == rule["count"],
           f"{len(chosen)} macros match {rule['name']}, expected {rule['count']}")
    for inst in chosen:
        orient_name = str(inst.getOrient())
        report(orient_name in rule["orient"],
               f"{inst.getName()} orientation {orient_name} in {rule['orient']}")
        report(inst.isFixed() or inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
               f"{inst.getName()} placement is fixed")
        if rule.get("keepout_um", 0) > 0:
            margin = block.micronsToDbu(rule["keepout_um"])
            box = inst.getBBox()
            halo = inst.getHalo()
            covered = halo is not None
            for blockage in block.getBlockages():
                area = blockage.getBBox()
                if (area.xMin() <= box.xMin() - margin + 1 and area.xMax() >= box.xMax() + margin - 1
                        and area.yMin() <= box.yMin() - margin + 1 and area.yMax() >= box.yMax() + margin - 1):
                    covered = True
            report(covered, f"{inst.getName()} has a placement keep-out")


# ----------------------------------------------------------------------------
# Channels between macros of one column
# ----------------------------------------------------------------------------

if "channels" in targets:
    rule = targets["channels"]
    chosen = [m for m in macros if fnmatch.fnmatch(m.getName(), rule["macros"])]
    columns = {}
    for inst in chosen:
        columns.setdefault(inst.getBBox().xMin(), []).append(inst.getBBox())
    gaps = []
    for boxes in columns.values():
        boxes.sort(key=lambda b: b.yMin())
        for lower, upper in zip(boxes, boxes[1:]):
            gaps.append(um(block, upper.yMin() - lower.yMax()))
    report(len(gaps) > 0, f"{len(gaps)} channels found between {rule['macros']}")
    for gap in gaps:
        report(0 <= gap <= rule["max_um"], f"channel {gap:.2f} um at most {rule['max_um']} um")


# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

def pin_edge(box):
    box = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


pins = targets.get("pins", {})
max_layer = tech.findLayer(targets["layers"]["top_signal"]) if "layers" in targets else None

for side, patterns in pins.items():
    for pattern in patterns:
        terms = [t for t in block.getBTerms()
                 if t.getSigType() not in ("POWER", "GROUND") and fnmatch.fnmatch(t.getName(), pattern)]
        report(len(terms) > 0, f"pins {pattern} exist")
        wrong = []
        for term in terms:
            shapes = [box for pin in term.getBPins() for box in pin.getBoxes()]
            if not shapes or not all(side in pin_edge(b) for b in shapes):
                wrong.append(term.getName())
            elif max_layer is not None and any(
                    b.getTechLayer().getRoutingLevel() > max_layer.getRoutingLevel() for b in shapes):
                wrong.append(term.getName() + " (layer)")
        report(not wrong, f"pins {pattern} on the {side} edge"
               + (f": {len(wrong)} misplaced, first {wrong[:3]}" if wrong else ""))

if pins:
    listed = set()
    for patterns in pins.values():
        for term in block.getBTerms():
            if any(fnmatch.fnmatch(term.getName(), p) for p in patterns):
                listed.add(term.getName())
    unlisted = [t.getName() for t in block.getBTerms()
                if t.getSigType() not in ("POWER", "GROUND") and t.getName() not in listed]
    report(not unlisted, f"every signal pin has a side ({len(unlisted)} without)")


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if "layers" in targets:
    layers = targets["layers"]
    setting = block.getMaxRoutingLayer()
    if setting > 0:
        report(setting <= max_layer.getRoutingLevel(),
               f"maximum routing layer {setting} at most {layers['top_signal']}")
    above = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > max_layer.getRoutingLevel():
                above += 1
                break
    report(above == 0, f"no signal wiring above {layers['top_signal']} ({above} nets)")
    if "top_supply" in layers:
        top_supply = tech.findLayer(layers["top_supply"])
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            highest = 0
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getRoutingLevel() > 0:
                        highest = max(highest, layer.getRoutingLevel())
            report(0 < highest <= top_supply.getRoutingLevel(),
                   f"supply {net.getName()} reaches level {highest}, at most {layers['top_supply']}")


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

if "settings" in targets:
    rule = targets["settings"]
    values = {}
    for path in rule["files"]:
        with open(path) as handle:
            for line in handle:
                if ":=" in line and not line.lstrip().startswith("#"):
                    key, value = line.split(":=", 1)
                    values[key.strip()] = value.strip()
    for key, expected in rule.get("equal", {}).items():
        report(values.get(key) == expected, f"setting {key} = {values.get(key)}, expected {expected}")
    for key in rule.get("layers", []):
        named = values.get(key, "").split()
        levels = [tech.findLayer(n).getRoutingLevel() if tech.findLayer(n) else 99 for n in named]
        report(bool(named) and max(levels) <= max_layer.getRoutingLevel(),
               f"setting {key} = {' '.join(named)} within {targets['layers']['top_signal']}")


# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

if "vt" in targets:
    limit = targets["vt"]["max_slvt_pct"]
    slvt = sum(1 for i in logic_cells if i.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / max(1, len(logic_cells))
    report(len(logic_cells) > 0 and share <= limit,
           f"SLVT {slvt} of {len(logic_cells)} cells, {share:.1f}% at most {limit}%")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

if "scan" in targets:
    rule = targets["scan"]
    flops = [i for i in logic_cells if i.getMaster().isSequential()
             and not i.getMaster().getName().startswith(("ICG", "DHL", "DLL"))]
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("SDF")]
    report(len(flops) > 0 and not plain,
           f"{len(flops)} flops, {len(plain)} without scan" + (f", first {plain[:3]}" if plain else ""))
    if rule.get("stitched", False):
        scan_inputs = [t for t in block.getBTerms() if fnmatch.fnmatch(t.getName(), rule["inputs"])]
        report(len(scan_inputs) == rule["chains"],
               f"{len(scan_inputs)} scan inputs, expected {rule['chains']}")
        lengths = []
        for term in scan_inputs:
            length = 0
            net = term.getNet()
            seen = set()
            while net is not None and net.getName() not in seen:
                seen.add(net.getName())
                step = None
                for iterm in net.getITerms():
                    if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDF"):
                        step = iterm.getInst()
                        break
                if step is None:
                    buffered = [i.getInst() for i in net.getITerms()
                                if i.isInputSignal() and i.getInst().getMaster().getName().startswith(("BUF", "HB"))]
                    if not buffered:
                        break
                    net = buffered[0].getFirstOutput().getNet()
                    continue
                length += 1
                output = step.findITerm("QN")
                net = output.getNet() if output is not None else None
            lengths.append(length)
        report(sum(lengths) == len(flops), f"chains hold {sum(lengths)} of {len(flops)} flops")
        if lengths:
            report(max(lengths) <= rule["max_length"],
                   f"longest chain {max(lengths)} at most {rule['max_length']}")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

print(f"targets: {len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures or not passes else 0)
