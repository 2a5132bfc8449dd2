"""Clock trunks on M6 and M7: scratch database for their route, and the merge back.

The detailed router takes M4 and M5 for short jogs on the trunks wherever a rail stack's M6
pads sit near the trunk's track, and it has no way to keep one net's layers apart from
another's. So the trunks are routed alone on a scratch copy of the routed database, where
every other signal net is taken out, apart from its shapes near a trunk pin, and M2 to M5
are blocked outside a small window around each trunk pin. The trunk wires are then copied
back into the routed database, and the nets that they now crowd are routed again.

The steps, by TRUNK_STEP:
  prepare  the scratch database TRUNK_SCRATCH from the routed TRUNK_SOURCE
  merge    TRUNK_SOURCE with the trunk wires of TRUNK_ROUTED, each trunk held as a special
           net of fixed shapes, as TRUNK_HELD, and the nets too close to a trunk listed
  release  TRUNK_REPAIRED with the trunks made ordinary nets again, connected as in
           TRUNK_SOURCE and given their wires from TRUNK_ROUTED, as TRUNK_RESULT
  rehold   TRUNK_RESULT with the trunks held again, widened near the markers of
           TRUNK_MARKERS between a trunk and another net, as TRUNK_HELD, and those nets listed
  markers  no marker of TRUNK_MARKERS between a trunk of TRUNK_CHECKED and another net
  connect  every signal net of TRUNK_CHECKED joined into one piece with all its pins
"""

import os

import odb

PORTS = ("core_clk", "fabric_clk")
TRUNK_LAYERS = ("M6", "M7")
BLOCKED_LAYERS = ("M2", "M3", "M4", "M5")
# Every other net's shapes near a trunk pin stay as obstructions on the pin layers. Its
# wire on M6 and M7 is left out: as obstructions there it held the trunks in 176 markers
# that the route could not clear, some against the supply. A net that a trunk now crosses
# is routed again in the repair.
PIN_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


# Trunk nets
# The clock nets above the leaf buffers, found as scripts/clock_report.tcl finds them: the
# tree from each clock port through buffers, inverters and clock gates, less every net that
# drives a register or an SRAM.
def tree_nets(net, found):
    if net.getName() in found:
        return
    found[net.getName()] = net
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() or inst.isBlock():
            continue
        master = inst.getMaster().getName()
        if master.startswith(("BUF", "INV")):
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    tree_nets(out.getNet(), found)
        elif master.startswith("ICG") and iterm.getMTerm().getName() == "CLK":
            tree_nets(inst.findITerm("GCLK").getNet(), found)


def trunk_nets(block):
    found = {}
    for port in PORTS:
        tree_nets(block.findBTerm(port).getNet(), found)
    trunks = {}
    for name, net in found.items():
        leaf = False
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isOutputSignal() and (inst.isBlock() or "DF" in inst.getMaster().getName()):
                leaf = True
        if not leaf:
            trunks[name] = net
    return trunks


# Wire shapes
# Paths are taken at their rule's width and extended by half of it at both ends, a little
# more than the wire where an end has its own extension.
def wire_shapes(wire, grouped=False):
    pieces = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = 0
    last = None
    virtual = False
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            virtual = opcode == odb.dbWireDecoder.VWIRE
            last = None
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None and not virtual:
                half = width // 2
                x1, x2 = sorted((last[0], point[0]))
                y1, y2 = sorted((last[1], point[1]))
                pieces.append([(layer.getName(), x1 - half, y1 - half, x2 + half, y2 + half)])
            last = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            x, y = decoder.getPoint()[:2]
            pieces.append([(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                            x + box.xMax(), y + box.yMax())
                           for box in via.getBoxes() if box.getTechLayer() is not None])
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = (x, y)
        elif opcode == odb.dbWireDecoder.RECT:
            at = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(at + index) for index in range(4))
            pieces.append([(decoder.getLayer().getName(), last[0] + dx1, last[1] + dy1,
                            last[0] + dx2, last[1] + dy2)])
    if grouped:
        return pieces
    return [shape for piece in pieces for shape in piece]


def overlaps(box, others):
    x1, y1, x2, y2 = box
    for ox1, oy1, ox2, oy2 in others:
        if x1 < ox2 and ox1 < x2 and y1 < oy2 and oy1 < y2:
            return True
    return False


def prepare(source, scratch, margin_um):
    db, block = load(source)
    tech = db.getTech()
    margin = round(margin_um * block.getDbUnitsPerMicron())
    trunks = trunk_nets(block)

    # Pin windows
    # Each shape of a trunk pin opens its own window, so that a stub can run only over the
    # pin. A window over a whole pin's outline let the router run up to 1.6 um of M2 and M4
    # along the fingers of a wide output pin.
    windows = []
    for net in trunks.values():
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                windows.append((rect.xMin() - margin, rect.yMin() - margin,
                                rect.xMax() + margin, rect.yMax() + margin))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    windows.append((box.xMin() - margin, box.yMin() - margin,
                                    box.xMax() + margin, box.yMax() + margin))
    # Shapes within this reach of a window stay as obstructions on the pin layers.
    reach = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin) for x1, y1, x2, y2 in windows]
    grid = {}
    cell = 5000
    for index, (x1, y1, x2, y2) in enumerate(reach):
        for gx in range(x1 // cell, x2 // cell + 1):
            for gy in range(y1 // cell, y2 // cell + 1):
                grid.setdefault((gx, gy), []).append(reach[index])

    def near_window(x1, y1, x2, y2):
        candidates = []
        for gx in range(x1 // cell, x2 // cell + 1):
            for gy in range(y1 // cell, y2 // cell + 1):
                candidates.extend(grid.get((gx, gy), ()))
        return overlaps((x1, y1, x2, y2), candidates)

    # Other nets to obstructions
    obstructions = 0
    other_nets = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in trunks:
            continue
        other_nets.append(net)
        shapes = []
        wire = net.getWire()
        if wire is not None:
            shapes.extend(wire_shapes(wire))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(),
                                   box.xMax(), box.yMax()))
        for layer_name, x1, y1, x2, y2 in shapes:
            if layer_name in PIN_LAYERS and near_window(x1, y1, x2, y2):
                odb.dbObstruction_create(block, tech.findLayer(layer_name), x1, y1, x2, y2)
                obstructions += 1
    for net in other_nets:
        odb.dbNet_destroy(net)

    # Trunks unrouted
    for net in trunks.values():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())

    # Pin layers blocked outside the windows
    die = block.getDieArea()
    open_area = odb.orSets([odb.newSetFromRect(*window) for window in windows])
    blocked = odb.subtractSet(odb.newSetFromRect(die.xMin(), die.yMin(), die.xMax(), die.yMax()), open_area)
    blockages = 0
    for layer_name in BLOCKED_LAYERS:
        for rect in odb.getRectangles(blocked):
            odb.dbObstruction_create(block, tech.findLayer(layer_name),
                                     rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            blockages += 1

    odb.write_db(db, scratch)
    print(f"trunk nets {len(trunks)}, pin windows {len(windows)}, other nets {len(other_nets)} "
          f"as {obstructions} obstructions, {blockages} blockage rectangles on "
          f"{', '.join(BLOCKED_LAYERS)}")


# Merge
# The wire of each trunk net is decoded from the routed scratch database and encoded again
# in the source database, with layers, vias, rules and terminals found by name.
def copy_wire(source_wire, target_net, target_block):
    tech = target_block.getDb().getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    path = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            # The path starts at its first point or rule, since either may follow.
            path = (opcode, tech.findLayer(decoder.getLayer().getName()), decoder.getWireType(),
                    decoder.getJunctionValue() if opcode != odb.dbWireDecoder.PATH else None)
            peek = decoder.peek()
            if peek == odb.dbWireDecoder.RULE:
                continue
            start_path(encoder, path, None)
        elif opcode == odb.dbWireDecoder.RULE:
            source_rule = decoder.getRule()
            rule = target_block.findNonDefaultRule(source_rule.getNonDefaultRule().getName())
            layer_rule = rule.getLayerRule(path[1])
            start_path(encoder, path, layer_rule)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            via = target_block.findVia(decoder.getVia().getName())
            if via is None:
                raise RuntimeError(f"via {decoder.getVia().getName()} is not in the target block")
            encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            at = decoder.getJunctionId()
            encoder.addRect(*(source_wire.getData(at + index) for index in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            target = target_block.findITerm(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
            encoder.addITerm(target)
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
    encoder.end()


def start_path(encoder, path, layer_rule):
    opcode, layer, wire_type, junction = path
    if opcode == odb.dbWireDecoder.PATH:
        if layer_rule is None:
            encoder.newPath(layer, wire_type)
        else:
            encoder.newPath(layer, wire_type, layer_rule)
    elif opcode == odb.dbWireDecoder.JUNCTION:
        if layer_rule is None:
            encoder.newPath(junction, layer, wire_type)
        else:
            encoder.newPath(junction, layer, wire_type, layer_rule)
    elif opcode == odb.dbWireDecoder.SHORT:
        if layer_rule is None:
            encoder.newPathShort(junction, layer, wire_type)
        else:
            encoder.newPathShort(junction, layer, wire_type, layer_rule)
    else:
        if layer_rule is None:
            encoder.newPathVirtualWire(junction, layer, wire_type)
        else:
            encoder.newPathVirtualWire(junction, layer, wire_type, layer_rule)


# Conflicts
# Where a trunk could not keep clear of another net's wire on the scratch copy, the scratch
# route ends with a marker there. The trunk keeps its route, and every net with a shape
# closer to a trunk shape than the layer's spacing is listed, to be routed again around it.
# The reach is the wide-wire spacing on M6 and M7 with the end-of-line keep-out, and on
# the lower layers the corner and end-of-line rules (40 to 48 nm), which a spacing of the
# layer's minimum alone missed at 26 trunk stubs.
CONFLICT_LAYERS = ("M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7")
REACH = {"M6": 80, "V6": 80, "M7": 80}
LOWER_REACH = 60


def conflicting_nets(block, trunks):
    spacing = {name: REACH.get(name, LOWER_REACH) for name in CONFLICT_LAYERS}
    cell = 2000
    grid = {}
    for net in trunks.values():
        for layer_name, x1, y1, x2, y2 in wire_shapes(net.getWire()):
            if layer_name not in CONFLICT_LAYERS:
                continue
            space = spacing[layer_name]
            box = (x1 - space, y1 - space, x2 + space, y2 + space)
            for gx in range(box[0] // cell, box[2] // cell + 1):
                for gy in range(box[1] // cell, box[3] // cell + 1):
                    grid.setdefault((layer_name, gx, gy), []).append(box)
    found = []
    for net in block.getNets():
        if net.getName() in trunks or net.getWire() is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer_name, x1, y1, x2, y2 in wire_shapes(net.getWire()):
            if layer_name not in CONFLICT_LAYERS:
                continue
            candidates = []
            for gx in range(x1 // cell, x2 // cell + 1):
                for gy in range(y1 // cell, y2 // cell + 1):
                    candidates.extend(grid.get((layer_name, gx, gy), ()))
            if overlaps((x1, y1, x2, y2), candidates):
                found.append(net.getName())
                break
    return found


def copy_trunks(block, routed_block, routed, only_held=False):
    trunks = trunk_nets(block)
    if only_held:
        trunks = held_nets(trunks)
    for via in routed_block.getVias():
        if block.findVia(via.getName()) is None:
            raise RuntimeError(f"the scratch route made via {via.getName()}, which the source lacks")
    for name, net in sorted(trunks.items()):
        routed_net = routed_block.findNet(name)
        if routed_net is None or routed_net.getWire() is None:
            raise RuntimeError(f"trunk net {name} has no route in {routed}")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        copy_wire(routed_net.getWire(), net, block)
    return trunks


# Held trunks
# The detailed router keeps only the LEF's narrow spacing to a wide wire of an ordinary net
# that it leaves in place, and it rips up parts of such a wire and leaves opens. Held as a
# special net of fixed shapes, a trunk keeps its full spacing and is never touched. Only
# the nets with the trunk rule are held, since the clock port nets have normal width. Their
# pins are disconnected while they are held, because the router crashed while it wrote the
# access points of a special net's pins (in dbITerm::setAccessPoint).
def held_nets(trunks):
    return {name: net for name, net in trunks.items() if net.getNonDefaultRule() is not None}


# Corner faults at the stubs
# The router applies no corner spacing between a special shape and a wire, so the repair
# left 7 faults of M2.S.6 and M3.S.6 (10 to 20 nm) between trunk stubs and rerouted nets.
# The router's own check finds them once the trunks are ordinary wires again. The trunks
# are then held once more, each held shape near such a marker is widened by its layer's
# corner spacing, and the other net is routed again: the router's spacing to the wider
# shape keeps every corner of the new wire that far from the real one. Widening every
# stub in the first repair instead left 941 markers after the router's second pass (257
# without), most on M4 and M5, and took the access points of neighbouring pins (DRT-1231).
# The widening stops at the layer's spacing from the supply and from other
# trunks, where no wire can go anyway, and the release brings back the real shapes.
CORNER_SPACING = {"M2": 0.020, "M3": 0.020, "M4": 0.040, "M5": 0.040}
MARKER_REACH = 0.1


def trunk_markers(block, trunks, path):
    dbu = block.getDbUnitsPerMicron()
    faults = []
    others = set()
    names = []
    with open(path) as stream:
        for line in stream:
            if line.strip().startswith("srcs:"):
                names = [word[4:] for word in line.split() if word.startswith("net:")]
            bbox = line.strip().split()
            if bbox[:2] != ["bbox", "="]:
                continue
            trunk_names = [name for name in names if name in trunks]
            other_names = [name for name in names if name not in trunks and name not in ("VDD", "VSS")]
            if trunk_names and other_names:
                x1, y1, x2, y2 = (round(float(word.strip("(),")) * dbu) for word in bbox[2:4] + bbox[5:7])
                faults.append((bbox[-1], x1, y1, x2, y2))
                others.update(other_names)
            names = []
    return faults, sorted(others)


def widen_held(block, nets, faults):
    tech = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    shapes = {name: wire_shapes(net.getWire()) for name, net in nets.items()}
    reach = round(MARKER_REACH * dbu)
    near = [(layer_name, (x1 - reach, y1 - reach, x2 + reach, y2 + reach))
            for layer_name, x1, y1, x2, y2 in faults]

    # Fixed shapes of other nets, by layer
    cell = 2000
    fixed = {}

    def add_fixed(owner, layer_name, box):
        if layer_name not in CORNER_SPACING:
            return
        for gx in range(box[0] // cell, box[2] // cell + 1):
            for gy in range(box[1] // cell, box[3] // cell + 1):
                fixed.setdefault((layer_name, gx, gy), []).append((owner, box))

    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for box in via.getBoxes():
                        if box.getTechLayer() is not None:
                            add_fixed(net.getName(), box.getTechLayer().getName(),
                                      (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                else:
                    add_fixed(net.getName(), sbox.getTechLayer().getName(),
                              (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    for name, net_shapes in shapes.items():
        for layer_name, *box in net_shapes:
            add_fixed(name, layer_name, tuple(box))

    widened = {}
    count = 0
    for name, net_shapes in shapes.items():
        result = []
        for layer_name, x1, y1, x2, y2 in net_shapes:
            if layer_name not in CORNER_SPACING or not overlaps(
                    (x1, y1, x2, y2), [box for fault_layer, box in near if fault_layer == layer_name]):
                result.append((layer_name, x1, y1, x2, y2))
                continue
            grow = round(CORNER_SPACING[layer_name] * dbu)
            spacing = tech.findLayer(layer_name).getSpacing()
            wide = (x1 - grow, y1 - grow, x2 + grow, y2 + grow)
            around = (wide[0] - spacing, wide[1] - spacing, wide[2] + spacing, wide[3] + spacing)
            keepouts = []
            for gx in range(around[0] // cell, around[2] // cell + 1):
                for gy in range(around[1] // cell, around[3] // cell + 1):
                    for owner, (ox1, oy1, ox2, oy2) in fixed.get((layer_name, gx, gy), ()):
                        if owner != name and overlaps(around, [(ox1, oy1, ox2, oy2)]):
                            keepouts.append((ox1 - spacing, oy1 - spacing, ox2 + spacing, oy2 + spacing))
            count += 1
            pieces = [wide]
            for keepout in keepouts:
                pieces = [piece for box in pieces for piece in subtract(box, keepout)]
            if pieces != [wide]:
                result.append((layer_name, x1, y1, x2, y2))
            result.extend((layer_name, *piece) for piece in pieces)
        widened[name] = result
    return widened, count


def rehold(result, markers, reheld):
    db, block = load(result)
    trunks = trunk_nets(block)
    nets = held_nets(trunks)
    faults, others = trunk_markers(block, trunks, markers)
    with open(reheld + ".conflicts", "w") as stream:
        stream.write("".join(name + "\n" for name in others))
    widened, count = widen_held(block, nets, faults)
    hold(block, nets, widened)
    odb.write_db(db, reheld)
    print(f"markers between a trunk and another net: {len(faults)}, held shapes widened: {count}, "
          f"nets to route again: {len(others)}")


def no_markers(checked, markers):
    db, block = load(checked)
    faults, others = trunk_markers(block, trunk_nets(block), markers)
    for layer_name, x1, y1, x2, y2 in faults:
        print(f"marker between a trunk and another net on {layer_name} at {x1} {y1} {x2} {y2}")
    print(f"markers between a trunk and another net: {len(faults)} ({', '.join(others)})")
    if faults:
        raise SystemExit(1)


def subtract(box, cut):
    x1, y1, x2, y2 = box
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [box]
    pieces = []
    if cy1 > y1:
        pieces.append((x1, y1, x2, cy1))
    if cy2 < y2:
        pieces.append((x1, cy2, x2, y2))
    low, high = max(y1, cy1), min(y2, cy2)
    if cx1 > x1:
        pieces.append((x1, low, cx1, high))
    if cx2 < x2:
        pieces.append((cx2, low, x2, high))
    return pieces


def merge(source, routed, held):
    db, block = load(source)
    routed_db, routed_block = load(routed)
    trunks = copy_trunks(block, routed_block, routed)
    conflicts = conflicting_nets(block, trunks)
    with open(held + ".conflicts", "w") as stream:
        stream.write("".join(name + "\n" for name in conflicts))
    nets = held_nets(trunks)
    hold(block, nets, {name: wire_shapes(net.getWire()) for name, net in nets.items()})
    odb.write_db(db, held)
    print(f"trunk wires copied: {len(trunks)}, held: {len(nets)}, "
          f"nets to route again around them: {len(conflicts)}")


def hold(block, nets, shapes):
    tech = block.getDb().getTech()
    for name, net in nets.items():
        odb.dbWire_destroy(net.getWire())
        # The router takes a special net with guides for one to route, and stops (DRT-0218).
        net.clearGuides()
        for iterm in list(net.getITerms()):
            iterm.disconnect()
        net.setSpecial()
        swire = odb.dbSWire_create(net, "ROUTED")
        for layer_name, x1, y1, x2, y2 in shapes[name]:
            odb.dbSBox_create(swire, tech.findLayer(layer_name), x1, y1, x2, y2, "NONE")


def release(source, repaired, routed, result):
    source_db, source_block = load(source)
    db, block = load(repaired)
    routed_db, routed_block = load(routed)
    for name, source_net in held_nets(trunk_nets(source_block)).items():
        net = block.findNet(name)
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        for source_iterm in source_net.getITerms():
            iterm = block.findITerm(f"{source_iterm.getInst().getName()}/{source_iterm.getMTerm().getName()}")
            if iterm.getNet() is not None:
                raise RuntimeError(f"pin {iterm.getName()} of held net {name} was connected again")
            iterm.connect(net)
    # The port nets were never held and keep the wires of the repair.
    trunks = copy_trunks(block, routed_block, routed, only_held=True)
    odb.write_db(db, result)
    print(f"trunk wires released: {len(trunks)}")


# Connectivity
# The router's own count of unrouted nets misses an open inside a routed net, which is how
# four trunks came out of one trial round. Every shape of a net's wire, each via as one
# piece, and every pin must join into one group.
def open_nets(block):
    opens = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = []
        for iterm in net.getITerms():
            pins.append([(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                         for layer, rect in iterm.getGeometries()])
        for bterm in net.getBTerms():
            pins.append([(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                         for bpin in bterm.getBPins() for box in bpin.getBoxes()])
        if len(pins) < 2:
            continue
        if net.getWire() is None:
            opens.append((net.getName(), len(pins)))
            continue
        pieces = wire_shapes(net.getWire(), grouped=True) + pins
        groups = count_groups(pieces)
        if groups > 1:
            opens.append((net.getName(), groups))
    return opens


def count_groups(pieces):
    parent = list(range(len(pieces)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    cell = 1000
    grid = {}
    for index, piece in enumerate(pieces):
        for layer_name, x1, y1, x2, y2 in piece:
            for gx in range(x1 // cell, x2 // cell + 1):
                for gy in range(y1 // cell, y2 // cell + 1):
                    for other, (ox1, oy1, ox2, oy2) in grid.get((layer_name, gx, gy), ()):
                        if x1 <= ox2 and ox1 <= x2 and y1 <= oy2 and oy1 <= y2:
                            parent[find(other)] = find(index)
                    grid.setdefault((layer_name, gx, gy), []).append((index, (x1, y1, x2, y2)))
    return len({find(index) for index in range(len(pieces))})


def connect(path):
    db, block = load(path)
    opens = open_nets(block)
    for name, groups in opens:
        print(f"open net {name}: {groups} separate groups of wire and pins")
    print(f"nets with an open: {len(opens)}")
    if opens:
        raise SystemExit(1)


if __name__ == "__main__":
    step = os.environ["TRUNK_STEP"]
    if step == "prepare":
        prepare(os.environ["TRUNK_SOURCE"], os.environ["TRUNK_SCRATCH"], float(os.environ["TRUNK_MARGIN"]))
    elif step == "merge":
        merge(os.environ["TRUNK_SOURCE"], os.environ["TRUNK_ROUTED"], os.environ["TRUNK_HELD"])
    elif step == "rehold":
        rehold(os.environ["TRUNK_RESULT"], os.environ["TRUNK_MARKERS"], os.environ["TRUNK_HELD"])
    elif step == "markers":
        no_markers(os.environ["TRUNK_CHECKED"], os.environ["TRUNK_MARKERS"])
    elif step == "connect":
        connect(os.environ["TRUNK_CHECKED"])
    elif step == "release":
        release(os.environ["TRUNK_SOURCE"], os.environ["TRUNK_REPAIRED"], os.environ["TRUNK_ROUTED"],
                os.environ["TRUNK_RESULT"])
    else:
        raise SystemExit(f"unknown step {step}")
