# Placement picture from the outlines that picture.tcl writes
import pya

styles = {
    "die": (0, 0x303030, None),
    "logic": (1, 0xe8d36a, 0xe8d36a),
    "buffer": (2, 0x5fae5f, 0x5fae5f),
    "flop": (3, 0xc8453c, 0xc8453c),
    "macro": (4, 0x4f6d8f, 0x9fb3c8),
    "pin": (5, 0x000000, 0x000000),
    "new": (6, 0x7b2fbe, 0x7b2fbe),
    "square": (7, 0x0050ff, None),
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in corners)
        if kind == "pin":
            x1, y1, x2, y2 = x1 - 600, y1 - 60, x2, y2 + 60
        if kind in ("die", "square"):
            outline = [pya.Point(x1, y1), pya.Point(x2, y1), pya.Point(x2, y2), pya.Point(x1, y2), pya.Point(x1, y1)]
            top.shapes(layers[kind]).insert(pya.Path(outline, 200 if kind == "die" else 1200))
        else:
            top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placement"
for kind, (number, frame, fill) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill if fill is not None else frame
    properties.dither_pattern = 0 if fill is not None else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
pixels = int(width)
bounds = layout.top_cell().dbbox()
# An optional window "x1,y1,x2,y2" in um shows one part of the die
if "window" in globals() and window:
    x1, y1, x2, y2 = (float(value) for value in window.split(","))
    bounds = pya.DBox(x1, y1, x2, y2)
    view.zoom_box(bounds)
view.save_image(image, pixels, int(pixels * bounds.height() / bounds.width()) + 1)
