# Floorplan picture of the routed top: tiles, SRAMs, the spine's cells and
# the ports by side, drawn from the outline list of plan_picture.tcl
import os
import re
import pya

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("plan")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "cell", "tile", "sram", "port", "label"], 1)}

def box(values):
    return pya.DBox(*[float(value) for value in values])

ports = {}
labels = []
for line in open(os.environ["PICTURE_TSV"]):
    kind, name, *values = line.rstrip("\n").split("\t")
    shape = box(values)
    if kind == "die":
        die = shape
        top.shapes(layers["die"]).insert(shape)
    elif kind == "cell":
        top.shapes(layers["cell"]).insert(shape)
    elif kind == "block":
        tile = re.match(r"u_tile(\d+)$", name)
        top.shapes(layers["tile" if tile else "sram"]).insert(shape)
        if tile:
            labels.append(("pna_tile " + tile.group(1), shape.center().x, shape.center().y))
    elif kind == "port":
        ports[name] = shape

# Ports are a few um wide, so each is drawn as a 20 um mark on its edge
mark = 36.0
for shape in ports.values():
    centre = shape.center()
    x = min(max(centre.x, die.left + mark / 2), die.right - mark / 2)
    y = min(max(centre.y, die.bottom + mark / 2), die.top - mark / 2)
    top.shapes(layers["port"]).insert(pya.DBox(x - mark / 2, y - mark / 2, x + mark / 2, y + mark / 2))

# Side and region names
labels += [
    ("west: ADC", die.left + 400, die.center().y + 30),
    ("north: AHB-Lite", die.center().x + 300, die.top - 130),
    ("east: stream", die.right - 380, die.center().y + 30),
    ("south: scan", die.center().x + 300, die.bottom + 80),
    ("SRAMs", die.right - 380, die.bottom + 260),
    ("spine", 1594, die.center().y + 30),
]
for text, x, y in labels:
    label = pya.DText(text, pya.DTrans(x, y))
    label.size = 70
    label.halign = pya.HAlign.HAlignCenter
    top.shapes(layers["label"]).insert(label)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "50")
view.set_config("text-font", "2")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.set_config("cell-box-visible", "false")
view.max_hier()
view.clear_layers()
styles = {
    "die": ("#000000", "#ffffff", 2, 1),
    "cell": ("#9db4c8", "#9db4c8", 0, 0),
    "tile": ("#1f5fa8", "#d6e4f5", 3, 0),
    "sram": ("#b8651b", "#f2c894", 2, 0),
    "port": ("#c0182a", "#c0182a", 1, 0),
    "label": ("#000000", "#000000", 1, 1),
}
for name in ["die", "cell", "tile", "sram", "port", "label"]:
    frame, fill, width, hollow = styles[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.width = width
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(die.enlarged(5, 5))
width = int(os.environ.get("PICTURE_WIDTH", "480"))
view.save_image(os.environ["PICTURE_PNG"], width, int(width * die.height() / die.width()))
