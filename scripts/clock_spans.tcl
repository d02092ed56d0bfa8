# Clock spans of a layout: how far apart the registers of each clock gate
# and gate clone lie, and the mean fanout and half-perimeter of the tree
# builder's cells by kind and size.
#
# The check: no clock gate or clone outside the memory wrappers may have
# registers further apart in x or in y than the clock tree stage's reach
# (clone_reach in the flow's settings), measured between the centres of the
# cells that its tree reaches, through the buffers and inverters below it.
# Each such gate prints a FAIL line, and the script then exits with an
# error. Two kinds are printed and not judged: a memory wrapper's gate,
# which stays whole since its tree serves one memory and the registers
# around it, and the spare gates (each tap's spare gate and the gates of its
# islands), whose clocks are off in functional mode and which the tree
# stage's balance takes as targets that never set its level.
#   make clock-spans [REVISION=strip] [CLOCK_SPANS_STAGE=cts]
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set db_file [setting_from_env CLOCK_SPANS_DB [stage_odb [setting_from_env CLOCK_SPANS_STAGE final]]]
set reach [setting_from_env CLOCK_SPANS_REACH $clone_reach]
if {![file readable $db_file]} {
  puts "FAIL cannot read $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Clock spans of the $revision revision in $db_file, reach $reach um"

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc extent {points axis} {
  set values [lmap point $points {lindex $point $axis}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Memory wrappers: the instance names of the memories less their last part.
set memory_wrappers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regsub {[^.]+$} [$inst getName] {} wrapper
    lappend memory_wrappers $wrapper
  }
}
proc in_memory_wrapper {name} {
  foreach wrapper $::memory_wrappers {
    if {[string first $wrapper $name] == 0} {
      return 1
    }
  }
  return 0
}

# The cells that a gate's tree reaches: every load that is not a buffer or
# an inverter, found below the gate's output.
proc gate_loads {inst} {
  set nets [list [[$inst findITerm GCLK] getNet]]
  set points {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} {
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
        lappend points [inst_centre $load]
      }
    }
  }
  return $points
}

set gates 0
set judged 0
set failures 0
set clones 0
set total 0.0
set widest {0.0 none}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set name [$inst getName]
  set points [gate_loads $inst]
  set kind [expr {[in_memory_wrapper $name] ? "memory" : [string match *_clone_* $name] ? "clone" : [string match spare_* $name] ? "spare" : "gate"}]
  if {[llength $points] == 0} {
    if {$kind eq "spare"} {
      continue
    }
    puts "FAIL $kind $name reaches no register"
    incr failures
    continue
  }
  set width [extent $points 0]
  set height [extent $points 1]
  set span [expr {max($width, $height)}]
  puts [format "%-6s %-90s %4d registers %7.1f x %7.1f um" $kind $name [llength $points] $width $height]
  if {$kind eq "clone"} {
    incr clones
    set total [expr {$total + $width + $height}]
  }
  if {$kind in {memory spare}} {
    continue
  }
  incr judged
  if {$span > [lindex $widest 0]} {
    set widest [list $span $name]
  }
  if {$span > $reach} {
    puts [format "FAIL %s %s: registers %.1f um apart, beyond the reach of %.1f um" $kind $name $span $reach]
    incr failures
  }
}
if {$gates == 0} {
  puts "FAIL no clock gate in $db_file"
  exit 1
}
if {$clones > 0} {
  puts [format "clones %d, mean half-perimeter of their registers %.1f um" $clones [expr {$total / $clones}]]
} else {
  puts "clones 0"
}
puts [format "gates %d, %d judged, widest %.1f um (%s)" $gates $judged {*}$widest]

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
  set points [list [inst_centre $inst]]
  set fanout 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
      lappend points [inst_centre [$iterm getInst]]
    }
  }
  if {$fanout == 0} {
    continue
  }
  set key "[expr {[string match *leaf* [$inst getName]] ? {leaf} : {level}}] [[$inst getMaster] getName]"
  dict incr counts $key
  dict set fanouts $key [expr {([dict exists $fanouts $key] ? [dict get $fanouts $key] : 0) + $fanout}]
  dict set spans $key [expr {([dict exists $spans $key] ? [dict get $spans $key] : 0.0) + [extent $points 0] + [extent $points 1]}]
}
puts [format "%-22s %6s %7s %9s" cell count fanout hpwl_um]
foreach key [lsort [dict keys $counts]] {
  set count [dict get $counts $key]
  puts [format "%-22s %6d %7.2f %9.1f" $key $count [expr {double([dict get $fanouts $key]) / $count}] [expr {[dict get $spans $key] / $count}]]
}

if {$failures > 0} {
  puts "FAIL $failures clock gates with registers beyond the reach"
  exit 1
}
puts "PASS every clock gate and clone outside the memory wrappers and the spares within $reach um"
