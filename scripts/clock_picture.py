# Clock nets drawn as straight lines from driver to each load, over the macros
import os
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
wires = layout.layer(3, 0)


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return pya.DBox(x0, y0, x1, y1)


with open(os.environ["CLOCK_DUMP"]) as dump:
    for line in dump:
        kind, *values = line.split()
        if kind == "die":
            top.shapes(outline).insert(box(values))
        elif kind == "macro":
            top.shapes(macros).insert(box(values))
        elif kind == "net":
            points = [float(value) for value in values]
            driver = pya.DPoint(points[0], points[1])
            for index in range(2, len(points), 2):
                load = pya.DPoint(points[index], points[index + 1])
                top.shapes(wires).insert(pya.DPath([driver, load], 0.4))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "clock"
for layer, colour, pattern in ((outline, 0x000000, 1), (macros, 0x9fb8d0, 0), (wires, 0xc02020, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1200, 420)
