source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set stage [setting_from_env CLOCK_STAGE cts]
set def_file [setting_from_env CLOCK_DEF ""]
set db_file [setting_from_env CLOCK_DB [stage_odb $stage]]
set spef_file [setting_from_env CLOCK_SPEF ""]
set estimate [setting_from_env CLOCK_ESTIMATE placement]
set limited_clocks [setting_from_env CLOCK_LIMITED core_clk]
set insertion_limit [setting_from_env CLOCK_INSERTION_LIMIT 3.0]
set skew_limit [setting_from_env CLOCK_SKEW_LIMIT 0.6]
set fanout_limit 8
set capture_advance 0.175
set advance_tolerance [setting_from_env CLOCK_ADVANCE_TOLERANCE 0.025]
set report_file [setting_from_env CLOCK_REPORT $report_dir/clock_report_$stage.txt]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
set clock_limits_stage $stage
set clock_memories_checked 1
source [file join [file dirname [file normalize [info script]]] clock_limits.tcl]

# DESIGN
# The constraints are read as after the tree, so that every clock is propagated.
foreach file [concat $lef_files $slow_libs [list $sdc_file] [expr {$def_file ne "" ? $def_file : $db_file}] \
                [expr {$spef_file ne "" ? $spef_file : {}}]] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}
read_kit
if {$def_file ne ""} {
  read_def $def_file
} else {
  read_db $db_file
}
set ::clock_tree_built 1
read_sdc $sdc_file
# The spare gates' enables are tied low, so in functional mode no clock
# reaches the spare flops. With the scan enable high every gate is open and
# no arrival moves, so the spares count as sinks like any register.
set_case_analysis 1 [get_ports $scan_enable_port]
source $platform_dir/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  estimate_parasitics -$estimate
}

set block [ord::get_db_block]
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# SINKS
# Every register clock pin and macro clock pin is a sink. Cells that pass
# a clock on (clock gates, dividers) are not.
proc passes_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[passes_clock $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail "[get_full_name $pin] has no clock arrival"
    continue
  }
  set kind [expr {[get_property $cell ref_name] in $macro_masters ? "macro" : "register"}]
  set mid [expr {($early + $late) / 2.0}]
  dict lappend sinks [get_full_name $clocks] [list [get_full_name $pin] $kind $early $late $mid]
  dict lappend cell_arrivals [get_full_name $cell] $mid
  dict set cell_clocks [get_full_name $cell] [get_full_name $clocks]
}

# TABLE
# Insertion runs from the earliest early to the latest late arrival. Skew
# and the macro advance are taken between mid arrivals, where the derates
# cancel.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set lines {}
lappend lines [format "%-10s %6s %6s %8s %8s %8s %8s %8s  %s" clock sinks macros min_ns mean_ns max_ns skew_ns advance earliest/latest]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  if {![dict exists $sinks $name]} {
    fail "$name reaches no sink"
    continue
  }
  set port [get_property $clock sources]
  if {[llength $port] == 1 && [get_property $port is_port]} {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {[llength [$net getITerms]] > $fanout_limit} {
      fail "$name has no tree: its port drives [llength [$net getITerms]] pins"
    }
  }
  set entries [dict get $sinks $name]
  set registers [lmap entry $entries {expr {[lindex $entry 1] eq "register" ? [lindex $entry 4] : [continue]}}]
  set macros [lmap entry $entries {expr {[lindex $entry 1] eq "macro" ? [lindex $entry 4] : [continue]}}]
  if {[llength $registers] == 0} {
    fail "$name reaches no register"
    continue
  }
  set by_mid [lsort -real -index 4 $entries]
  set earliest [lindex $by_mid 0]
  set latest [lindex $by_mid end]
  set first [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
  set last [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 3}]]
  set skew [expr {[lindex $latest 4] - [lindex $earliest 4]}]
  set advance [expr {[llength $macros] ? [format %8.3f [expr {[mean $registers] - [mean $macros]}]] : "       -"}]
  lappend lines [format "%-10s %6d %6d %8.3f %8.3f %8.3f %8.3f %s  %s" $name [llength $entries] [llength $macros] \
    $first [mean [lmap entry $entries {lindex $entry 4}]] $last $skew $advance [lindex $earliest 0]]
  lappend lines [format "%-10s %6s %6s %8s %8s %8s %8s %8s  %s" "" "" "" "" "" "" "" "" [lindex $latest 0]]
  if {$name in $limited_clocks} {
    if {$last > $insertion_limit} {
      limit_miss [format "%s insertion %.3f ns over %.3f ns" $name $last $insertion_limit]
    }
    if {$skew > $skew_limit} {
      limit_miss [format "%s skew %.3f ns over %.3f ns" $name $skew $skew_limit]
    }
  }
}
foreach name $limited_clocks {
  if {[llength [get_clocks -quiet $name]] == 0} {
    fail "no clock $name"
  }
}

# MEMORIES
# Each memory is measured against its own registers: those that capture its
# outputs and those that drive its inputs. Capture registers must trail the
# memory by 0.175 ns, and the tolerance keeps them within the 0.15 to 0.2 ns
# of advance that the read paths are budgeted on. No request register may
# arrive before the memory, or its hold delay cells fall short.
proc cell_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_register {inst} {
  return [dict exists $::cell_arrivals [cell_name $inst]]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $direction eq "input" || [$iterm isOutputSignal] && $direction eq "output"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Logic between a memory and its registers is followed a few cells deep:
# the write enables of the single-port memories are gates of two request
# registers, its inputs have two hold delay cells, and routed repair may
# buffer an output.
set cone_depth 6

proc registers_after {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_register $inst]} {
      lappend found [cell_name $inst]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [signal_pins $inst output] {
        lappend found {*}[registers_after $output [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

proc registers_before {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      lappend found [cell_name $inst]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [signal_pins $inst input] {
        lappend found {*}[registers_before $input [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

set memory_lines {}
lappend memory_lines [format "%-58s %8s %8s %8s %8s %8s" memory clock_ns captures advance requests earliest]
set memories 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr memories
  set name [cell_name $inst]
  if {![dict exists $cell_arrivals $name]} {
    fail "$name has no timed clock pin"
    continue
  }
  # Only memories on a limited clock are checked, so that a run limited to
  # fab_clk measures that clock alone.
  if {[dict get $cell_clocks $name] ni $limited_clocks} {
    continue
  }
  set memory_arrival [mean [dict get $cell_arrivals $name]]
  set captures {}
  set requests {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend captures {*}[registers_after $iterm $cone_depth]
    } elseif {[$iterm isInputSignal] && [[$iterm getNet] getSigType] ne "CLOCK"} {
      lappend requests {*}[registers_before $iterm $cone_depth]
    }
  }
  set captures [lsort -unique $captures]
  set requests [lsort -unique $requests]
  if {[llength $captures] == 0} {
    fail "$name has no capture register"
    continue
  }
  if {[llength $requests] == 0} {
    fail "$name has no request register"
    continue
  }
  set advance [expr {[mean [lmap register $captures {mean [dict get $cell_arrivals $register]}]] - $memory_arrival}]
  set request_arrivals [lmap register $requests {mean [dict get $cell_arrivals $register]}]
  set earliest [expr {[tcl::mathfunc::min {*}$request_arrivals] - $memory_arrival}]
  lappend memory_lines [format "%-58s %8.3f %8d %8.3f %8d %8.3f" $name $memory_arrival [llength $captures] $advance \
    [llength $requests] $earliest]
  if {$advance < $capture_advance - $advance_tolerance} {
    memory_miss [format "%s capture advance %.3f ns under %.3f ns" $name $advance [expr {$capture_advance - $advance_tolerance}]]
  }
  if {$earliest < 0.0} {
    set register [lindex $requests [lsearch -exact $request_arrivals [tcl::mathfunc::min {*}$request_arrivals]]]
    memory_miss [format "%s request register %s arrives %.3f ns before the memory" $name $register [expr {-$earliest}]]
  }
}
if {$memories == 0} {
  fail "no memory in the design"
}
lappend lines "" {*}$memory_lines

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

check_listed_limits
if {[llength $failures] > 0} {
  puts "clock report: [llength $failures] failed"
  exit 1
}
puts "clock report: passed"
