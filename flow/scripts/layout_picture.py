import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

folder = sys.argv[1]

colours = {
    "sram": 0x444444, "bank0": 0xd62728, "bank1": 0x1f77b4, "bank2": 0x2ca02c, "bank3": 0x9467bd,
    "shared": 0xff7f0e, "tap": 0xbbbbbb, "vdd_M5": 0xe377c2, "vss_M5": 0x17becf, "vdd_M6": 0xbcbd22,
    "vss_M6": 0x8c564b, "pin": 0x000000,
}
pictures = {
    "placement.png": ["sram", "bank0", "bank1", "bank2", "bank3", "shared", "tap", "pin"],
    "grid.png": ["sram", "tap", "vdd_M5", "vss_M5", "vdd_M6", "vss_M6", "pin"],
}

# one layer a group
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tci_part")
numbers = {group: index + 1 for index, group in enumerate(colours)}
with open(os.path.join(folder, "shapes.csv")) as table:
    for group, x1, y1, x2, y2 in csv.reader(table):
        layer = layout.layer(numbers[group], 0)
        top.shapes(layer).insert(db.Box(int(x1), int(y1), int(x2), int(y2)))
shapes = os.path.join(folder, "shapes.gds")
layout.write(shapes)

groups = {number: group for group, number in numbers.items()}
for picture, shown in pictures.items():
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(shapes, True)
    view.max_hier()
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current().dup()
        group = groups[properties.source_layer]
        properties.visible = group in shown
        properties.fill_color = 0xff000000 | colours[group]
        properties.frame_color = 0xff000000 | colours[group]
        properties.dither_pattern = 5 if group == "sram" else 0
        view.set_layer_properties(entry, properties)
        entry.next()
    view.zoom_fit()
    view.save_image(os.path.join(folder, picture), 1000, 1000)
