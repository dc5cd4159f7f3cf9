import sys

import klayout.db as db
import klayout.lay as lay

# One colour per unit, so that the picture shows where each part of the data flow landed.
COLOURS = {
    "die": 0x000000,
    "bank": 0x4f6d8f,
    "strap": 0xc8a000,
    "pin": 0xd00000,
    "u_event_fifo": 0x2ca02c,
    "u_scan_datapath": 0x1f77b4,
    "u_record_unit": 0x9467bd,
    "u_pass_control": 0xff7f0e,
    "u_scan_sequencer": 0x8c564b,
    "g_lane[0]": 0xe377c2,
    "g_lane[1]": 0xbcbd22,
    "u_bank_ports": 0x17becf,
    "other": 0x9a9a9a,
}

boxes_path, image_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hpu_slice")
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
    properties.dither_pattern = 1 if name == "die" else 0
    view.set_layer_properties(node, properties)
    node.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("scale-bar-visible", "false")
view.max_hier()
view.zoom_box(die.enlarged(5, 5))
height = int(width * die.height() / die.width())
view.save_image_with_options(image_path, width, height, 0, 0, 0, die.enlarged(5, 5), False)
