source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage eco

# CHECKS
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# NAMES
# A netlist reader refuses an instance and a net of the same name.
set block [ord::get_db_block]
set net_names [lsort [lmap net [$block getNets] {$net getName}]]
set clashes {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $net_names [$inst getName]] >= 0} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes] > 0} {
  error "[llength $clashes] instances share a net's name, such as [lindex $clashes 0]"
}

# OUTPUTS
# Sign-off reads the DEF, and the GDS is streamed from it.
save_stage final
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v
