import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers and the supply straps, in the kit's own colours; everything else stays hidden.
SHOWN = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 0)}

gds_path, layers_path, image_path, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

view = lay.LayoutView()
view.load_layout(gds_path, 0)
view.load_layer_props(layers_path)
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    properties.visible = (properties.source_layer, properties.source_datatype) in SHOWN
    view.set_layer_properties(node, properties)
    node.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("scale-bar-visible", "false")

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(image_path, width, height, 0, 0, 0, box.enlarged(5, 5), False)
