source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage cts {slow fast}

# ROUTING RESOURCES
# Metal2 and Metal3 carry the pin access of the rows, so the global router
# leaves them a larger share for detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# Without -allow_congestion an overflow stops the flow here, ahead of detailed
# routing. Edges over the adjusted capacity that still have free tracks pass.
file mkdir $report_dir
global_route -congestion_iterations 100 \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
keep_spares
set_max_transition $repair_slew_limit [current_design]
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup
guard_memory_hold
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_hold]
release_spares
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $report_dir/route_congestion.rpt
check_placement

# REPORTS
estimate_parasitics -global_routing
set summary [open $report_dir/global_route_summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/global_route_setup_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $report_dir/global_route_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report_dir/global_route_hold_paths.txt
report_worst_slack -max
report_worst_slack -min

save_stage global_route
