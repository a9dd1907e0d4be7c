# Scan replace, ahead of the power grid

source flow/common.tcl
read_stage 2_1_floorplan
read_constraints

# Every flop becomes a mux-D scan flop
# scan_replace must run before pdngen, since it crashes on IHP once the grid exists.
scan_replace

save_stage 2_2_scan
