import json

import pya

# released cells pale, the ECO's new and changed cells strong, the routed nets' wires over them by layer
colours = {
    "released": 0xd9d9d9, "gate": 0x4e79a7, "hold": 0x59a14f, "pad": 0xe15759, "register": 0xf28e2b,
    "changed": 0xb07aa1, "M2": 0x3a3a3a, "M3": 0x76b7b2, "M4": 0xedc948, "M5": 0x9c755f, "M6": 0xff9da7,
}

# shapes, image and width come from klayout's -rd options
with open(shapes) as handle:
    data = json.load(handle)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
layers = {}
for name in colours:
    layers[name] = layout.layer(len(layers) + 1, 0)
for kind, x0, y0, x1, y1 in data["cells"]:
    top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))
for name, x0, y0, x1, y1 in data["wires"]:
    if name in layers:
        top.shapes(layers[name]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name in colours:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0"
    node.fill_color = colours[name]
    node.frame_color = colours[name] if name != "released" else 0xbdbdbd
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
x0, y0, x1, y1 = data["area"]
view.zoom_box(pya.DBox(x0 * 0.001, y0 * 0.001, x1 * 0.001, y1 * 0.001))
pixels = int(width)
view.save_image(image, pixels, int(pixels * (y1 - y0) / (x1 - x0)))
