# Picture of a DEF or GDS for the run records:
#   klayout -zz -r scripts/layout_image.py -rd layout=FILE.def -rd png=FILE.png
import os
import pya

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
sram_lef = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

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
view.save_image(png, 1300, 1000)
