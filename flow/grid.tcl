source [file join [file dirname [info script]] settings.tcl]

load_stage scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails reach TopMetal1 through stacked vias. Metal5 straps along the rows
# cost the rails beside them those vias (PDN-0178), so Metal5 carries
# straps over the memories only.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer]

# MEMORY GRID
# The memories' supply pins run north and south on Metal4 (VDD! in the
# lower part, VDDARRAY! in the upper, VSS! over the full height), so Metal5
# straps across the whole macro meet all three.
# Each memory stands half the pair gap further out than the shared edge of
# an abutted pair, so its pin edge's halo is that much narrower here, and
# the core grid's rails are cut where they were with the pairs abutted. A
# halo edge close to a rail costs the rail its via stacks to TopMetal1.
# R0 memories have their pin edge south, MX memories north.
set pin_edge_halo [expr {$macro_halo - $memory_pair_gap / 2.0}]
foreach {grid orientation halo} [list \
    memories_south R0 [list $macro_halo $pin_edge_halo $macro_halo $macro_halo] \
    memories_north MX [list $macro_halo $macro_halo $macro_halo $pin_edge_halo]] {
  define_pdn_grid -name $grid -macro -cells $memory_masters -orient $orientation -grid_over_boundary \
    -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid $grid -layer $memory_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
  add_pdn_connect -grid $grid -layers [list $memory_pin_layer $memory_strap_layer]
  add_pdn_connect -grid $grid -layers [list $memory_strap_layer $strap_layer]
}

# A rail without its via stacks is fed over far longer spans, so any via
# that can't be placed stops the stage.
set failed_vias $report_dir/grid_failed_vias.rpt
file delete $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias] && [file size $failed_vias] > 0} {
  error "the grid could not place every via: $failed_vias"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage grid
