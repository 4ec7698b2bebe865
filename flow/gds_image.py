import sys

import klayout.lay as lay

gds_file, layer_file, image_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
shown = sys.argv[5:]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(layer_file)

# only the named layers, since the supply mesh and the device layers would hide the wiring
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = any(name in node.name.split() for name in shown) and "drawing" in node.name
    layers.next()
view.max_hier()
box = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(box)
view.save_image(image_file, width, round(width * box.height() / box.width()))
