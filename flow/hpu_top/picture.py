import sys

import klayout.db as db
import klayout.lay as lay

# One colour per unit, so that the picture shows where each part of the data flow landed.
COLOURS = {
    "die": 0x000000,
    "slice": 0x4f6d8f,
    "line_buffer": 0x7f7f7f,
    "keepout": 0xd0d0d0,
    "pin": 0xd00000,
    "u_receiver": 0x9467bd,
    "u_control": 0xff7f0e,
    "u_merger": 0x2ca02c,
    "u_output_unit": 0x1f77b4,
    "u_register_file": 0x8c564b,
    "u_ring_node": 0xe377c2,
    "u_pass_sequencer": 0xbcbd22,
    "other": 0x9a9a9a,
}

boxes_path, image_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hpu_top")
layers = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS)}

die = None
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        box = db.DBox(*map(float, numbers))
        if kind == "die":
            die = box
        top.shapes(layers[kind if kind in layers else "other"]).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
names = list(COLOURS)
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    name = names[properties.source_layer]
    properties.fill_color = 0xff000000 | COLOURS[name]
    properties.frame_color = 0xff000000 | COLOURS[name]
    properties.dither_pattern = 1 if name in ("die", "slice", "line_buffer") else 0
    view.set_layer_properties(node, properties)
    node.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("scale-bar-visible", "false")
view.max_hier()
frame = die.enlarged(10, 10)
view.zoom_box(frame)
height = int(width * frame.height() / frame.width())
view.save_image_with_options(image_path, width, height, 0, 0, 0, frame, False)
