source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage eco

# CHECKS
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# OUTPUTS
# Sign-off reads the DEF, and the GDS is streamed from it.
save_stage final
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v
