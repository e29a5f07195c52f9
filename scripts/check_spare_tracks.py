import os
import re
import sys
import traceback
from collections import Counter

import odb

# WIRE OPCODES
# Raw codes of the wire encoding (dbWireOpcode.h). RECT patches are read
# from the raw data, because dbWirePathItr skips them.
OPCODE_MASK = 0x1F
EXIT_TOP = 0x80
PATH, SHORT, JUNCTION, X, Y = 0, 1, 2, 4, 5
VIA, TECH_VIA = 7, 8
VWIRE, RECT = 13, 14

BIN_SIZE = 1000
REACH = 60  # nm each side of the pin's middle that a landing and its exit need
MARGIN = 9  # nm inside the pin's edges and each side of the track


def fail(message):
    print(f"check-spare-tracks: FAIL, {message}", flush=True)
    sys.exit(1)


def patches(wire):
    block = wire.getBlock()
    tech = block.getDb().getTech()
    points = []
    x = y = 0
    layer = None
    result = []
    index = 0
    while index < wire.length():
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
            result.append((layer, (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])))
            points.extend([(x, y, layer)] * 4)
            index += 4
            continue
        points.append((x, y, layer))
        index += 1
    return result


def via_boxes(via, x, y, layer_name):
    return [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name]


# M2 SHAPES OF A NET
def m2_shapes(net):
    result = []
    wire = net.getWire()
    if wire is not None:
        iterator = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    result.extend(via_boxes(via, *shape.getViaXY(), "M2"))
                elif shape.getTechLayer().getName() == "M2":
                    box = shape.getBox()
                    result.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for layer, box in patches(wire):
            if layer is not None and layer.getName() == "M2":
                result.append(box)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                result.extend(via_boxes(via, *box.getViaXY(), "M2"))
            elif box.getTechLayer().getName() == "M2":
                result.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return result


def bin_range(low, high):
    return range(low // BIN_SIZE, high // BIN_SIZE + 1)


# UNUSED SPARES
# A spare is unused while no output reaches another pin and every input
# sits on its own group's tie net.
def unused_spares(block):
    spares = {}
    for inst in block.getInsts():
        match = re.match(r"^(spare_\d+_\d+)_([a-z0-9]+)$", inst.getName())
        if match is None or match.group(2) == "tie":
            continue
        tie = block.findInst(match.group(1) + "_tie")
        tie_net = None
        if tie is not None:
            for iterm in tie.getITerms():
                if iterm.isOutputSignal():
                    tie_net = iterm.getNet()
        pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"]
        used = False
        for iterm in pins:
            net = iterm.getNet()
            if iterm.isOutputSignal():
                used |= net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1
            elif net is not None:
                used |= tie_net is None or net.getName() != tie_net.getName()
        if not used:
            spares[inst.getName()] = (inst, pins, tie_net)
    return spares


# OPEN REVISION CELLS
# The cell of each REVISION pair that does not drive the bit is where a
# metal-only release moves the bit's net, so its output is held to the
# same minimum.
def open_revision_cells(block):
    cells = {}
    for inst in block.getInsts():
        if re.search(r"u_revision.*g_bit", inst.getName()) is None:
            continue
        pins = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if any(iterm.getNet() is not None and len(iterm.getNet().getITerms()) > 1 for iterm in pins):
            continue
        cells[inst.getName()] = (inst, pins, None)
    return cells


def main():
    path = os.environ.get("FTNR_DB", "")
    if not os.path.isfile(path):
        fail(f"no database '{path}'")
    try:
        minimum = int(os.environ["FTNR_SPARE_TRACKS"])
    except (KeyError, ValueError):
        fail(f"FTNR_SPARE_TRACKS is not an integer: '{os.environ.get('FTNR_SPARE_TRACKS', '')}'")
    report_path = os.environ["FTNR_REPORT"]

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        fail(f"no block in {path}")
    block = database.getChip().getBlock()
    m2 = database.getTech().findLayer("M2")
    grid = block.findTrackGrid(m2) if m2 is not None else None
    tracks = sorted(set(grid.getGridY())) if grid is not None else []
    if not tracks:
        fail(f"no M2 track grid in {path}")

    spares = unused_spares(block)
    if not spares:
        fail(f"no unused spare cells in {path}")
    revision = open_revision_cells(block)
    if len(revision) != 32:
        fail(f"{len(revision)} open revision cells in {path}, 32 expected")
    spares.update(revision)

    # SHAPE INDEX
    bins = {}
    for net in block.getNets():
        for box in m2_shapes(net):
            for column in bin_range(box[0], box[2]):
                for row in bin_range(box[1], box[3]):
                    bins.setdefault((column, row), []).append((net.getName(), box))

    # FREE TRACKS PER PIN
    # An input is counted with its tie net as its own, since an ECO that
    # uses the spare cuts that connection anyway.
    results = []
    for name in sorted(spares):
        inst, pins, tie_net = spares[name]
        for iterm in pins:
            pin = iterm.getMTerm().getName()
            direction = "output" if iterm.isOutputSignal() else "input"
            own = iterm.getNet().getName() if iterm.getNet() is not None else None
            if own is None and direction == "input" and tie_net is not None:
                own = tie_net.getName()
            rects = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                     for layer, rect in iterm.getGeometries() if layer.getName() == "M1"]
            if not rects:
                fail(f"{name}/{pin} has no M1 geometry")
            free = 0
            total = 0
            for rect in rects:
                middle = (rect[0] + rect[2]) // 2
                for track in tracks:
                    if not rect[1] + MARGIN <= track <= rect[3] - MARGIN:
                        continue
                    total += 1
                    window = (middle - REACH, track - MARGIN, middle + REACH, track + MARGIN)
                    taken = False
                    for column in bin_range(window[0], window[2]):
                        for row in bin_range(window[1], window[3]):
                            for owner, box in bins.get((column, row), []):
                                if (owner != own and box[0] < window[2] and window[0] < box[2]
                                        and box[1] < window[3] and window[1] < box[3]):
                                    taken = True
                                    break
                    free += not taken
            results.append((name, pin, direction, free, total))

    # REPORT
    below = [result for result in results if result[3] < minimum]
    histogram = {direction: Counter(free for _, _, kind, free, _ in results if kind == direction)
                 for direction in ("input", "output")}
    summary = [f"unused spares {len(spares)}, pins checked {len(results)}, "
               f"inputs {sum(histogram['input'].values())}, outputs {sum(histogram['output'].values())}",
               f"fewest free tracks {min(result[3] for result in results)}, required {minimum}",
               "",
               f"{'free':>4} {'inputs':>7} {'outputs':>7} {'all':>7}"]
    for free in range(max(result[3] for result in results) + 1):
        inputs = histogram["input"][free]
        outputs = histogram["output"][free]
        summary.append(f"{free:>4} {inputs:>7} {outputs:>7} {inputs + outputs:>7}")
    summary.append("")
    summary.append(f"pins below {minimum} free tracks: {len(below)}")
    summary.extend(f"below {name}/{pin} {direction} free {free} of {total}"
                   for name, pin, direction, free, total in below)
    with open(report_path, "w") as out:
        out.write(f"Free M2 tracks over the pins of unused spare cells in {path}\n\n")
        out.write(f"{'instance':<28} {'pin':<4} {'direction':<9} {'free':>4} {'tracks':>6}\n")
        for name, pin, direction, free, total in results:
            out.write(f"{name:<28} {pin:<4} {direction:<9} {free:>4} {total:>6}\n")
        out.write("\n" + "\n".join(summary) + "\n")
    print("\n".join(summary), flush=True)

    if below:
        names = " ".join(f"{name}/{pin}" for name, pin, *_ in below[:8])
        more = f" and {len(below) - 8} more" if len(below) > 8 else ""
        fail(f"{len(below)} pins below {minimum} free M2 tracks: {names}{more}")
    print(f"check-spare-tracks: pass, {len(results)} pins of {len(spares)} unused spares, "
          f"each with at least {minimum} free M2 tracks (fewest {min(result[3] for result in results)})",
          flush=True)


try:
    main()
except SystemExit:
    raise
except BaseException:
    traceback.print_exc()
    fail("the check stopped on an exception")
