source [file join [file dirname [info script]] settings.tcl]

load_stage spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Removes buffers and tie cells whose output no longer drives anything.
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_of $net]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      return
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead $input
  }
}

# CLOCK DOMAINS
set domain_flops {}
foreach {clock chains} $scan_clocks {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[info exists clock_of($inst)]} {
      error "[$inst getName] is clocked by both $clock_of($inst) and $clock"
    }
    set clock_of($inst) $clock
    lappend flops $inst
  }
  dict set domain_flops $clock $flops
}
# A spare flop's island gate has its enable tied low, so the timer sees no
# clock at it in functional mode. Its clock is the port net that the gate
# takes.
proc spare_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
    return ""
  }
  set source [[[$driver getInst] findITerm CLK] getNet]
  foreach bterm [$source getBTerms] {
    if {[dict exists $::scan_clocks [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  return ""
}

set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [info exists clock_of($inst)]} {
    continue
  }
  set clock [expr {[string match spare_* [$inst getName]] ? [spare_clock $inst] : ""}]
  if {$clock eq ""} {
    error "scan flop [$inst getName] is on none of the clocks $scan_clocks"
  }
  set clock_of($inst) $clock
  dict lappend domain_flops $clock $inst
  incr spare_flops
}
puts "spare flops on their island's clock: $spare_flops"

# SYNCHRONIZER FIRST STAGES
# A chain never ends on the first stage of a synchronizer, whose output
# would then also drive a scan output. A first stage is named so in the
# synchronizer wrappers, takes its data within three gates from a flop on the
# other clock, or is tied like the first flop of a reset synchronizer.
proc first_stage_source {iterm clock depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  if {[info exists ::clock_of($inst)]} {
    return [expr {$::clock_of($inst) ne $clock}]
  }
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    return [expr {$depth == 0}]
  }
  if {$depth >= 3 || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [first_stage_source $input $clock [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

set first_stages 0
foreach {inst clock} [array get clock_of] {
  set first_stage($inst) [expr {[regexp $first_stage_pattern [$inst getName]] ||
                                [first_stage_source [$inst findITerm D] $clock 0]}]
  incr first_stages $first_stage($inst)
}

# ORDER
# Flops are taken in bands along the rows, west to east and back, and each
# clock's sequence is cut into chains of equal length.
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - $::core_y0) / ($::scan_band_height * $::dbu))}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc base_chains {} {
  set chains {}
  set source [open $::base_build_dir/reports/scan_chains.txt r]
  while {[gets $source line] >= 0} {
    if {[regexp {^chain [0-9]+ (\S+) [0-9]+$} $line -> clock]} {
      lappend chains [list $clock {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || ![info exists ::clock_of($inst)]} {
        error "base chain flop $name is no scan flop here"
      }
      lassign [lindex $chains end] clock chain
      if {$::clock_of($inst) ne $clock} {
        error "base chain flop $name is on $::clock_of($inst), not $clock"
      }
      lset chains end [list $clock [lappend chain $inst]]
    } else {
      error "unread line in the base chain report: $line"
    }
  }
  close $source
  set total 0
  foreach item $chains {
    incr total [llength [lindex $item 1]]
  }
  if {$total != [array size ::clock_of]} {
    error "the base chains hold $total flops, the netlist [array size ::clock_of]"
  }
  return $chains
}

# The second revision keeps the base revision's chains flop for flop, so that
# its logic stays exactly the base's.
set chains {}
if {$revision eq "strip"} {
  set chains [base_chains]
}
foreach {clock count} [expr {$revision eq "strip" ? {} : $scan_clocks}] {
  set ordered [serpentine [dict get $domain_flops $clock]]
  set total [llength $ordered]
  if {$total < $count} {
    error "$clock has $total scan flops for $count chains"
  }
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && $first_stage([lindex $chain $end])} {
      incr end -1
    }
    if {$end < 0} {
      error "chain $index of $clock holds first synchronizer stages only"
    }
    set tail [lindex $chain $end]
    set chain [lreplace $chain $end $end]
    lappend chain $tail
    lappend chains [list $clock $chain]
  }
}

# STITCH
set report [open $report_dir/scan_chains.txt w]
set index 0
foreach item $chains {
  lassign $item clock chain
  set previous [port_net "$scan_in_port\[$index\]"]
  foreach inst $chain {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $previous
    set previous [output_net $inst]
  }
  set output [$block findBTerm "$scan_out_port\[$index\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $previous
  if {$old ne "NULL"} {
    remove_dead $old
  }
  puts $report "chain $index $clock [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts [format "scan chain %2d on %-8s %5d flops" $index $clock [llength $chain]]
  incr index
}
close $report
puts "scan stitch: $index chains, $first_stages first synchronizer stages kept off the chain ends"

save_stage scan_stitch
