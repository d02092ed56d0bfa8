source [file join [file dirname [info script]] settings.tcl]

load_stage scan_stitch

# PORT SYNCHRONIZERS
# fab_rst_n reaches the core's synchronizer with only the crossing bound's
# 6.25 ns less the bus budget of 5.0 ns and the mean fabric clock arrival, so
# that synchronizer stands at its pin. Legalization moves it to a free site.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {port pattern} $pin_synchronizers {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  if {$moved == 0} {
    error "no instance matches $pattern"
  }
  puts "placed $moved instance(s) of $pattern at $port"
}

# PORT BUFFERS
# Every switching port sees a buffer of its own, so that the chip's drivers and
# loads do not depend on the logic behind the port.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# The functional constraints hold scan_en by case analysis, and repair leaves
# such ports unbuffered unless told otherwise. The enable needs its tree.
estimate_parasitics -placement
repair_design {*}[tool_options repair_design_ports]

# SETUP REPAIR
# Global placement ran inside the regions with the netlist untouched, so the
# buffering and sizing for timing are done here, where cells stay put.
repair_timing -setup

# LEGALIZATION
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
