# Layout picture

import colorsys
import os
import sys

import pya

boxes_file = os.environ["BOXES"]
image_file = os.environ["IMAGE"]

# Group the boxes by kind
groups = {}
with open(boxes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        groups.setdefault(kind, []).append([float(number) for number in numbers])
if "die" not in groups:
    sys.exit(f"image: no die box in {boxes_file}")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("plaice_ie")
view = pya.LayoutView()

# Fixed colors for the frame, and spread hues for the units
fixed = {"die": 0x404040, "core": 0x808080, "keepout": 0xff2020, "macro": 0x6080ff, "tap": 0x303030, "pin": 0xffffff}
# IMAGE_COLORS gives kinds a color of their own, as "kind=rrggbb kind=rrggbb", and lists
# them first and drawn in that order
chosen = {}
for entry in os.environ.get("IMAGE_COLORS", "").split():
    kind, _, color = entry.partition("=")
    chosen[kind] = int(color, 16)
units = [kind for kind in chosen if kind in groups] + sorted(kind for kind in groups if kind not in fixed and kind not in chosen)
colors = dict(fixed)
colors.update(chosen)
for index, unit in enumerate(kind for kind in units if kind not in chosen):
    red, green, blue = colorsys.hsv_to_rgb(index / max(1, len(units) - len(chosen)), 0.8, 0.95)
    colors[unit] = (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)

# Legend to the right of the die, a swatch and a name for each unit
x1, y1, x2, y2 = groups["die"][0]
step = (y2 - y1) / 30
legend = {}
for index, kind in enumerate(units + ["macro", "keepout"]):
    top_y = y2 - (index + 1) * step
    legend[kind] = (x2 + step, top_y, x2 + 1.8 * step, top_y + 0.8 * step)

order = ["die", "core", "tap"] + units + ["macro", "keepout", "pin"]
kinds = {}
for number, kind in enumerate((kind for kind in order if kind in groups), start=1):
    kinds[number] = kind
    layer = layout.layer(number, 0)
    for box in groups[kind] + ([legend[kind]] if kind in legend else []):
        top.shapes(layer).insert(pya.DBox(*box))
    if kind in legend:
        left, bottom, right, upper = legend[kind]
        top.shapes(layer).insert(pya.DText(kind.replace("_", " "), right + step / 3, bottom))

view.show_layout(layout, False)
view.max_hier()
for properties in view.each_layer():
    kind = kinds[properties.source_layer]
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind in ("die", "core", "keepout") else 0
    properties.width = 2 if kind in ("die", "core", "keepout", "macro") else 0
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(0.7 * step))
view.set_config("text-font", "2")
view.zoom_box(pya.DBox(x1 - step, y1 - step, x2 + 9 * step, y2 + step))
view.save_image(image_file + ".partial.png", 2000, 1600)
os.replace(image_file + ".partial.png", image_file)

# Legend in the log
for kind in units:
    print(f"image: #{colors[kind]:06x} {kind}, {len(groups[kind])} boxes")
print(f"image: wrote {image_file}")
