# Layout picture: boxes drawn by KLayout
import os
import pya

colours = {
    "die": 0x000000, "macro": 0x7f7f7f, "pin": 0xd62728, "other": 0xc7c7c7, "marker": 0xff0000,
    "lane0": 0x1f77b4, "lane1": 0x2ca02c, "store": 0xff7f0e,
    "parser": 0x9467bd, "merge": 0x8c564b, "queues": 0xe377c2, "returns": 0x17becf, "banks": 0xbcbd22,
}

# Read the boxes
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        group, *numbers = line.split()
        x0, y0, x1, y1 = (float(n) for n in numbers)
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        box = pya.DBox(x0, y0, x1, y1)
        if group == "die":
            top.shapes(layers[group]).insert(pya.DPath([box.p1, pya.DPoint(x0, y1), box.p2, pya.DPoint(x1, y0), box.p1], 0.5))
        else:
            top.shapes(layers[group]).insert(box)

# Draw each group in its own colour
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for group, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = colours.get(group, 0x444444)
    properties.frame_color = colours.get(group, 0x444444)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "600")), int(os.environ.get("PICTURE_HEIGHT", "800")))
print("Picture: " + os.environ["PICTURE_PNG"])
