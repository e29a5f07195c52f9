import os
import sys
from collections import Counter

import odb

# WIRE OPCODES
# Raw codes of the wire encoding (dbWireOpcode.h). RECT patches are read
# from the raw data, because dbWirePathItr skips them and the Python binding
# of dbWireDecoder.getRect cannot return its four offsets.
OPCODE_MASK = 0x1F
EXIT_TOP = 0x80
BLOCK_RULE = 0x80
PATH, SHORT, JUNCTION, RULE, X, Y = 0, 1, 2, 3, 4, 5
VIA, TECH_VIA, ITERM, BTERM = 7, 8, 9, 10
VWIRE, RECT = 13, 14


def fail(message):
    print(f"eco_route: FAIL {message}", flush=True)
    sys.exit(1)


def read_database(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def read_net_list(block):
    path = os.environ["FTNR_ECO_NETS"]
    if not os.path.isfile(path):
        fail(f"no net list {path}")
    names = []
    with open(path) as lines:
        for line in lines:
            name = line.strip()
            if name and name not in names:
                names.append(name)
    if not names:
        fail(f"the net list {path} is empty")
    for name in names:
        net = block.findNet(name)
        if net is None:
            fail(f"listed net {name} is not in the database")
        if net.isSpecial():
            fail(f"listed net {name} is a special net")
    return names


def term_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


def report(lines):
    with open(os.path.join(os.environ["FTNR_REPORTS"], "eco_route.txt"), "a") as out:
        for line in lines:
            out.write(line + "\n")
            print(line, flush=True)


# SHAPES OF A WIRE
def patches(wire):
    block = wire.getBlock()
    tech = block.getDb().getTech()
    points = []
    x = y = 0
    layer = None
    result = []
    length = wire.length()
    index = 0
    while index < length:
        opcode = wire.getOpcode(index)
        kind = opcode & OPCODE_MASK
        data = wire.getData(index)
        if kind == PATH:
            layer = odb.dbTechLayer.getTechLayer(tech, data)
        elif kind in (SHORT, VWIRE):
            layer = odb.dbTechLayer.getTechLayer(tech, data)
            x, y = points[wire.getData(index + 1)][:2]
        elif kind == JUNCTION:
            x, y, layer = points[data]
        elif kind == X:
            x = data
        elif kind == Y:
            y = data
        elif kind in (VIA, TECH_VIA):
            via = (odb.dbVia.getVia(block, data) if kind == VIA
                   else odb.dbTechVia.getTechVia(tech, data))
            layer = via.getTopLayer() if opcode & EXIT_TOP else via.getBottomLayer()
        elif kind == RECT:
            offsets = [data] + [wire.getData(index + k) for k in (1, 2, 3)]
            result.append((layer, offsets, (x + offsets[0], y + offsets[1],
                                            x + offsets[2], y + offsets[3])))
            points.extend([(x, y, layer)] * 4)
            index += 4
            continue
        points.append((x, y, layer))
        index += 1
    return result


def shapes(wire):
    result = []
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                result.append(("via", via, (x, y)))
            else:
                box = shape.getBox()
                result.append(("wire", shape.getTechLayer(),
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for layer, offsets, box in patches(wire):
        result.append(("patch", layer, box))
    return result


def swire_keys(net):
    keys = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                keys.append((swire.getWireType(), box.getWireShapeType(), "via",
                             via.getName(), tuple(box.getViaXY())))
            else:
                keys.append((swire.getWireType(), box.getWireShapeType(),
                             box.getTechLayer().getName(), box.getDirection(),
                             (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return sorted(keys)


# Opcodes and operands of a wire, with ids replaced by names so that wires of
# two databases can be compared exactly.
def wire_code(wire):
    if wire is None:
        return []
    block = wire.getBlock()
    tech = block.getDb().getTech()
    code = []
    for index in range(wire.length()):
        opcode = wire.getOpcode(index)
        kind = opcode & OPCODE_MASK
        data = wire.getData(index)
        if kind in (PATH, SHORT, VWIRE):
            data = odb.dbTechLayer.getTechLayer(tech, data).getName()
        elif kind == VIA:
            data = odb.dbVia.getVia(block, data).getName()
        elif kind == TECH_VIA:
            data = odb.dbTechVia.getTechVia(tech, data).getName()
        elif kind == ITERM:
            iterm = odb.dbITerm.getITerm(block, data)
            data = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
        elif kind == BTERM:
            data = odb.dbBTerm.getBTerm(block, data).getName()
        elif kind == RULE:
            owner = block if opcode & BLOCK_RULE else tech
            rule = odb.dbTechLayerRule.getTechLayerRule(owner, data)
            data = rule.getNonDefaultRule().getName() + "/" + rule.getLayer().getName()
        code.append((opcode, data))
    return code


# HELD NETS AS SPECIAL WIRING
# Every routed net outside the list becomes a special net whose shapes are
# fixed special wires, so the router sees them as obstructions and can
# neither rip them up nor move them.
def hold():
    database = read_database(os.environ["FTNR_INPUT"])
    block = database.getChip().getBlock()
    listed = set(read_net_list(block))

    unrouted = []
    cleared = []
    for name in sorted(listed):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
            cleared.append(name)

    held = 0
    held_shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in listed:
            continue
        wire = net.getWire()
        if wire is None:
            if term_count(net) > 1:
                unrouted.append(net.getName())
            net.setSpecial()
            continue
        items = shapes(wire)
        swire = odb.dbSWire.create(net, "FIXED")
        for kind, item, place in items:
            if kind == "via":
                odb.dbSBox.create(swire, item, place[0], place[1], "NONE")
            else:
                odb.dbSBox.create(swire, item, *place, "NONE")
        odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
        held_shapes += len(items)

    # An unlisted net without wire but with pins to join means the list
    # misses a changed net.
    if unrouted:
        fail(f"{len(unrouted)} nets outside the list have no wiring: {' '.join(unrouted[:20])}")

    odb.write_def(block, os.path.join(os.environ["FTNR_ECO_SCRATCH"], "held.def"))
    report([f"nets listed {len(listed)}",
            f"listed nets whose wiring was still present {len(cleared)}",
            f"held nets {held}, shapes {held_shapes}"])


# WIRE COPY BETWEEN DATABASES
def copy_wire(source, net):
    block = net.getBlock()
    tech = block.getDb().getTech()
    offsets = iter([offsets for layer, offsets, box in patches(source)])
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}

    def layer_of():
        return tech.findLayer(decoder.getLayer().getName())

    def rule_of():
        if decoder.peek() != odb.dbWireDecoder.RULE:
            return None
        decoder.next()
        rule = decoder.getRule()
        name = rule.getNonDefaultRule().getName()
        owner = block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
        if owner is None:
            fail(f"no non-default rule {name} for net {net.getName()}")
        return owner.getLayerRule(tech.findLayer(rule.getLayer().getName()))

    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = layer_of()
            wire_type = decoder.getWireType()
            rule = rule_of()
            if rule is None:
                encoder.newPath(layer, wire_type)
            else:
                encoder.newPath(layer, wire_type, rule)
        elif opcode == odb.dbWireDecoder.JUNCTION:
            junction = junctions[decoder.getJunctionValue()]
            wire_type = decoder.getWireType()
            rule = rule_of()
            if rule is None:
                encoder.newPath(junction, wire_type)
            else:
                encoder.newPath(junction, wire_type, rule)
        elif opcode in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            fail(f"net {net.getName()}: short or virtual wire in the routed wiring")
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension, 0)
        elif opcode == odb.dbWireDecoder.VIA:
            name = decoder.getVia().getName()
            via = block.findVia(name) or odb.dbVia.copy(block, decoder.getVia())
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*next(offsets))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            fail(f"net {net.getName()}: width rule outside a path")
    encoder.end()
    return wire


# CONNECTIVITY OF A ROUTED NET
# Shapes that touch on one layer are joined, and a via joins its own layers.
# The net is open when its pins end up in more than one group.
def pin_boxes(net):
    pins = []
    for iterm in net.getITerms():
        boxes = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                 for layer, rect in iterm.getGeometries()]
        pins.append((iterm.getInst().getName() + "/" + iterm.getMTerm().getName(), boxes))
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(),
                              (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        pins.append((bterm.getName(), boxes))
    return pins


def touch(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def open_pins(net):
    groups = []
    for kind, item, place in shapes(net.getWire()):
        if kind == "via":
            groups.append([(box.getTechLayer().getName(),
                            (box.xMin() + place[0], box.yMin() + place[1],
                             box.xMax() + place[0], box.yMax() + place[1]))
                           for box in item.getBoxes()])
        else:
            groups.append([(item.getName(), place)])
    pins = pin_boxes(net)
    groups.extend(boxes for name, boxes in pins)
    parent = list(range(len(groups)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(groups)):
        for second in range(first + 1, len(groups)):
            if root(first) == root(second):
                continue
            if any(layer == other_layer and touch(rect, other_rect)
                   for layer, rect in groups[first] for other_layer, other_rect in groups[second]):
                parent[root(first)] = root(second)
    pin_start = len(groups) - len(pins)
    roots = Counter(root(pin_start + k) for k in range(len(pins)))
    if len(roots) <= 1:
        return []
    main = roots.most_common(1)[0][0]
    return [pins[k][0] for k in range(len(pins)) if root(pin_start + k) != main]


# DATABASE CONTENTS OUTSIDE THE WIRING
def inst_keys(block):
    keys = {}
    for inst in block.getInsts():
        keys[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()),
                                inst.getOrient(), inst.getPlacementStatus(),
                                inst.isDoNotTouch())
    return keys


def net_keys(net):
    rule = net.getNonDefaultRule()
    guides = sorted((guide.getLayer().getName(), guide.getBox().xMin(), guide.getBox().yMin(),
                     guide.getBox().xMax(), guide.getBox().yMax()) for guide in net.getGuides())
    return (net.getSigType(), net.getWireType(), net.isSpecial(), net.isDoNotTouch(),
            rule.getName() if rule else None, guides,
            sorted(iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
                   for iterm in net.getITerms()),
            sorted(bterm.getName() for bterm in net.getBTerms()))


def block_keys(block):
    rows = sorted((row.getName(), row.getSite().getName(), tuple(row.getOrigin()),
                   row.getOrient(), row.getSiteCount(), row.getSpacing())
                  for row in block.getRows())
    blockages = sorted((box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                        blockage.isSoft(), blockage.getMaxDensity())
                       for blockage in block.getBlockages()
                       for box in [blockage.getBBox()])
    obstructions = sorted((box.getTechLayer().getName() if box.getTechLayer() else "",
                           box.xMin(), box.yMin(), box.xMax(), box.yMax())
                          for obstruction in block.getObstructions()
                          for box in [obstruction.getBBox()])
    rules = sorted(rule.getName() for rule in block.getNonDefaultRules())
    regions = sorted(region.getName() for region in block.getRegions())
    groups = sorted(group.getName() for group in block.getGroups())
    pins = sorted((bterm.getName(), bterm.getIoType(), bterm.getSigType(),
                   tuple(sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(),
                                 box.xMax(), box.yMax())
                                for bpin in bterm.getBPins() for box in bpin.getBoxes())))
                  for bterm in block.getBTerms())
    die = block.getDieArea()
    core = block.getCoreArea()
    return {"rows": rows, "placement blockages": blockages, "routing obstructions": obstructions,
            "non-default rules": rules, "regions": regions, "groups": groups, "pins": pins,
            "outline": ((die.xMin(), die.yMin(), die.xMax(), die.yMax()),
                        (core.xMin(), core.yMin(), core.xMax(), core.yMax()))}


def other_nets_changed(reference, output, listed):
    changed = []
    output_nets = {net.getName(): net for net in output.getNets()}
    for net in reference.getNets():
        name = net.getName()
        if name in listed:
            continue
        other = output_nets.pop(name, None)
        if (other is None or net_keys(net) != net_keys(other)
                or wire_code(net.getWire()) != wire_code(other.getWire())
                or swire_keys(net) != swire_keys(other)):
            changed.append(name)
    changed.extend(name for name in output_nets if name not in listed)
    return changed


# SPLICE
# The routed wiring of the listed nets is copied into the input database
# itself, so that nothing else in it passes through DEF.
def splice():
    routed = read_database(os.path.join(os.environ["FTNR_ECO_SCRATCH"], "routed.odb"))
    routed_block = routed.getChip().getBlock()
    database = read_database(os.environ["FTNR_INPUT"])
    block = database.getChip().getBlock()
    listed = read_net_list(block)
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()

    # held wiring as the router saw it
    reference = read_database(os.environ["FTNR_INPUT"]).getChip().getBlock()
    misread = 0
    for net in reference.getNets():
        if net.isSpecial() or net.getName() in listed or net.getWire() is None:
            continue
        expected = sorted((item.getName(), tuple(place)) for kind, item, place in shapes(net.getWire()))
        seen = []
        for swire in routed_block.findNet(net.getName()).getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    seen.append((via.getName(), tuple(box.getViaXY())))
                else:
                    seen.append((box.getTechLayer().getName(),
                                 (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        if sorted(seen) != expected:
            misread += 1
    if misread:
        fail(f"{misread} held nets reached the router with other shapes than in the input")

    # copy
    lengths = Counter()
    vias = Counter()
    patch_count = Counter()
    unrouted = []
    for name in listed:
        net = block.findNet(name)
        source = routed_block.findNet(name).getWire()
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        if source is None:
            if term_count(net) > 1:
                unrouted.append(name)
            continue
        copy_wire(source, net)
        net.clearGuides()
        for guide in routed_block.findNet(name).getGuides():
            via_layer = guide.getViaLayer()
            created = odb.dbGuide.create(net, tech.findLayer(guide.getLayer().getName()),
                                         tech.findLayer(via_layer.getName()) if via_layer else None,
                                         guide.getBox(), guide.isCongested())
            created.setIsConnectedToTerm(guide.isConnectedToTerm())
            created.setIsJumper(guide.isJumper())
        for kind, item, place in shapes(source):
            if kind == "via":
                vias[item.getBottomLayer().getName() + "-" + item.getTopLayer().getName()] += 1
            elif kind == "patch":
                patch_count[item.getName()] += 1
            else:
                width = min(place[2] - place[0], place[3] - place[1])
                lengths[item.getName()] += max(place[2] - place[0], place[3] - place[1]) - width
    if unrouted:
        fail(f"{len(unrouted)} listed nets left without wiring: {' '.join(unrouted[:20])}")
    odb.write_db(database, os.environ["FTNR_OUTPUT"])

    # CHECKS ON THE WRITTEN DATABASE
    output = read_database(os.environ["FTNR_OUTPUT"]).getChip().getBlock()
    problems = []

    copied = [name for name in listed
              if wire_code(output.findNet(name).getWire())
              != wire_code(routed_block.findNet(name).getWire())]
    if copied:
        problems.append(f"{len(copied)} listed nets differ from the routed wiring: {' '.join(copied[:20])}")

    opens = {}
    for name in listed:
        net = output.findNet(name)
        if net.getWire() is not None:
            pins = open_pins(net)
            if pins:
                opens[name] = pins
    if opens:
        problems.append(f"{len(opens)} listed nets are open: "
                        + "; ".join(f"{name} at {' '.join(pins)}" for name, pins in list(opens.items())[:20]))

    changed = other_nets_changed(reference, output, listed)
    if changed:
        problems.append(f"{len(changed)} other nets changed: {' '.join(changed[:20])}")

    reference_insts = inst_keys(reference)
    output_insts = inst_keys(output)
    moved = [name for name in set(reference_insts) | set(output_insts)
             if reference_insts.get(name) != output_insts.get(name)]
    if moved:
        problems.append(f"{len(moved)} instances changed: {' '.join(sorted(moved)[:20])}")

    reference_contents = block_keys(reference)
    output_contents = block_keys(output)
    for section in reference_contents:
        if reference_contents[section] != output_contents[section]:
            problems.append(f"{section} changed")

    # REPORT
    lines = [f"nets routed {sum(1 for name in listed if output.findNet(name).getWire())}",
             "new wiring, center-line length per layer (um):"]
    for layer in sorted(lengths, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99):
        lines.append(f"  {layer} {lengths[layer] / dbu:.3f}")
    lines.append(f"  total {sum(lengths.values()) / dbu:.3f}")
    lines.append("new vias: " + ", ".join(f"{name} {count}" for name, count in sorted(vias.items())))
    lines.append("new patches: " + (", ".join(f"{name} {count}" for name, count in sorted(patch_count.items()))
                                    or "none"))
    lines.append(f"M1 in new wiring: wire {lengths['M1'] / dbu:.3f} um, patches {patch_count['M1']}, "
                 f"vias to M1 pins {sum(count for name, count in vias.items() if name.startswith('M1-'))}")
    lines.append(f"listed nets open {len(opens)}")
    lines.append(f"listed nets differing from the routed wiring {len(copied)}")
    lines.append(f"instances changed {len(moved)}")
    lines.append(f"other nets whose wiring or connections changed {len(changed)}")
    block_vias = len(output.getVias()) - len(reference.getVias())
    lines.append(f"block vias added {block_vias}")
    report(lines)

    if problems:
        os.remove(os.environ["FTNR_OUTPUT"])
        fail("; ".join(problems))


# NETS WIRED ABOVE THE ECO'S LAYERS
# The patch avoids loading these, since a touched net is routed again on
# the ECO's layers alone and would lose its upper wiring.
def upper():
    database = read_database(os.environ["FTNR_INPUT"])
    block = database.getChip().getBlock()
    top = database.getTech().findLayer(os.environ["FTNR_ECO_KEEP_LAYER"])
    if top is None:
        fail(f"no layer {os.environ['FTNR_ECO_KEEP_LAYER']}")
    names = []
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        for kind, item, _ in shapes(wire):
            layer = item.getTopLayer() if kind == "via" else item
            if layer.getRoutingLevel() > top.getRoutingLevel() or (kind == "via" and layer.getNumber() > top.getNumber()):
                names.append(net.getName().replace("\\", ""))
                break
    with open(os.environ["FTNR_UPPER_NETS"], "w") as out:
        out.write("".join(name + "\n" for name in sorted(names)))
    print(f"eco_route: {len(names)} nets wired above {top.getName()}", flush=True)
    blocked_outputs(database, block)


SPARE_FREE_TRACKS = 3

# SPARE OUTPUTS WITHOUT ACCESS
# A spare's output has no via until it is used. Where other nets' M2 wiring
# covers every M2 track over the output pin near its middle, the router can
# only short it, so the patch does not use that spare.
def blocked_outputs(database, block):
    tech = database.getTech()
    m2 = tech.findLayer("M2")
    grid = block.findTrackGrid(m2)
    tracks = sorted(set(grid.getGridY()))
    bin_size = 1000
    bins = {}

    def add(owner, box):
        for column in range(box[0] // bin_size, box[2] // bin_size + 1):
            bins.setdefault((column, box[1] // bin_size), []).append((owner, box))
            if box[3] // bin_size != box[1] // bin_size:
                bins.setdefault((column, box[3] // bin_size), []).append((owner, box))

    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for kind, item, place in shapes(wire):
                if kind == "via":
                    via = item
                    for box in via.getBoxes():
                        if box.getTechLayer() is not None and box.getTechLayer().getName() == "M2":
                            add(net.getName(), (place[0] + box.xMin(), place[1] + box.yMin(),
                                                place[0] + box.xMax(), place[1] + box.yMax()))
                elif item.getName() == "M2":
                    add(net.getName(), place)
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M2":
                    add(net.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    reach = 60  # nm each side of the pin's middle that a landing and its exit need
    blocked = []
    counts = []
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_") or inst.getName().endswith(("_tie", "_flop")):
            continue
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal():
                continue
            pins = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                    for layer, rect in iterm.getGeometries() if layer.getName() == "M1"]
            free = 0
            for pin in pins:
                middle = (pin[0] + pin[2]) // 2
                for track in tracks:
                    if not pin[1] + 9 <= track <= pin[3] - 9:
                        continue
                    window = (middle - reach, track - 9, middle + reach, track + 9)
                    taken = False
                    for owner, box in bins.get((middle // bin_size, track // bin_size), []):
                        if box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]:
                            taken = True
                            break
                    free += not taken
            counts.append((inst.getName(), free, sum(1 for pin in pins for track in tracks if pin[1] + 9 <= track <= pin[3] - 9)))
            if free < SPARE_FREE_TRACKS:
                blocked.append(inst.getName())
    with open(os.environ["FTNR_BLOCKED_SPARES"], "w") as out:
        out.write("".join(name + "\n" for name in sorted(blocked)))
    print(f"eco_route: {len(blocked)} spares whose output has fewer than {SPARE_FREE_TRACKS} free M2 tracks", flush=True)
    if os.environ.get("FTNR_TRACK_COUNTS"):
        with open(os.environ["FTNR_TRACK_COUNTS"], "w") as out:
            out.write("".join(f"{name} {free} {total}\n" for name, free, total in counts))


steps = {"hold": hold, "splice": splice, "upper": upper}
step = os.environ.get("FTNR_ECO_STEP", "")
if step not in steps:
    fail(f"unknown step '{step}'")
steps[step]()
