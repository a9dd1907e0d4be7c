# Picture of the text that scripts/eco_c_picture.tcl writes:
#   klayout -zz -r scripts/eco_c_picture.py -rd text=FILE.txt -rd png=FILE.png
# SRAMs in blue, the patch's cells in red, its new flops in green, and the path ends it meets (queue_nearly_full,
# the VLC aligner's in_valid, the MagSgn counts, the input buffer's port and skid registers) in yellow.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco_c")
colours = {"die": 0x808080, "macro": 0x3070d0, "cell": 0xe03030, "flop": 0x20c040, "end": 0xf0d020}
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}
with open(text) as handle:
    for line in handle:
        kind, *values = line.split()
        x1, y1, x2, y2 = (float(value) for value in values)
        if kind in ("cell", "flop", "end"):
            # Small cells are drawn 6 um wide so that they show at this scale
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            x1, y1, x2, y2 = cx - 3, cy - 3, cx + 3, cy + 3
        box = pya.DBox(x1, y1, x2, y2)
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2), pya.DPoint(x1, y2), pya.DPoint(x1, y1)], 4))
        else:
            top.shapes(layers[kind]).insert(box)
view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind)}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1300, 1000)
