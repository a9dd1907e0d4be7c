# Picture of a DEF or GDS for the run records:
#   klayout -zz -r scripts/layout_image.py -rd layout=FILE.gds -rd png=FILE.png
import os
import pya

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
sram_lef = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
width, height = 1300, 1000

# A DEF is drawn with the kit's layer colours
if not layout.endswith(".gds"):
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
        os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef)) if name.endswith("_bm_bist.lef")
    ]
    options.lefdef_config = lefdef
    view = pya.LayoutView()
    view.load_layout(layout, options, True)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, height)
    raise SystemExit(0)

# A GDS is redrawn in four layers that read at a small size: SRAMs, logic cells, Metal5 and TopMetal1.
# Fill, tap and decap cells cover the whole core, so they are left out of the logic layer.
source = pya.Layout()
source.read(layout)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
macro_layer = picture.layer(1, 0)
logic_layer = picture.layer(2, 0)
metal5_layer = picture.layer(67, 0)
topmetal1_layer = picture.layer(126, 0)

macros = pya.Region()
logic = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("RM_IHPSG13"):
        macros.insert(box)
    elif not any(word in name for word in ("fill", "decap", "tap", "antenna")):
        logic.insert(box)
canvas.shapes(macro_layer).insert(macros.merged())
canvas.shapes(logic_layer).insert(logic.merged() - macros)

for number, target in ((67, metal5_layer), (126, topmetal1_layer)):
    index = source.find_layer(number, 0)
    if index is not None:
        canvas.shapes(target).insert(pya.Region(top.begin_shapes_rec(index)))

canvas.shapes(picture.layer(3, 0)).insert(top.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = (
    ((3, 0), "#000000", "#ffffff", 1, "die"),
    ((2, 0), "#c8b48c", "#c8b48c", 0, "logic cells"),
    ((1, 0), "#2f4f7f", "#2f4f7f", 0, "SRAMs"),
    ((67, 0), "#2e8b57", "#2e8b57", 5, "Metal5"),
    ((126, 0), "#c0392b", "#c0392b", 1, "TopMetal1"),
)
for (number, datatype), frame, fill, dither, label in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = dither
    properties.name = label
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
