# Layout picture of a placed or routed level, from its DEF and the LEF views
import os
import pya

lef_files = os.environ["PICTURE_LEFS"].split()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pins = False
config.produce_lef_pins = False
# Supply straps and rails hide the cells and signal wires beneath them
config.produce_special_routing = False

layout = pya.Layout()
layout.read(os.environ["PICTURE_DEF"], options)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-font", "0")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.max_hier()
view.add_missing_layers()

# Pin and label layers only clutter a whole-block view
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if node.source_datatype in (1, 2):
        node.visible = False
    layer.next()
view.set_config("text-visible", "false")
view.set_config("show-properties-as-text", "false")
view.zoom_fit()

# Die outline only, so that port names outside it are cut off
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
box = layout.top_cell().dbbox_per_layer(outline) if outline is not None else layout.top_cell().dbbox()
view.zoom_box(box)

width = int(os.environ.get("PICTURE_WIDTH", "1200"))
height = max(200, int(width * box.height() / max(box.width(), 1.0)))
view.save_image(os.environ["PICTURE_PNG"], width, height)
