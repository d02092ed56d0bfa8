# Writes a bad copy of a layout for the clock spans check: one register
# behind the gate or clone CLOCK_SPANS_BAD_GATE, found through the buffers
# and inverters of its tree, moves by CLOCK_SPANS_BAD_SHIFT um in x, or in
# y where x has no room, and the copy is written to CLOCK_SPANS_BAD_DB.
source [file join [file dirname [file normalize [info script]]] .. .. .. flow settings.tcl]

read_db $::env(CLOCK_SPANS_BAD_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gate [$block findInst $::env(CLOCK_SPANS_BAD_GATE)]
if {$gate eq "NULL"} {
  error "no gate $::env(CLOCK_SPANS_BAD_GATE)"
}
set shift [expr {round($::env(CLOCK_SPANS_BAD_SHIFT) * $dbu)}]

set nets [list [[$gate findITerm GCLK] getNet]]
set register ""
while {[llength $nets] && $register eq ""} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $gate} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
      foreach pin [$load getITerms] {
        if {[$pin isOutputSignal]} {
          lappend nets [$pin getNet]
        }
      }
    } else {
      set register $load
      break
    }
  }
}
if {$register eq ""} {
  error "no register behind [$gate getName]"
}
lassign [$register getLocation] x y
if {$x + $shift + [[$register getMaster] getWidth] <= [$core xMax]} {
  set x [expr {$x + $shift}]
} elseif {$x - $shift >= [$core xMin]} {
  set x [expr {$x - $shift}]
} elseif {$y + $shift <= [$core yMax]} {
  set y [expr {$y + $shift}]
} else {
  set y [expr {$y - $shift}]
}
set status [$register getPlacementStatus]
$register setPlacementStatus PLACED
$register setLocation $x $y
$register setPlacementStatus $status
puts "moved [$register getName] behind [$gate getName] to ($x, $y)"
write_db $::env(CLOCK_SPANS_BAD_DB)
