import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

THREADS = 4
TILE_UM = 25


def fail(message):
    print(f"compare-masks: FAIL, {message}")
    sys.exit(1)


def layer_names(path):
    # Names in the file read "19   / 0     M1 drawing", and some entries have none.
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"layer properties {path} unreadable: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label
    if not names:
        fail(f"no layer names in {path}")
    return names


def read_layout(path, top_name):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    if not os.path.isfile(path):
        fail(f"{path} is not a file")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} unreadable: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def shapes_without_area(layout, top, path):
    # The XOR sees only area, so a zero-width path or a point on a mask would
    # pass unseen. Labels are compared apart.
    found = collections.Counter()
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(cell_index)
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    continue
                polygon = shape.polygon
                if polygon is None or polygon.area() == 0:
                    info = layout.get_info(index)
                    found[f"{info.layer}/{info.datatype}"] += 1
    if found:
        fail(f"{path} has shapes without area that the XOR cannot compare: "
             + ", ".join(f"{count} on {layer}" for layer, count in sorted(found.items())))


def texts(top, layer):
    if layer is None:
        return collections.Counter()
    found = kdb.Texts(top.begin_shapes_rec(layer))
    return collections.Counter((text.string, text.x, text.y) for text in found.each())


def xor(base, eco, layer):
    result = kdb.Region()
    processor = kdb.TilingProcessor()
    processor.input("base", base)
    processor.input("eco", eco)
    processor.output("result", result)
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    processor.queue("_output(result, base ^ eco)")
    try:
        processor.execute(f"XOR of {layer}")
    except RuntimeError as error:
        fail(f"XOR of {layer} failed: {error}")

    # Polygons cut at tile edges are joined again before they are counted.
    result.merge()
    return result


if len(sys.argv) != 5:
    fail("usage: compare_masks.py BASE_GDS ECO_GDS TOP_CELL REPORT")
base_path, eco_path, top_name, report_path = sys.argv[1:]
try:
    import klayout.db as kdb
except ImportError as error:
    fail(f"no klayout module: {error}")
if not os.path.isdir(os.path.dirname(os.path.abspath(report_path))):
    fail(f"no folder for the report {report_path}")
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set")
names = layer_names(os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyp"))

start = time.time()
base_layout, base_top = read_layout(base_path, top_name)
eco_layout, eco_top = read_layout(eco_path, top_name)
if base_layout.dbu != eco_layout.dbu:
    fail(f"database units differ, {base_layout.dbu} um against {eco_layout.dbu} um")
dbu = base_layout.dbu
shapes_without_area(base_layout, base_top, base_path)
shapes_without_area(eco_layout, eco_top, eco_path)
print(f"compare-masks: both files read and scanned in {time.time() - start:.1f} s")

# LAYERS OF EITHER FILE
layers = set()
for layout in (base_layout, eco_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
if not layers:
    fail("neither file has a layer")

# XOR BY LAYER
rows = []
for number, datatype in sorted(layers):
    layer = f"{number}/{datatype}"
    layer_start = time.time()
    base_index = base_layout.find_layer(number, datatype)
    eco_index = eco_layout.find_layer(number, datatype)
    base = kdb.RecursiveShapeIterator() if base_index is None else base_top.begin_shapes_rec(base_index)
    eco = kdb.RecursiveShapeIterator() if eco_index is None else eco_top.begin_shapes_rec(eco_index)
    base_texts = texts(base_top, base_index)
    eco_texts = texts(eco_top, eco_index)

    result = xor(base, eco, layer)
    area = result.area() * dbu * dbu
    polygons = result.count()
    labels = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
    changed = polygons > 0 or labels > 0
    rows.append((layer, names.get((number, datatype), layer), area, polygons, labels, changed))
    print(f"compare-masks: {layer} in {time.time() - layer_start:.1f} s")

# REPORT
lines = [f"base {base_path}", f"eco  {eco_path}",
         f"{'layer':8s} {'name':18s} {'XOR (um2)':>14s} {'polygons':>9s} {'labels':>7s}  result"]
for layer, name, area, polygons, labels, changed in rows:
    result = "changed" if changed else "same"
    lines.append(f"{layer:8s} {name:18s} {area:14.4f} {polygons:9d} {labels:7d}  {result}")
lines.append(f"changed layers: {sum(1 for row in rows if row[5])}")
try:
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
except OSError as error:
    fail(f"report {report_path} not written: {error}")
print("\n".join(lines))
print(f"compare-masks: {len(rows)} layers compared in {time.time() - start:.1f} s, report {report_path}")
