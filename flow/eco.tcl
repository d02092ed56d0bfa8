source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage route {slow fast}
file mkdir $report_dir

# Each corner reads the extraction back from a SPEF with its own capacitance.
proc extracted_slacks {} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build_dir/eco.spef
  foreach corner {slow fast} {
    write_corner_spef $::build_dir/eco.spef $corner $::build_dir/eco_$corner.spef
    read_spef -corner $corner $::build_dir/eco_$corner.spef
  }
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

# TIMING ON EXTRACTED PARASITICS
lassign [extracted_slacks] setup_before hold_before
puts [format "before the ECO: setup WNS %.3f ns, hold WNS %.3f ns" $setup_before $hold_before]

# REPAIR
# Slew and load are repaired on the extracted wires first, since detours of the
# router can leave a long net over its limits. Fill is taken out so that new
# and resized cells find room, and the router reroutes the nets that changed.
remove_fillers
global_route -start_incremental
set_max_transition $repair_slew_limit [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement
lassign [extracted_slacks] setup_after hold_after

# REPORTS
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
set summary [open $report_dir/eco_summary.txt w]
puts $summary [format "before the ECO: setup WNS %.3f ns, hold WNS %.3f ns" $setup_before $hold_before]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns" $setup_after [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.3f ns, TNS %.3f ns" $hold_after [sta::total_negative_slack -min]]
puts $summary "router DRC report eco_drc.rpt"
puts $summary "antenna violations $antenna_nets"
close $summary
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report_dir/eco_hold_paths.txt
report_checks -from [get_clocks fab_clk] -to [get_clocks core_clk] -path_delay max -group_path_count 3 -digits 3 \
  > $report_dir/eco_crossings.txt
puts [exec cat $report_dir/eco_summary.txt]

save_stage eco
