"""Layout picture of a placed design"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

shapes_path = os.environ["PICTURE_SHAPES"]
picture = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "600"))

# Fill colour and frame colour of each kind of shape, drawn in this order
styles = {
    "core": (0xFFFFFF, 0x9A9A9A),
    "cell": (0xB7C4D4, 0xB7C4D4),
    "macro": (0xE8B96A, 0x6B4A12),
    "input": (0x2E7D32, 0x2E7D32),
    "output": (0xC62828, 0xC62828),
    "die": (0x202020, 0x202020),
}

# Draw each port longer and wider than it is, so that each side reads as a band
pin_reach = 2.0
pin_width = 0.3

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}

print(f"layout_picture: reading {shapes_path}")
die = None
counts = dict.fromkeys(styles, 0)
with open(shapes_path) as shapes_file:
    for line in shapes_file:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        box = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            die = box
        counts[kind] += 1
        if kind in ("input", "output") and die is not None:
            centre = box.center()
            if x0 <= die.left + 0.01 or x1 >= die.right - 0.01:
                box = db.DBox(box.left - pin_reach, centre.y - pin_width / 2, box.right + pin_reach, centre.y + pin_width / 2)
            else:
                box = db.DBox(centre.x - pin_width / 2, box.bottom - pin_reach, centre.x + pin_width / 2, box.top + pin_reach)
        if kind == "die":
            top.shapes(layers[kind]).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                                      db.DPoint(box.right, box.bottom), box.p1], 0.4))
        else:
            top.shapes(layers[kind]).insert(box)

if die is None:
    sys.exit("layout_picture: FAIL, no die outline in the shapes file")
print("layout_picture: " + ", ".join(f"{counts[kind]} {kind}" for kind in ("macro", "cell", "input", "output")))

# Merge the cells, so that rows read as filled area rather than a texture
cells = db.Region(top.shapes(layers["cell"]))
top.shapes(layers["cell"]).clear()
top.shapes(layers["cell"]).insert(cells.merged())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("layout").cell_index(), index)
for kind, (fill, frame) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(styles).index(kind) + 1}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

margin = pin_reach + 1.0
frame = db.DBox(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(picture, width, height, 1, 2, 0, frame, False)
if not os.path.exists(picture):
    sys.exit("layout_picture: FAIL, no picture written")
print(f"layout_picture: wrote {picture} ({width} x {height} px)")
