source [file join [file dirname [info script]] settings.tcl]

load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PIN TABLE
# Every signal pin stands exactly where the release 1.1 layout of this
# revision put it. The pin placer follows the netlist, so a new netlist would
# move pins that the chip has already wired. The table gives each shape
# relative to its pin's location, and place_pin takes the centre. Supply pins
# come from the grid stage.
set table [open $pin_table]
set rows [split [string trimright [read $table] \n] \n]
close $table

set placed {}
foreach line $rows {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    name {
      continue
    }
    units {
      set units [lindex $fields 1]
      continue
    }
    diearea {
      set die_box [lmap value [lrange $fields 1 4] {expr {round($value * $dbu / double($units))}}]
      if {$die_box ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
        error "the die [$die xMin] [$die yMin] [$die xMax] [$die yMax] is not the pin table's $die_box"
      }
      continue
    }
  }
  if {[string match #* $line]} {
    continue
  }
  if {[llength $fields] != 13} {
    error "pin table line not read: $line"
  }
  lassign $fields name direction use port layer x_low y_low x_high y_high status x y orientation
  if {$use in {POWER GROUND}} {
    continue
  }
  set centre_x [expr {($x + ($x_low + $x_high) / 2.0) / $units}]
  set centre_y [expr {($y + ($y_low + $y_high) / 2.0) / $units}]
  place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] -force_to_die_boundary
  lappend placed $name
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] ports are not in the pin table, among them [lrange $missing 0 4]"
}
puts "pins placed from the table: [llength $placed]"

save_stage pins
