# Stream the final DEF to GDS with the kit's cell and SRAM layouts (run by klayout -zz -rd build_dir=...)
import os
import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram_dir, "lef", name + ".lef") for name in srams]
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")

# Cell layouts come from the GDS libraries, not from the LEF abstracts
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")] + \
                            [os.path.join(sram_dir, "gds", name + ".gds") for name in srams]

layout = pya.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)

# Every placed master must have found its layout
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)[:20]))

layout.write(os.path.join(build_dir, "final.gds"))
print("wrote", os.path.join(build_dir, "final.gds"), "top", layout.top_cell().name)
