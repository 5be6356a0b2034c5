import sys

import klayout.db as kdb
import klayout.lay as klay

boxes_file, image_file = sys.argv[1], sys.argv[2]
width, height = (int(value) for value in sys.argv[3:5]) if len(sys.argv) > 4 else (1600, 1400)

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
for line in open(boxes_file):
    kind, *numbers = line.split()
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    x0, y0, x1, y1 = (round(float(value) * 1000) for value in numbers)
    top.shapes(layers[kind]).insert(kdb.Box(x0, y0, x1, y1))

# fixed colours for outline, blocks and pins, a palette for the modules
colours = {"die": 0x808080, "block": 0x404040, "pin": 0xffffff}
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22,
           0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896, 0xc5b0d5, 0xc49c94, 0xf7b6d2]
view = klay.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placed"
modules = sorted(kind for kind in layers if kind not in colours)
for kind, layer in layers.items():
    properties = klay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    colour = colours.get(kind, palette[modules.index(kind) % len(palette)] if kind in modules else 0)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, width, height)
print("image: " + ", ".join(f"{kind} #{palette[modules.index(kind) % len(palette)]:06x}" for kind in modules))
