# Metal fill and hand-off views

source flow/common.tcl
read_stage 6_route

density_fill -rules $platform_dir/fill.json
global_connect
check_supplies

save_stage 7_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v
