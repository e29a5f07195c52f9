import sys

import klayout.db as db
import klayout.lay as lay

cells_file, picture = sys.argv[1], sys.argv[2]

COLOURS = {
    "macro": 0x808080, "keep": 0x303030, "u_input": 0xe6194b, "u_prefilter": 0x3cb44b,
    "u_product": 0xffe119, "u_window_ctrl": 0x4363d8, "u_forward": 0xf58231,
    "u_backward": 0x911eb4, "u_combiner": 0x46f0f0, "u_reorder": 0xf032e6,
    "u_config_load": 0xbcf60c, "u_ahb_regs": 0xfabebe, "other": 0xffffff, "spare": 0x00ff00,
}

layout = db.Layout()
top = layout.create_cell("ftnr")
layers = {}
die = None
spares = []
for line in open(cells_file):
    fields = line.split()
    if fields[0] == "dbu":
        layout.dbu = 1.0 / int(fields[1])
        continue
    if fields[0] == "die":
        die = db.Box(*map(int, fields[1:5]))
        continue
    name, master = fields[0], fields[1]
    box = db.Box(*map(int, fields[2:6]))
    if name.startswith("spare_"):
        spares.append(box)
        continue
    if master.startswith("fakeram"):
        group = "macro"
    elif master.startswith("TAPCELL"):
        continue
    else:
        group = name.split("/")[0] if "/" in name else "other"
        if group not in COLOURS:
            group = "other"
    if group not in layers:
        layers[group] = (len(layers) + 1, layout.layer(len(layers) + 1, 0, group))
    top.shapes(layers[group][1]).insert(box)
# Spare cells are a few pixels wide at this scale, so each is drawn 0.5 um
# larger on every side, on top of the logic.
layers["spare"] = (99, layout.layer(99, 0, "spare"))
margin = int(0.5 / layout.dbu)
for box in spares:
    top.shapes(layers["spare"][1]).insert(box.enlarged(margin, margin))
layers["die"] = (100, layout.layer(100, 0, "die"))
edge = int(0.3 / layout.dbu)
frame = db.Region(die.enlarged(edge, edge)) - db.Region(die)
top.shapes(layers["die"][1]).insert(frame)

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
for group, (number, index) in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    colour = COLOURS.get(group, 0xffffff)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.name = group
    view.insert_layer(view.end_layers(), node)
view.zoom_box(db.DBox(die.left * layout.dbu - 2, die.bottom * layout.dbu - 2,
                      die.right * layout.dbu + 2, die.top * layout.dbu + 2))
view.save_image(picture, 2400, 520)
