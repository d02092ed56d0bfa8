source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage global_route {slow fast}

# FILL
# Plain fill only: the kit's decap cells break rule M1.b beside some cells,
# and fill placed before detailed routing routes clean.
filler_placement $filler_cells
global_connect
check_placement

# DETAILED ROUTE
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# CHECKS
check_antennas -report_file $report_dir/route_antennas.rpt
set summary [open $report_dir/route_summary.txt w]
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type:} [exec cat $report_dir/route_drc.rpt]]]
}
puts $summary "router DRC violations $violations"
close $summary

save_stage route
