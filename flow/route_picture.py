import pya

# gds, image and width come from klayout's -rd options
colours = {20: 0x4e79a7, 30: 0xf28e2b, 40: 0x59a14f, 50: 0xe15759, 60: 0x9c9c9c}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# signal wires of the top cell on M2 to M6, M6 last so that the supply straps stay behind nothing
for number in sorted(colours):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colours[number]
    node.frame_color = colours[number]
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.min_hier_levels = 0
view.max_hier_levels = 2
view.set_config("cell-box-visible", "false")

box = top.dbbox()
view.zoom_box(box.enlarged(1.0, 1.0))
pixels = int(width)
view.save_image(image, pixels, int(pixels * (box.height() + 2) / (box.width() + 2)))
