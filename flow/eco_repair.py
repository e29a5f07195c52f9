import os
import re
import subprocess
import time
from collections import Counter

import odb

# eco_route.py runs its step when it is loaded, so only the definitions
# ahead of its step table are taken from it.
route_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_route.py")
exec(compile(open(route_script).read().split("\nsteps = {")[0], route_script, "exec"))

MARKER = re.compile(r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
SITE_MARGIN = 0.2       # um around an edit for its recheck
END_REACH = 0.1         # um from a marker to a line end that may cause it
DROPPED = "end patch dropped"
EXTENDED = "line end extended past the other line end"
MOVED = "end patch moved to the far end"


# RULE CHECK
# drt::check_drc reads the wiring once per session and misses later edits,
# so each batch of checks reads a fresh copy of the database. The boxes of a
# batch are shared out over sessions that run side by side.
class Checker:
    def __init__(self, block, folder, threads):
        self.block = block
        self.folder = folder
        self.threads = threads
        self.dbu = block.getDbUnitsPerMicron()
        self.boxes = 0
        self.sessions = 0
        self.seconds = 0.0

    def run(self, boxes):
        if not boxes:
            return {}
        start = time.time()
        database = os.path.join(self.folder, "check.odb")
        odb.write_db(self.block.getDb(), database)
        sessions = min(self.threads, len(boxes))
        processes = []
        for index in range(sessions):
            script = os.path.join(self.folder, f"check_{index}.tcl")
            with open(script, "w") as out:
                out.write(f"read_db {database}\n")
                for name, box in list(boxes.items())[index::sessions]:
                    path = os.path.join(self.folder, f"{name}.rpt")
                    if os.path.exists(path):
                        os.remove(path)
                    out.write(f"drt::check_drc -box {{{' '.join(str(value) for value in box)}}} "
                              f"-output_file {path} -marker_name eco_repair\n")
            with open(script[:-4] + ".log", "w") as log:
                command = [os.environ["OPENROAD_EXE"], "-exit", "-no_init",
                           "-threads", str(max(1, self.threads // sessions)), script]
                processes.append((subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), script))
        for process, script in processes:
            if process.wait() != 0:
                fail(f"the rule check {script} ended with status {process.returncode}")
        result = {name: self.read(os.path.join(self.folder, f"{name}.rpt")) for name in boxes}
        os.remove(database)
        self.boxes += len(boxes)
        self.sessions += sessions
        self.seconds += time.time() - start
        return result

    def read(self, path):
        if not os.path.isfile(path):
            fail(f"the rule check wrote no report {path}")
        text = open(path).read()
        found = MARKER.findall(text)
        if text.count("violation type:") != len(found):
            fail(f"unreadable lines in the rule check report {path}")
        markers = set()
        for rule, sources, x0, y0, x1, y1, layer in found:
            bbox = tuple(round(float(value) * self.dbu) for value in (x0, y0, x1, y1))
            markers.add((rule.strip(), layer, tuple(sorted(sources.split())), bbox))
        return markers


def net_names(marker):
    return [source[4:] for source in marker[2] if source.startswith("net:")]


def location(marker, dbu):
    bbox = marker[3]
    return f"{(bbox[0] + bbox[2]) / 2 / dbu:.3f} {(bbox[1] + bbox[3]) / 2 / dbu:.3f}"


def touching(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def union(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[2], second[2]), max(first[3], second[3]))


# SHAPES ON ONE LAYER
# Patches carry their number in wire order, which is how edits name them.
def layer_shapes(net, layer):
    result = []
    if net.getWire() is not None:
        patch = 0
        for kind, item, place in shapes(net.getWire()):
            if kind == "via":
                for box in item.getBoxes():
                    if box.getTechLayer() == layer:
                        result.append(("via " + item.getName(), (place[0] + box.xMin(), place[1] + box.yMin(),
                                                                 place[0] + box.xMax(), place[1] + box.yMax()), None))
            elif kind == "patch":
                if item == layer:
                    result.append(("patch", place, patch))
                patch += 1
            elif item == layer:
                result.append(("wire", place, None))
    for iterm in net.getITerms():
        for pin_layer, rect in iterm.getGeometries():
            if pin_layer == layer:
                result.append(("pin", (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), None))
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer() == layer:
                result.append(("special", (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None))
    return result


def covered(box, boxes):
    xs = sorted({box[0], box[2]} | {edge for other in boxes for edge in (other[0], other[2])
                                    if box[0] < edge < box[2]})
    ys = sorted({box[1], box[3]} | {edge for other in boxes for edge in (other[1], other[3])
                                    if box[1] < edge < box[3]})
    for x0, x1 in list(zip(xs, xs[1:])) or [(box[0], box[2])]:
        for y0, y1 in list(zip(ys, ys[1:])) or [(box[1], box[3])]:
            if not any(other[0] <= x0 and x1 <= other[2] and other[1] <= y0 and y1 <= other[3]
                       for other in boxes):
                return False
    return True


def shape_kind(net, layer, item):
    kind, box, patch = item
    if kind.startswith("via "):
        via = layer.getTech().findVia(kind[4:]) or net.getBlock().findVia(kind[4:])
        bottom = via.getBottomLayer()
        if bottom != layer:
            for iterm in net.getITerms():
                for pin_layer, rect in iterm.getGeometries():
                    if pin_layer == bottom and touching(box, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())):
                        return "via at a pin"
        return "via"
    if kind == "wire":
        along = 0 if layer.getDirection() == "HORIZONTAL" else 1
        if box[along + 2] - box[along] < box[3 - along] - box[1 - along]:
            return "jog"
    return kind


# LINE ENDS
# The line end of a net at a marker: the run of the net's shapes on that
# track, the side that faces the marker, where the wire and vias stop
# (body), where the patches stop (tip) and, when the end forms one corner of
# the marker box, the along position of the other corner (other). Without
# such a corner, the end of the run nearest the marker is taken.
def line_end(net, layer, bbox):
    along = 0 if layer.getDirection() == "HORIZONTAL" else 1
    across = 1 - along
    items = [item for item in layer_shapes(net, layer) if item[0] != "special"]
    near = [item for item in items if touching(item[1], bbox)]
    if not near:
        return None
    beside = [item for item in near
              if item[1][across + 2] <= bbox[across] or item[1][across] >= bbox[across + 2]]
    first = (beside or near)[0]
    low, high = first[1][across], first[1][across + 2]
    run = [first]
    grown = True
    while grown:
        grown = False
        start = min(item[1][along] for item in run)
        stop = max(item[1][along + 2] for item in run)
        for item in items:
            if item not in run and item[1][across] < high and item[1][across + 2] > low \
                    and item[1][along] <= stop and item[1][along + 2] >= start:
                run.append(item)
                grown = True
    body = [item for item in run if item[0] != "patch"]
    if not body:
        return None

    middle = (bbox[along] + bbox[along + 2]) / 2
    if beside and stop == bbox[along]:
        side, other = 1, bbox[along + 2]
    elif beside and start == bbox[along + 2]:
        side, other = -1, bbox[along]
    elif min(stop - middle, middle - start) <= END_REACH * net.getBlock().getDbUnitsPerMicron():
        side, other = (1 if stop - middle < middle - start else -1), None
    else:
        return None
    if side > 0:
        tip, far = stop, start
        limit = max(item[1][along + 2] for item in body)
        patches = [item for item in run if item[0] == "patch" and item[1][along + 2] > limit]
        last = max(body, key=lambda item: item[1][along + 2])
    else:
        tip, far = start, stop
        limit = min(item[1][along] for item in body)
        patches = [item for item in run if item[0] == "patch" and item[1][along] < limit]
        last = min(body, key=lambda item: item[1][along])
    return {"along": along, "across": (low, high), "side": side, "tip": tip, "body": limit,
            "other": other, "far": far, "patches": patches, "last": last}


def span(end, first, second):
    low, high = end["across"]
    start, stop = min(first, second), max(first, second)
    return (start, low, stop, high) if end["along"] == 0 else (low, start, high, stop)


# An option is (name, patches to drop, patches to add as (layer, box), the
# length in dbu by which the line end moves). A new line end is taken one
# manufacturing grid past the other one.
def options(end, layer):
    result = []
    drop = {item[2] for item in end["patches"]}
    length = abs(end["tip"] - end["body"])
    if drop:
        result.append((DROPPED, drop, [], length))
    if end["other"] is not None:
        past = end["other"] + end["side"] * max(1, layer.getTech().getManufacturingGrid())
        if (past - end["tip"]) * end["side"] > 0:
            result.append((EXTENDED, set(), [(layer, span(end, end["tip"], past))], abs(past - end["tip"])))
    if drop:
        result.append((MOVED, drop, [(layer, span(end, end["far"], end["far"] - end["side"] * length))], length))
    return result


def classify(block, marker, listed):
    layer = block.getDb().getTech().findLayer(marker[1])
    names = net_names(marker)
    new = [name for name in names if name in listed]
    net = block.findNet(new[0])
    if len(set(names)) == 1 and len(marker[2]) == 1:
        if covered(marker[3], [item[1] for item in layer_shapes(net, layer)]):
            return "inside the metal of one listed net"
        return "within one listed net"
    end = line_end(net, layer, marker[3])
    if end is None:
        touched = [item for item in layer_shapes(net, layer) if touching(item[1], marker[3])]
        part = "new " + (shape_kind(net, layer, touched[0]) if touched else "shape")
    else:
        part = "new line end at a " + shape_kind(net, layer, end["last"])
        if end["patches"]:
            part += " with a router patch"
    others = [name for name in names if name != new[0]]
    other = block.findNet(others[0]) if others else None
    if other is None:
        return f"{part} against an instance, pin or obstruction"
    owner = "listed" if others[0] in listed else "held"
    if line_end(other, layer, marker[3]) is not None:
        return f"{part} against a {owner} line end"
    touched = [item for item in layer_shapes(other, layer) if touching(item[1], marker[3])]
    return f"{part} against a {owner} " + (shape_kind(other, layer, touched[0]) if touched else "shape")


# WIRE EDITS
# A wire is decoded into its paths, edited there and encoded again. RECT
# offsets come from patches(), as in copy_wire().
def decode(wire):
    offsets = iter([offsets for layer, offsets, box in patches(wire)])
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []

    def rule_of():
        if decoder.peek() != odb.dbWireDecoder.RULE:
            return None
        decoder.next()
        return decoder.getRule()

    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            wire_type = decoder.getWireType()
            paths.append({"layer": layer, "junction": None, "type": wire_type, "rule": rule_of(), "items": []})
        elif opcode == odb.dbWireDecoder.JUNCTION:
            junction = decoder.getJunctionValue()
            wire_type = decoder.getWireType()
            paths.append({"layer": None, "junction": junction, "type": wire_type, "rule": rule_of(), "items": []})
        elif opcode == odb.dbWireDecoder.POINT:
            paths[-1]["items"].append(("point", tuple(decoder.getPoint()), decoder.getJunctionId()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            paths[-1]["items"].append(("point_ext", tuple(decoder.getPoint_ext()), decoder.getJunctionId()))
        elif opcode == odb.dbWireDecoder.VIA:
            paths[-1]["items"].append(("via", decoder.getVia(), decoder.getJunctionId()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            paths[-1]["items"].append(("tech_via", decoder.getTechVia(), decoder.getJunctionId()))
        elif opcode == odb.dbWireDecoder.RECT:
            paths[-1]["items"].append(("rect", list(next(offsets)), None))
        elif opcode == odb.dbWireDecoder.ITERM:
            paths[-1]["items"].append(("iterm", decoder.getITerm(), None))
        elif opcode == odb.dbWireDecoder.BTERM:
            paths[-1]["items"].append(("bterm", decoder.getBTerm(), None))
        else:
            fail(f"net {wire.getNet().getName()}: wire opcode {opcode} cannot be edited")
    return paths


def encode(net, paths):
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    junctions = {}
    for path in paths:
        start = path["layer"] if path["junction"] is None else junctions[path["junction"]]
        if path["rule"] is None:
            encoder.newPath(start, path["type"])
        else:
            encoder.newPath(start, path["type"], path["rule"])
        for kind, value, junction in path["items"]:
            if kind == "point":
                junctions[junction] = encoder.addPoint(*value)
            elif kind == "point_ext":
                junctions[junction] = encoder.addPoint(value[0], value[1], value[2], 0)
            elif kind == "via":
                junctions[junction] = encoder.addVia(value)
            elif kind == "tech_via":
                junctions[junction] = encoder.addTechVia(value)
            elif kind == "rect":
                encoder.addRect(*value)
            elif kind == "iterm":
                encoder.addITerm(value)
            elif kind == "bterm":
                encoder.addBTerm(value)
    encoder.end()


# A path left with only its start point is removed with its patch, unless a
# later path branches from that point. Added patches get paths of their own,
# as the router writes them.
def edited(paths, chosen):
    drop = set().union(*[option[1] for option in chosen])
    branched = {path["junction"] for path in paths if path["junction"] is not None}
    result = []
    patch = 0
    for path in paths:
        items = []
        for item in path["items"]:
            if item[0] == "rect":
                patch += 1
                if patch - 1 in drop:
                    continue
            items.append(item)
        if len(items) == 1 < len(path["items"]) and items[0][0] == "point" and items[0][2] not in branched:
            continue
        result.append(dict(path, items=items))
    for option in chosen:
        for layer, box in option[2]:
            x = (box[0] + box[2]) // 2
            y = (box[1] + box[3]) // 2
            result.append({"layer": layer, "junction": None, "type": paths[0]["type"], "rule": None,
                           "items": [("point", (x, y), None),
                                     ("rect", [box[0] - x, box[1] - y, box[2] - x, box[3] - y], None)]})
    return result


def wire_digest(block, listed):
    digest = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None and net.getName() not in listed:
            digest[net.getName()] = hash(tuple((wire.getOpcode(index), wire.getData(index))
                                               for index in range(wire.length())))
    return digest


# REPAIR
def repair():
    start = time.time()
    output = os.environ["FTNR_OUTPUT"]
    folder = os.environ["FTNR_ECO_SCRATCH"]
    reports = os.environ["FTNR_REPORTS"]
    area = tuple(int(value) for value in os.environ.get("FTNR_ECO_BOX", "").split())
    if len(area) != 4:
        fail(f"FTNR_ECO_BOX must hold four coordinates, not '{os.environ.get('FTNR_ECO_BOX', '')}'")
    database = read_database(output)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    listed = set(read_net_list(block))
    checker = Checker(block, folder, int(os.environ["NUM_CORES"]))
    held_before = wire_digest(block, listed)

    found = checker.run({"whole_before": area})["whole_before"]
    os.replace(os.path.join(folder, "whole_before.rpt"), os.path.join(reports, "eco_repair_before.rpt"))
    reference = set(found)

    # CLASSES
    sites = []
    for marker in sorted(marker for marker in found if any(name in listed for name in net_names(marker))):
        label = classify(block, marker, listed)
        site = {"marker": marker, "class": f"{marker[0]} on {marker[1]}, {label}", "tried": [],
                "nets": list(dict.fromkeys(name for name in net_names(marker) if name in listed)),
                "outcome": "", "open": True}
        # The checker reports these where a tile edge cuts a via off its wire.
        if label == "inside the metal of one listed net":
            site["outcome"] = "left, as it lies inside the net's own metal"
            site["open"] = False
        sites.append(site)

    # ROUNDS
    # Each round tries the next option at every open site whose recheck box
    # meets no other box of the round. An edit is kept when the recheck no
    # longer shows the marker and shows nothing that was not there before.
    edits = {}
    rounds = 0
    while True:
        chosen = []
        for site in [site for site in sites if site["open"]]:
            if site["marker"] not in reference:
                site["outcome"] = "removed by the repair of a nearby marker"
                site["open"] = False
                continue
            layer = tech.findLayer(site["marker"][1])
            tried = [(name, option) for name, option, reason in site["tried"]]
            untried = []
            for name in site["nets"]:
                end = line_end(block.findNet(name), layer, site["marker"][3])
                untried += [(name, option) for option in (options(end, layer) if end else [])
                            if (name, option[0]) not in tried]
            if not untried:
                site["outcome"] = "not repaired" if site["tried"] else "not repaired, no line end of a listed net"
                site["open"] = False
                continue
            name, option = untried[0]
            box = site["marker"][3]
            for layer_box in option[2]:
                box = union(box, layer_box[1])
            box = grow(box, round(SITE_MARGIN * dbu))
            if not any(touching(box, other) for _, _, _, other in chosen):
                chosen.append((site, name, option, box))
        if not chosen:
            break
        rounds += 1

        originals = {name: decode(block.findNet(name).getWire()) for _, name, _, _ in chosen}
        for name, paths in originals.items():
            encode(block.findNet(name), edited(paths, [option for _, net, option, _ in chosen if net == name]))
        opens = {name: open_pins(block.findNet(name)) for name in originals}
        checked = checker.run({f"site_{index}": box for index, (_, name, _, box) in enumerate(chosen)
                               if not opens[name]})

        kept = []
        for index, (site, name, option, box) in enumerate(chosen):
            after = checked.get(f"site_{index}", set())
            before = {marker for marker in reference if touching(marker[3], box)}
            moved = {marker for marker in after - before if marker[:3] == site["marker"][:3]}
            if opens[name]:
                reason = "opens " + " ".join(opens[name])
            elif site["marker"] in after:
                reason = "the marker stays"
            elif moved:
                reason = "the marker moves"
            elif not after <= before:
                reason = "adds " + ", ".join(sorted({f"{marker[0]} on {marker[1]}" for marker in after - before}))
            else:
                reason = ""
                kept.append((name, option))
                reference -= before - after
                site["outcome"] = option[0]
                site["open"] = False
                edits.setdefault(name, []).append(f"{option[0]} by {option[3] * 1000 / dbu:.0f} nm "
                                                  f"on {site['marker'][1]} at {location(site['marker'], dbu)}")
            site["tried"].append((name, option[0], reason))

        # The wires are encoded again from the original paths with the kept
        # edits only, which undoes the rejected ones.
        for name, paths in originals.items():
            if len([net for net, _ in kept if net == name]) < len([net for _, net, _, _ in chosen if net == name]):
                encode(block.findNet(name), edited(paths, [option for net, option in kept if net == name]))

    # CHECKS BEFORE WRITING
    opens = {name: open_pins(block.findNet(name)) for name in edits}
    opens = {name: pins for name, pins in opens.items() if pins}
    if opens:
        fail(f"{len(opens)} edited nets are open: "
             + "; ".join(f"{name} at {' '.join(pins)}" for name, pins in opens.items()))
    held_after = wire_digest(block, listed)
    changed = sorted(name for name in set(held_before) | set(held_after)
                     if held_before.get(name) != held_after.get(name))
    if changed:
        fail(f"{len(changed)} other nets changed: {' '.join(changed[:20])}")
    if edits:
        odb.write_db(database, output + ".repair")
        os.replace(output + ".repair", output)

    # REPORT
    classes = sorted(Counter(site["class"] for site in sites).items(), key=lambda pair: (-pair[1], pair[0]))
    outcomes = Counter(site["outcome"] for site in sites)
    repaired = sum(outcomes[name] for name in (DROPPED, EXTENDED, MOVED))
    left = sum(count for outcome, count in outcomes.items() if outcome.startswith("not repaired"))
    lines = [f"Markers with a listed net in the whole-area check before repair: {len(sites)}", "",
             "Classes"]
    lines += [f"  {count:4d}  {label}" for label, count in classes]
    lines += ["", "Outcomes"]
    lines += [f"  {count:4d}  {outcome}" for outcome, count in outcomes.most_common()]
    lines += ["", "Markers (location in um)"]
    for site in sites:
        marker = site["marker"]
        lines.append(f"  {marker[0]} on {marker[1]}, {' and '.join(net_names(marker))} at {location(marker, dbu)}")
        lines.append(f"    {site['class']}")
        for name, option, reason in site["tried"]:
            if reason:
                lines.append(f"    tried on {name}: {option}, {reason}")
        lines.append(f"    {site['outcome']}")
    lines += ["", "Edited nets"]
    lines += [f"  {name}: " + "; ".join(edits[name]) for name in sorted(edits)]
    lines += ["", f"Rounds {rounds}, rule checks of {checker.boxes} boxes in {checker.sessions} sessions "
                  f"taking {checker.seconds:.1f} s, total {time.time() - start:.1f} s"]
    with open(os.path.join(reports, "eco_repair.rpt"), "w") as out:
        out.write("\n".join(lines) + "\n")

    summary = [f"repair: markers with a listed net before repair {len(sites)}"]
    summary += [f"repair: {count} {label}" for label, count in classes]
    summary += [f"repair: {count} {outcome}" for outcome, count in outcomes.most_common()]
    summary.append(f"repair: markers repaired {repaired}, not repaired {left}, nets edited {len(edits)}")
    summary.append(f"repair: other nets changed {len(changed)}")
    summary.append(f"repair: {time.time() - start:.1f} s, {checker.boxes} boxes checked")
    report(summary)


repair()
