import colorsys
import os
import sys

import klayout.db as db
import klayout.lay as lay

cells_file, picture = sys.argv[1], sys.argv[2]
WIDTH = 1600
DOMAINS = ("clk", "hclk")

# DUMP
dbu = None
die = None
source = ""
pins = {}
placed = []
macros = []
tree = {domain: [] for domain in DOMAINS}
leaves = {domain: [] for domain in DOMAINS}
for line in open(cells_file):
    fields = line.split()
    kind = fields[0]
    if kind == "database":
        source = os.path.basename(fields[1])
    elif kind == "dbu":
        dbu = 1.0 / int(fields[1])
    elif kind == "die":
        die = db.Box(*map(int, fields[1:5]))
    elif kind == "pin":
        pins[fields[1]] = (int(fields[2]), int(fields[3]))
    elif kind == "place":
        if not fields[2].startswith(("TAPCELL", "FILLER", "DECAP")):
            placed.append(db.Box(*map(int, fields[3:7])))
    elif kind == "macro":
        macros.append(db.Box(*map(int, fields[3:7])))
    elif kind == "cell":
        domain, name, master, role = fields[1:5]
        level, x, y, driver_x, driver_y = map(int, fields[5:10])
        tree[domain].append((role, level, x, y, driver_x, driver_y))
    elif kind == "net":
        domain, name, net_class = fields[1:4]
        if net_class == "leaf":
            level = int(fields[4])
            box = db.Box(*map(int, fields[8:12]))
            leaves[domain].append((level, box))
    elif kind != "sink":
        sys.exit(f"clock-tree-picture: FAIL, line not understood: {line.strip()}")
if dbu is None or die is None or not all(tree[domain] for domain in DOMAINS):
    sys.exit(f"clock-tree-picture: FAIL, {cells_file} lacks the die, units or a tree")

# Levels run from the first buffer to the leaf drivers, one hue each.
top_level = max(level for domain in DOMAINS for _, level, *_ in tree[domain])


def level_colour(level):
    red, green, blue = colorsys.hsv_to_rgb(0.83 * (level - 1) / max(top_level - 1, 1), 0.85, 1.0)
    return (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)


layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell("clock_tree")
layer_list = []  # the first is drawn on top


def add_layer(name, fill, frame=None, width=1, dither=0):
    index = layout.layer(len(layer_list) + 1, 0, name)
    layer_list.append((len(layer_list) + 1, name, fill, frame if frame is not None else fill, width, dither))
    return index


def frame(shapes, box):
    for edge in db.Polygon(box).each_edge():
        shapes.insert(edge)


# LAYERS
um = int(round(1.0 / dbu))
text_layer = add_layer("text", 0xffffff)
pin_layer = add_layer("pins", 0xffffff)
gate_layers = {level: add_layer(f"gate L{level}", level_colour(level), 0xffffff, 2)
               for level in range(1, top_level + 1)}
buffer_layers = {level: add_layer(f"buffer L{level}", level_colour(level)) for level in range(1, top_level + 1)}
dummy_layer = add_layer("dummy", 0x909090)
line_layers = {level: add_layer(f"line L{level}", level_colour(level), None, 2 if level <= 3 else 1)
               for level in range(1, top_level + 2)}
leaf_layers = {level: add_layer(f"leaf L{level}", level_colour(level)) for level in range(1, top_level + 2)}
die_layer = add_layer("die", 0x808080)
macro_layer = add_layer("macro", 0x3a3a3a, 0x6a6a6a)
placed_layer = add_layer("cells", 0x1c1c1c)

# PANELS
# The clocks are stacked with room above each for its title.
title_space = 10 * um
gap = die.height() + title_space
text_size = 3.5
for panel, domain in enumerate(DOMAINS):
    shift = -panel * gap
    frame(top.shapes(die_layer), die.moved(0, shift))
    for box in macros:
        top.shapes(macro_layer).insert(box.moved(0, shift))
    for box in placed:
        top.shapes(placed_layer).insert(box.moved(0, shift))

    cells = tree[domain]
    for role, level, x, y, driver_x, driver_y in cells:
        top.shapes(line_layers[level]).insert(db.Edge(driver_x, driver_y + shift, x, y + shift))
        centre = db.Point(x, y + shift)
        if role == "dummy":
            top.shapes(dummy_layer).insert(db.Box(centre, centre).enlarged(um // 4, um // 4))
        elif role == "gate":
            top.shapes(gate_layers[level]).insert(db.Box(centre, centre).enlarged(3 * um // 2, 3 * um // 2))
        else:
            top.shapes(buffer_layers[level]).insert(db.Box(centre, centre).enlarged(3 * um // 4, 3 * um // 4))
    for level, box in leaves[domain]:
        frame(top.shapes(leaf_layers[level + 1]), box.moved(0, shift))

    pin_x, pin_y = pins[domain]
    pin_y += shift
    marker = db.Polygon([db.Point(pin_x, pin_y - 3 * um), db.Point(pin_x - 3 * um, pin_y + 2 * um),
                         db.Point(pin_x + 3 * um, pin_y + 2 * um)])
    top.shapes(pin_layer).insert(marker)
    levels = max(level for _, level, *_ in cells)
    counts = {role: sum(1 for cell in cells if cell[0] == role) for role in ("buffer", "leaf-driver", "gate", "dummy")}
    title = (f"{domain} from {source}: {levels} levels, {counts['buffer'] + counts['leaf-driver']} buffers, "
             f"{counts['gate']} gates, {counts['dummy']} dummy loads, {len(leaves[domain])} leaf nets")
    top.shapes(text_layer).insert(db.Text(title, db.Trans(db.Vector(die.left, die.top + shift + 4 * um))))

# LEGEND
legend_y = die.bottom - gap - 6 * um
step = die.width() // (top_level + 10)
top.shapes(text_layer).insert(db.Text("level", db.Trans(db.Vector(die.left, legend_y))))
for level in range(1, top_level + 1):
    x = die.left + level * step
    top.shapes(buffer_layers[level]).insert(db.Box(x, legend_y, x + 4 * um, legend_y + 3 * um))
    top.shapes(text_layer).insert(db.Text(str(level), db.Trans(db.Vector(x + 5 * um, legend_y))))
x = die.left + (top_level + 2) * step
top.shapes(gate_layers[1]).insert(db.Box(x, legend_y, x + 3 * um, legend_y + 3 * um))
top.shapes(text_layer).insert(db.Text("clock gate", db.Trans(db.Vector(x + 4 * um, legend_y))))
x += 2 * step
top.shapes(dummy_layer).insert(db.Box(x, legend_y + um, x + um, legend_y + 2 * um))
top.shapes(text_layer).insert(db.Text("dummy load", db.Trans(db.Vector(x + 2 * um, legend_y))))
x += 2 * step
frame(top.shapes(leaf_layers[top_level]), db.Box(x, legend_y, x + 4 * um, legend_y + 3 * um))
top.shapes(text_layer).insert(db.Text("leaf net box", db.Trans(db.Vector(x + 5 * um, legend_y))))
x += 2 * step
top.shapes(pin_layer).insert(db.Polygon([db.Point(x + 2 * um, legend_y), db.Point(x, legend_y + 3 * um),
                                         db.Point(x + 4 * um, legend_y + 3 * um)]))
top.shapes(text_layer).insert(db.Text("clock pin", db.Trans(db.Vector(x + 5 * um, legend_y))))

# VIEW
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", str(text_size))
view.set_config("text-color", "#ffffff")
for number, name, fill, frame_colour, width, dither in reversed(layer_list):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame_colour
    node.dither_pattern = dither
    node.width = width
    node.name = name
    view.insert_layer(view.end_layers(), node)

margin = 3.0
left = die.left * dbu - margin
right = die.right * dbu + margin
upper = die.top * dbu + title_space * dbu
lower = legend_y * dbu - margin
height = int(round(WIDTH * (upper - lower) / (right - left)))
view.zoom_box(db.DBox(left, lower, right, upper))
view.save_image(picture, WIDTH, height)
print(f"clock-tree-picture: {picture} ({WIDTH} x {height} px)")
