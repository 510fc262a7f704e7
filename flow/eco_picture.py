# The ECO's region of the routed top: its new cells, the gates it removed and
# the routed cells around them, from the list of eco_picture.tcl
import os
import pya

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("eco")
names = ["cell", "block", "eco", "removed"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}

region = None
for line in open(os.environ["PICTURE_TSV"]):
    kind, name, *values = line.rstrip("\n").split("\t")
    shape = pya.DBox(*[float(value) for value in values])
    if kind == "die":
        continue
    top.shapes(layers[kind]).insert(shape)
    if kind in ("eco", "removed"):
        region = shape if region is None else region + shape

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.set_config("cell-box-visible", "false")
view.max_hier()
view.clear_layers()
styles = {
    "cell": ("#c9d3dc", "#c9d3dc", 0, 0),
    "removed": ("#1f5fa8", "#ffffff", 3, 1),
    "eco": ("#c0182a", "#c0182a", 1, 0),
    "block": ("#b8651b", "#f2c894", 2, 0),
}
for name in names:
    frame, fill, width, hollow = styles[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.width = width
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
region = region.enlarged(30, 30)
view.zoom_box(region)
width = int(os.environ.get("PICTURE_WIDTH", "800"))
view.save_image(os.environ["PICTURE_PNG"], width, int(width * region.height() / region.width()))
