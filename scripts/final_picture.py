# Whole die and west end of the spine, from the dump of final_picture.sh
import os
import pya

WIDTH = 1200

# kind, legend, colour, dither pattern (0 solid, 1 hollow), frame width
# The text layers have no frame, since a frame puts a dot at each text's
# origin.
STYLES = [
    ("outline", None, 0x000000, 1, 1),
    ("macro", "lane macro", 0x6e6e6e, 0, 2),
    ("sram", "SRAM macro", 0x1f3f7a, 0, 1),
    ("logic", "standard cells", 0xf6b26b, 0, 0),
    ("tile_logic", "tile buffer cells (u_tile_buffer)", 0xf0e442, 0, 0),
    ("port_logic", "resolve port cells (u_rsv_port)", 0xff7f0e, 0, 0),
    ("port_register", "resolve port registers (u_rsv_port)", 0xd62728, 0, 0),
    ("M2", "M2", 0x9e9e9e, 0, 1),
    ("M3", "M3", 0x5fa8c8, 0, 1),
    ("M4", "M4", 0x4daf4a, 0, 1),
    ("M5", "M5", 0x1b7f6f, 0, 1),
    ("M6", "M6", 0x7570b3, 0, 1),
    ("M7", "M7", 0xc0449a, 0, 1),
    ("pin", "signal pins", 0x000000, 0, 1),
    ("port_pin", "resolve port pins (rsv_)", 0xd62728, 0, 1),
    ("label", None, 0x000000, 0, 0),
    ("sram_label", None, 0xffffff, 0, 0),
]
LANE_FILL = 0xdedede
CELLS = {"logic", "tile_logic", "port_logic", "port_register"}
WIRES = {"M2", "M3", "M4", "M5", "M6", "M7"}
KEY = 0xff00ff
WIRE_WEIGHT = 0.4

objects = {}
with open(os.environ["PICTURE_DUMP"]) as dump:
    for line in dump:
        kind, name, *values = line.split()
        if kind == "wire":
            kind = name
        if kind == "pin" and name.startswith("rsv_"):
            kind = "port_pin"
        box = pya.DBox(*(float(value) for value in values))
        objects.setdefault(kind, []).append((name, box))
die = objects["die"][0][1]


def union(boxes):
    total = pya.DBox()
    for box in boxes:
        total += box
    return total


def render(window, picture, fold):
    scale = window.width() / (WIDTH - 40)
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number + 1, 0) for number, (kind, *_) in enumerate(STYLES)}

    # objects clipped to the window
    half = 2.5 * scale
    drawn = set()
    for kind, boxes in objects.items():
        if kind not in layers:
            continue
        style = fold.get(kind, kind)
        for name, box in boxes:
            limit = window
            if kind.endswith("pin"):
                centre = box.center()
                box = pya.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
                limit = window.enlarged(half, half)
            clipped = box & limit
            if not clipped.empty():
                top.shapes(layers[style]).insert(clipped)
                drawn.add(style)
    top.shapes(layers["outline"]).insert(window)
    top.shapes(layers["outline"]).insert(die & window)

    # SRAM names
    for name, box in objects.get("sram", []):
        parts = name.replace("\\", "").split(".")
        if len(parts) > 1 and window.contains(box.center()) and box.width() > 12 * len(parts[1]) * scale:
            text = pya.DText(parts[1], pya.DTrans(pya.DVector(box.center().x, box.top - 6 * scale)))
            text.halign = pya.HAlign.HAlignCenter
            text.valign = pya.VAlign.VAlignTop
            top.shapes(layers["sram_label"]).insert(text)

    # legend and scale bar below the window
    length = next(step for step in (1000, 500, 200, 100, 50, 20, 10, 5, 2, 1) if step <= window.width() / 8)
    swatch = 12 * scale
    x = window.left
    y = window.bottom - 20 * scale
    rows = 1
    for kind, legend, *_ in STYLES:
        if legend is None or kind not in drawn:
            continue
        advance = swatch + (8 * len(legend) + 28) * scale
        if x + advance > window.right - length - 80 * scale:
            x = window.left
            y -= 20 * scale
            rows += 1
        top.shapes(layers[kind]).insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        text = pya.DText(legend, pya.DTrans(pya.DVector(x + swatch + 4 * scale, y)))
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(text)
        x += advance
    right = window.right
    bar = window.bottom - 20 * scale
    top.shapes(layers["label"]).insert(pya.DBox(right - length, bar - 2 * scale, right, bar + 2 * scale))
    text = pya.DText(f"{length} um", pya.DTrans(pya.DVector(right - length - 6 * scale, bar)))
    text.halign = pya.HAlign.HAlignRight
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["label"]).insert(text)

    view = pya.LayoutView()
    view.set_config("grid-visible", "false")
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "picture"
    for number, (kind, legend, colour, pattern, frame) in enumerate(STYLES):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@1"
        properties.fill_color = LANE_FILL if kind == "macro" else colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = frame
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    shown = window.enlarged(20 * scale, 20 * scale)
    shown.bottom -= 20 * rows * scale
    height = round(WIDTH * shown.height() / shown.width())

    # Lanes and cells, then wires, then SRAMs, pins and labels, each drawn
    # alone. The wires are blended in at a fraction of their colour, because
    # at this scale the spine's routing covers every pixel and would hide the
    # cells below.
    def draw(group, background):
        view.set_config("background-color", f"#{background:06x}")
        layer = view.begin_layers()
        for kind, *_ in STYLES:
            properties = layer.current()
            properties.visible = kind in group
            view.set_layer_properties(layer, properties)
            layer.next()
        return view.get_pixels_with_options(WIDTH, height, 0, 1, 0.0, shown)

    base = draw({"macro"} | CELLS, 0xffffff)
    wires = draw(WIRES, KEY)
    marks = draw({"sram", "outline", "pin", "port_pin", "label", "sram_label"}, KEY)
    key = 0xff000000 | KEY
    for y in range(height):
        for x in range(WIDTH):
            mark = marks.pixel(x, y)
            if mark != key:
                base.set_pixel(x, y, mark)
                continue
            wire = wires.pixel(x, y)
            if wire != key:
                below = base.pixel(x, y)
                mixed = 0xff000000
                for shift in (16, 8, 0):
                    mixed |= round(((below >> shift) & 255) * (1 - WIRE_WEIGHT) + ((wire >> shift) & 255) * WIRE_WEIGHT) << shift
                base.set_pixel(x, y, mixed)
    base.write_png(picture)


render(die, os.environ["PICTURE_WHOLE"], {kind: "logic" for kind in CELLS})

# West end: the resolve port's cells and the tile banks, out to the die edge
port = [box for kind in ("port_logic", "port_register") for _, box in objects.get(kind, [])]
banks = [box for name, box in objects.get("sram", []) if name.startswith("u_tile_buffer")]
if not port or not banks:
    raise RuntimeError("no resolve port cells or tile buffer SRAMs")
west = union(port + banks)
west.left = die.left
west = west.enlarged(3, 3)
render(west, os.environ["PICTURE_WEST"], {})
