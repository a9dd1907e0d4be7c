# Lanarkite-RA revision A, flat block
include = "signoff/lanarkite_ra.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lanarkite_ra/1_synth.v"
odb = "build/lanarkite_ra/7_final.odb"
gds = "build/lanarkite_ra/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
