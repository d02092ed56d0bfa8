# Clock tree spans of a routed layout: how far each gate clone's registers
# lie apart, and the mean fanout and half-perimeter of the tree builder's
# cells by kind and size. A measurement for comparing the two revisions, not
# a check: it prints figures and passes nothing.
#   make clock-spans [REVISION=strip]
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set db_file [setting_from_env CLOCK_SPANS_DB [stage_odb final]]
read_db $db_file
set block [ord::get_db_block]
puts "Clock tree spans of the $revision revision in [file tail $db_file]"

proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

# Registers below each clone, through the buffers and inverters of its tree.
set total 0.0
set clones 0
foreach inst [$block getInsts] {
  if {![string match *_clone_* [$inst getName]] || [$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  set nets [list [[$inst findITerm GCLK] getNet]]
  set points {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
        foreach pin [$load getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] == 0} {
    error "clone [$inst getName] reaches no register"
  }
  set span [half_perimeter $points]
  puts [format "clone %-80s %4d registers %7.1f um" [$inst getName] [llength $points] $span]
  set total [expr {$total + $span}]
  incr clones
}
if {$clones == 0} {
  error "no gate clone in $db_file"
}
puts [format "clones %d, mean half-perimeter of their registers %.1f um" $clones [expr {$total / $clones}]]

# The builder's cells: leaves and the levels above them.
set counts {}
set fanouts {}
set spans {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq ""} {
    continue
  }
  set points [list [$inst getLocation]]
  set fanout 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
  }
  if {$fanout == 0} {
    continue
  }
  set key "[expr {[string match *leaf* [$inst getName]] ? {leaf} : {level}}] [[$inst getMaster] getName]"
  dict incr counts $key
  dict set fanouts $key [expr {([dict exists $fanouts $key] ? [dict get $fanouts $key] : 0) + $fanout}]
  dict set spans $key [expr {([dict exists $spans $key] ? [dict get $spans $key] : 0.0) + [half_perimeter $points]}]
}
puts [format "%-22s %6s %7s %9s" cell count fanout hpwl_um]
foreach key [lsort [dict keys $counts]] {
  set count [dict get $counts $key]
  puts [format "%-22s %6d %7.2f %9.1f" $key $count [expr {double([dict get $fanouts $key]) / $count}] [expr {[dict get $spans $key] / $count}]]
}
