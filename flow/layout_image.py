# ==============================================================================
# layout_image.py
# Layout picture from instance boxes
# ==============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


parser = argparse.ArgumentParser()
parser.add_argument("--boxes", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

# Boxes written by layout_boxes.tcl, in database units
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("nefyn_apd")
layers = {"die": picture.layer(1, 0), "cell": picture.layer(2, 0), "macro": picture.layer(3, 0),
          "marked": picture.layer(4, 0)}
with open(args.boxes) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind not in layers or len(corners) != 4:
            sys.exit(f"layout_image: unreadable line: {line.strip()}")
        canvas.shapes(layers[kind]).insert(db.Box(*map(int, corners)))
for kind, layer in layers.items():
    if kind != "marked" and canvas.shapes(layer).is_empty():
        sys.exit(f"layout_image: no {kind} boxes in {args.boxes}")

# Draw and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
colours = {1: (0xffffff, 0x000000), 2: (0x8c9aa8, 0x8c9aa8), 3: (0x1f4e79, 0x102a44), 4: (0xe06c00, 0xe06c00)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    fill, frame = colours[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if properties.source_layer == 1 else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
box = canvas.dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.png, args.width, height)
print(f"layout_image: {args.png} {args.width} x {height}")
