source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file [setting_from_env SPARE_DEF ""]
set db_file [setting_from_env SPARE_DB [stage_odb final]]
set spef_file [setting_from_env SPARE_SPEF $build_dir/eco_slow.spef]
set list_file [setting_from_env SPARE_LIST $report_dir/spare_list.txt]
set taps_file [setting_from_env SPARE_TAPS $report_dir/spare_taps.txt]
set chains_file [setting_from_env SPARE_CHAINS $report_dir/scan_chains.txt]
set report_file [setting_from_env SPARE_REPORT $report_dir/spare_report.txt]
set view_file [setting_from_env SPARE_VIEW $build_dir/views/${design}_spares.txt]
set insertion_limit [setting_from_env CLOCK_INSERTION_LIMIT 3.0]
set skew_limit [setting_from_env CLOCK_SKEW_LIMIT 0.6]
set limited_clock core_clk
set gate_master sg13g2_slgcp_1
set tie_fanout_limit 8

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
set clock_limits_stage final
source [file join [file dirname [file normalize [info script]]] clock_limits.tcl]

# ISLAND MIX
set island_cells {
  flop_0 sg13g2_sdfrbp_1 flop_1 sg13g2_sdfrbp_1 gate sg13g2_slgcp_1
  tie_0 sg13g2_tielo tie_1 sg13g2_tielo tie_2 sg13g2_tielo
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 inv sg13g2_inv_1
  mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 buf sg13g2_buf_4
}
set logic_roles {nand2 nor2 and2 or2 inv mux2 xor2 a21oi o21ai}

# INPUTS
set layout_file [expr {$def_file ne "" ? $def_file : $db_file}]
foreach file [concat $lef_files $slow_libs [list $sdc_file $layout_file $spef_file $list_file $taps_file $chains_file]] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

# SPARE LIST
set islands {}
set listed_cells {}
set line_number 0
set source [open $list_file r]
while {[gets $source line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [regexp {^region \S+( \S+){4}$} $line] || [regexp {^metal_bit \S+ \S+$} $line]} {
    continue
  } elseif {[regexp {^island (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name region clock x y]} {
    dict set islands $name [dict create region $region clock $clock x $x y $y cells {}]
    set island $name
  } elseif {[regexp {^cell (\S+) (\S+)$} $line -> cell master] && [info exists island]} {
    dict set listed_cells $cell [dict create island $island master $master pins {}]
    dict set islands $island cells [linsert [dict get $islands $island cells] end $cell]
  } elseif {[regexp {^  pin (\S+) (\S+)$} $line -> pin net] && [info exists cell]} {
    dict set listed_cells $cell pins $pin $net
  } else {
    fail "$list_file line $line_number cannot be parsed: $line"
  }
}
close $source
if {[dict size $islands] == 0} {
  fail "$list_file lists no island"
}

# SPARE TAPS
set tap_of {}
set tap_islands {}
set line_number 0
set source [open $taps_file r]
while {[gets $source line] >= 0} {
  incr line_number
  if {[string match "#*" $line]} {
    continue
  } elseif {[regexp {^spare_gate_(\S+)((?: spare_[0-9]+_gate)+)$} $line -> tap gates]} {
    foreach gate $gates {
      regexp {^(spare_[0-9]+)_gate$} $gate -> island
      if {[dict exists $tap_of $island]} {
        fail "$gate is listed under both spare_gate_[dict get $tap_of $island] and spare_gate_$tap"
      }
      dict set tap_of $island $tap
      dict lappend tap_islands $tap $island
    }
  } else {
    fail "$taps_file line $line_number cannot be parsed: $line"
  }
}
close $source
if {[dict size $tap_islands] == 0} {
  fail "$taps_file lists no spare tap gate"
}

# SCAN CHAINS
# Positions count from the scan input, the first flop being 1.
set chain_places {}
set chain_clocks {}
set chain_members {}
set line_number 0
set source [open $chains_file r]
while {[gets $source line] >= 0} {
  incr line_number
  if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+)$} $line -> chain clock count]} {
    dict set chain_clocks $chain $clock
    dict set chain_members $chain {}
    set declared($chain) $count
  } elseif {[regexp {^  (\S+)$} $line -> flop] && [info exists chain]} {
    dict lappend chain_members $chain $flop
    dict lappend chain_places $flop [list $chain [llength [dict get $chain_members $chain]]]
  } else {
    fail "$chains_file line $line_number cannot be parsed: $line"
  }
}
close $source
dict for {chain members} $chain_members {
  if {[llength $members] != $declared($chain)} {
    fail "$chains_file: chain $chain holds [llength $members] flops, its header says $declared($chain)"
  }
}
if {[dict size $chain_members] == 0} {
  fail "$chains_file lists no scan chain"
}

# DESIGN
read_kit
if {$def_file ne ""} {
  read_def $def_file
} else {
  read_db $db_file
}
set ::clock_tree_built 1
read_sdc $sdc_file
# The island and tap gates have their enables tied low, so in functional mode
# no clock reaches a spare flop. The scan enable opens every gate and moves no
# arrival.
set_case_analysis 1 [get_ports $scan_enable_port]
source $platform_dir/setRC.tcl
read_spef $spef_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc clean {name} {
  return [string map {\\ {}} $name]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc union {boxes} {
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
               [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "-" : [clean [$net getName]]}]
}

# REGIONS
set regions {}
foreach region [$block getRegions] {
  dict set regions [$region getName] [lmap box [$region getBoundaries] {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
  }]
}
if {![dict exists $regions $spare_register_region]} {
  fail "no region $spare_register_region in the layout"
  dict set regions $spare_register_region {}
}

proc region_of {x y} {
  dict for {name boxes} $::regions {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return $name
      }
    }
  }
  return none
}

proc inside_region {box region} {
  lassign $box a0 b0 a1 b1
  foreach bound [dict get $::regions $region] {
    lassign $bound x0 y0 x1 y1
    if {$a0 >= $x0 - 1e-3 && $b0 >= $y0 - 1e-3 && $a1 <= $x1 + 1e-3 && $b1 <= $y1 + 1e-3} {
      return 1
    }
  }
  return 0
}

# NETS
# Repair buffers the reset, scan enable and scan paths with buffers and
# inverter pairs, and the tree builds clocks from both, so a pin's source is
# found by walking up through them.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

# The net above the buffers and inverters, and whether it is inverted.
proc root_net {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set inverted [expr {$inverted ^ [regexp {^sg13g2_inv} [[$inst getMaster] getName]]}]
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $inverted]
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        return {open {}}
      }
      return [list port [[lindex $bterms 0] getName]]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {open {}}
}

# Antenna diodes on a clock net are no loads.
proc clock_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[clock_loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

proc check_scan_enable {inst} {
  set iterm [$inst findITerm SCE]
  if {[root_net [$iterm getNet]] ne [list $::scan_enable_net 0]} {
    fail "[$inst getName]/SCE is on [net_name $iterm], not on $::scan_enable_port"
  }
}

# CELLS
set spare_insts {}
set standard_cells {}
foreach inst [$block getInsts] {
  set name [clean [$inst getName]]
  if {[string match spare_* $name]} {
    dict set spare_insts $name $inst
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {fill|decap|tap|antenna} [$master getName]]} {
    lappend standard_cells $inst
  }
}

# ISLANDS
set island_boxes {}
dict for {island entry} $islands {
  set roles {}
  foreach cell [dict get $entry cells] {
    if {![regexp "^${island}_(.*)\$" $cell -> role]} {
      fail "$cell is listed in $island"
      continue
    }
    dict set roles $role $cell
  }
  set boxes {}
  set complete 1
  foreach {role master} $island_cells {
    set cell ${island}_$role
    if {![dict exists $roles $role]} {
      fail "$island lists no $cell"
      set complete 0
      continue
    }
    if {[dict get $listed_cells $cell master] ne $master} {
      fail "$cell is listed as [dict get $listed_cells $cell master], not $master"
    }
    if {![dict exists $spare_insts $cell]} {
      fail "$island: $cell is missing from the layout"
      set complete 0
      continue
    }
    set inst [dict get $spare_insts $cell]
    if {[[$inst getMaster] getName] ne $master} {
      fail "$cell is [[$inst getMaster] getName], not $master"
    }
    if {![$inst isFixed]} {
      fail "$cell is [$inst getPlacementStatus], not fixed"
    }
    lappend boxes [box_of $inst]
  }
  if {[dict size $roles] != [llength $island_cells] / 2} {
    fail "$island lists [dict size $roles] cells, not [expr {[llength $island_cells] / 2}]"
  }
  if {[llength $boxes] == 0} {
    continue
  }
  # Place
  set box [union $boxes]
  dict set island_boxes $island $box
  lassign $box x0 y0 x1 y1
  if {abs($x0 - [dict get $entry x]) > 0.005 || abs($y0 - [dict get $entry y]) > 0.005} {
    fail [format "%s stands at %.3f %.3f, listed at %.3f %.3f" $island $x0 $y0 [dict get $entry x] [dict get $entry y]]
  }
  if {$y1 - $y0 > 2 * $row_height + 0.005} {
    fail [format "%s spans %.2f um, more than two rows" $island [expr {$y1 - $y0}]]
  }
  if {!$complete} {
    continue
  }

  # Ties
  set ties {}
  foreach role {tie_0 tie_1 tie_2} {
    set cell ${island}_$role
    set listed [dict get $listed_cells $cell pins]
    if {![dict exists $listed L_LO]} {
      fail "$cell drives no net in the list"
      continue
    }
    dict set ties [dict get $listed L_LO] $cell
    set iterm [[dict get $spare_insts $cell] findITerm L_LO]
    if {[net_name $iterm] ne [dict get $listed L_LO]} {
      fail "$cell/L_LO is on [net_name $iterm], listed on [dict get $listed L_LO]"
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads "[clean [[$load getInst] getName]]/[[$load getMTerm] getName]"
      }
    }
    if {[llength $loads] > $tie_fanout_limit} {
      fail "$cell drives [llength $loads] inputs, over $tie_fanout_limit"
    }
    foreach load $loads {
      regexp {^(.*)/([^/]+)$} $load -> owner pin
      if {![dict exists $listed_cells $owner pins $pin] || [dict get $listed_cells $owner pins $pin] ne [dict get $listed L_LO]} {
        fail "$cell drives $load, which the list does not tie to it"
      }
    }
  }
  foreach cell [dict get $entry cells] {
    if {![dict exists $spare_insts $cell]} {
      continue
    }
    dict for {pin net} [dict get $listed_cells $cell pins] {
      if {![dict exists $ties $net] || $pin eq "L_LO"} {
        continue
      }
      set iterm [[dict get $spare_insts $cell] findITerm $pin]
      set tie [[dict get $spare_insts [dict get $ties $net]] findITerm L_LO]
      if {$iterm eq "NULL"} {
        fail "$cell has no pin $pin"
      } elseif {[$iterm getNet] eq "NULL" || [$iterm getNet] ne [$tie getNet]} {
        fail "$cell/$pin is on [net_name $iterm], not on its tie [dict get $ties $net]"
      }
    }
  }
  foreach {cell pin} [list ${island}_flop_0 D ${island}_flop_1 D ${island}_gate GATE] {
    set net [[[dict get $spare_insts $cell] findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
      fail "$cell/$pin is not tied low"
    }
  }
}

# UNLISTED SPARE CELLS
# The tree stage splits a tap's driver of more than eight island gates.
proc tap_cell {name} {
  foreach tap [dict keys $::tap_islands] {
    if {$name in [list spare_gate_$tap spare_gate_${tap}_tie spare_gate_${tap}_driver] || [string match spare_gate_${tap}_driver_split_* $name]} {
      return 1
    }
  }
  return 0
}

dict for {name inst} $spare_insts {
  if {![dict exists $listed_cells $name] && ![tap_cell $name]} {
    fail "$name is a spare cell that the spare list lacks"
  }
}

# TAP GATES
set tap_clocks {}
dict for {tap members} $tap_islands {
  set name spare_gate_$tap
  if {![dict exists $spare_insts $name]} {
    fail "$name is missing from the layout"
    continue
  }
  set inst [dict get $spare_insts $name]
  if {[[$inst getMaster] getName] ne $gate_master} {
    fail "$name is [[$inst getMaster] getName], not $gate_master"
    continue
  }
  foreach part {tie driver} {
    if {![dict exists $spare_insts ${name}_$part]} {
      fail "${name}_$part is missing from the layout"
    }
  }
  set net [[$inst findITerm GATE] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
    fail "$name/GATE is not tied low"
  }
  check_scan_enable $inst
  lassign [clock_source [$inst findITerm CLK]] kind source
  if {$kind eq "port"} {
    dict set tap_clocks $tap $source
  } elseif {$kind eq "cell"} {
    fail "$name hangs behind [clean [$source getName]]"
  } else {
    fail "$name/CLK reaches no clock port"
  }
  # Loads below the gate
  foreach load [clock_loads [[$inst findITerm GCLK] getNet]] {
    set owner [clean [[$load getInst] getName]]
    if {![regexp {^spare_[0-9]+_gate$} $owner] || [[$load getMTerm] getName] ne "CLK"} {
      fail "$name drives $owner/[[$load getMTerm] getName], which is no island gate"
    }
  }
}

# ISLAND CLOCKS
set island_clocks {}
dict for {island entry} $islands {
  set gate ${island}_gate
  if {![dict exists $spare_insts $gate] || ![dict exists $spare_insts ${island}_flop_0] || ![dict exists $spare_insts ${island}_flop_1]} {
    continue
  }
  set inst [dict get $spare_insts $gate]
  check_scan_enable $inst
  lassign [clock_source [$inst findITerm CLK]] kind source
  set through [expr {$kind eq "cell" ? [clean [$source getName]] : "$kind $source"}]
  if {![dict exists $tap_of $island]} {
    fail "$gate stands under no spare tap gate in $taps_file"
  } elseif {$through ne "spare_gate_[dict get $tap_of $island]"} {
    fail "$gate takes its clock from $through, not from spare_gate_[dict get $tap_of $island]"
  }
  if {[regexp {^spare_gate_(.*)$} $through -> tap] && [dict exists $tap_clocks $tap]} {
    set clock [dict get $tap_clocks $tap]
    dict set island_clocks $island $clock
    if {$clock ne [dict get $entry clock]} {
      fail "$island is on $clock, listed on [dict get $entry clock]"
    }
  }
  # Flops
  foreach role {flop_0 flop_1} {
    set flop [dict get $spare_insts ${island}_$role]
    lassign [clock_source [$flop findITerm CLK]] kind source
    if {$kind ne "cell" || $source ne $inst} {
      fail "${island}_$role is not clocked by $gate"
    }
    check_scan_enable $flop
  }
}

# RESETS
# A clock's reset net is the one that reaches the most reset pins of its
# registers, counted at the root above repair's buffers.
proc reset_name {root} {
  lassign $root net inverted
  return "[expr {$inverted ? "inverted " : ""}][clean [$net getName]]"
}

set reset_roots {}
foreach clock $spare_clocks {
  set counts {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm RESET_B]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict incr counts [root_net [$iterm getNet]]
    }
  }
  if {[dict size $counts] == 0} {
    fail "no $clock register has a reset pin"
    continue
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  dict set reset_roots $clock [list $best [dict get $counts $best]]
}
dict for {island clock} $island_clocks {
  if {![dict exists $reset_roots $clock]} {
    continue
  }
  set expected [lindex [dict get $reset_roots $clock] 0]
  foreach role {flop_0 flop_1} {
    set iterm [[dict get $spare_insts ${island}_$role] findITerm RESET_B]
    if {[$iterm getNet] eq "NULL" || [root_net [$iterm getNet]] ne $expected} {
      fail "${island}_$role/RESET_B is on [net_name $iterm], which does not come from the $clock reset [reset_name $expected]"
    }
  }
}

# SCAN CHAIN PLACES
set flop_places {}
dict for {island clock} $island_clocks {
  foreach role {flop_0 flop_1} {
    set flop ${island}_$role
    set places [expr {[dict exists $chain_places $flop] ? [dict get $chain_places $flop] : {}}]
    if {[llength $places] != 1} {
      fail "$flop is in [llength $places] scan chains"
      continue
    }
    lassign [lindex $places 0] chain position
    dict set flop_places $flop [list $chain $position]
    if {[dict get $chain_clocks $chain] ne $clock} {
      fail "$flop is in chain $chain of [dict get $chain_clocks $chain], not of $clock"
    }
    set scan_net [root_net [[[dict get $spare_insts $flop] findITerm SCD] getNet]]
    if {$position == 1} {
      set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
      set expected [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      set before "$scan_in_port\[$chain\]"
    } else {
      set before [lindex [dict get $chain_members $chain] [expr {$position - 2}]]
      set previous [$block findInst $before]
      set expected [expr {$previous eq "NULL" ? "NULL" : [[$previous findITerm Q] getNet]}]
    }
    if {$expected eq "NULL" || $scan_net ne [list $expected 0]} {
      fail "$flop/SCD is not driven by $before, which comes before it in chain $chain"
    }
  }
}

# CLOCK ARRIVALS
# Sinks, skew and insertion are taken as in the clock report.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return {}
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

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
  set times [arrival $pin]
  if {[llength $clocks] != 1 || [llength $times] == 0} {
    continue
  }
  dict lappend sinks [get_full_name $clocks] [list [get_full_name $pin] {*}$times]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set gate_arrivals {}
set flop_arrivals {}
dict for {island clock} $island_clocks {
  set times [arrival [get_pins ${island}_gate/CLK]]
  if {[llength $times] == 0} {
    fail "${island}_gate/CLK has no clock arrival"
    continue
  }
  dict set gate_arrivals $island [lindex $times 1]
  set mids {}
  foreach role {flop_0 flop_1} {
    set pin [get_pins ${island}_$role/CLK]
    set times [arrival $pin]
    if {[llength $times] == 0 || [get_full_name [get_property $pin clocks]] ne $clock} {
      fail "${island}_$role/CLK has no $clock arrival"
      continue
    }
    lappend mids [lindex $times 2]
  }
  if {[llength $mids] > 0} {
    dict set flop_arrivals $island [mean $mids]
  }
}
set tap_arrivals {}
dict for {tap clock} $tap_clocks {
  set times [arrival [get_pins spare_gate_$tap/CLK]]
  if {[llength $times] == 0} {
    fail "spare_gate_$tap/CLK has no clock arrival"
    continue
  }
  dict set tap_arrivals $tap [lindex $times 1]
}

set clock_lines {}
lappend clock_lines [format "%-10s %6s %6s %8s %8s %8s %8s  %s" clock sinks spares min_ns mean_ns max_ns skew_ns earliest/latest]
foreach clock $spare_clocks {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no sink"
    continue
  }
  set entries [lsort -real -index 3 [dict get $sinks $clock]]
  set spares [llength [lsearch -all -glob [lmap entry $entries {lindex $entry 0}] spare_*]]
  set first [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  set last [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
  set skew [expr {[lindex $entries end 3] - [lindex $entries 0 3]}]
  lappend clock_lines [format "%-10s %6d %6d %8.3f %8.3f %8.3f %8.3f  %s" $clock [llength $entries] $spares $first \
    [mean [lmap entry $entries {lindex $entry 3}]] $last $skew [lindex $entries 0 0]]
  lappend clock_lines [format "%-10s %6s %6s %8s %8s %8s %8s  %s" "" "" "" "" "" "" "" [lindex $entries end 0]]
  if {$clock eq $limited_clock} {
    if {$last > $insertion_limit} {
      limit_miss [format "%s insertion %.3f ns over %.3f ns" $clock $last $insertion_limit]
    }
    if {$skew > $skew_limit} {
      limit_miss [format "%s skew %.3f ns over %.3f ns" $clock $skew $skew_limit]
    }
  }
}

# COVERAGE
# Cells are binned, and a bin is measured cell by cell only while its
# centre's distance plus the bin's reach can still beat the worst cell.
set bin_size 15.0
set bins {}
foreach inst $standard_cells {
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  dict lappend bins [list [expr {int(floor($x / $bin_size))}] [expr {int(floor($y / $bin_size))}]] [list $inst $x $y]
}
set boxes [dict values $island_boxes]
set names [dict keys $island_boxes]
set worst {}
if {[llength $boxes] == 0 || [llength $standard_cells] == 0} {
  fail "no island or no standard cell to measure coverage on"
} else {
  set ranked {}
  dict for {key cells} $bins {
    lassign $key i j
    set x [expr {($i + 0.5) * $bin_size}]
    set y [expr {($j + 0.5) * $bin_size}]
    lappend ranked [list $key [tcl::mathfunc::min {*}[lmap box $boxes {box_distance $box $x $y}]]]
  }
  foreach item [lsort -real -decreasing -index 1 $ranked] {
    lassign $item key centre_distance
    if {$worst ne {} && $centre_distance + $bin_size < [lindex $worst 1]} {
      break
    }
    foreach cell [dict get $bins $key] {
      lassign $cell inst x y
      set distances [lmap box $boxes {box_distance $box $x $y}]
      set nearest [tcl::mathfunc::min {*}$distances]
      if {$worst eq {} || $nearest > [lindex $worst 1]} {
        set worst [list $inst $nearest [lindex $names [lsearch -exact $distances $nearest]] $x $y]
      }
    }
  }
  lassign $worst inst distance nearest x y
  if {$distance > $spare_pitch} {
    fail [format "%s at %.1f %.1f is %.1f um from the nearest island %s, over %.1f um" \
      [clean [$inst getName]] $x $y $distance $nearest $spare_pitch]
  }
}

# REGIONS AND CLOCKS
set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
set table {}
set island_area 0.0
dict for {island box} $island_boxes {
  lassign $box x0 y0 x1 y1
  set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  dict set island_regions $island $region
  set clock [expr {[dict exists $island_clocks $island] ? [dict get $island_clocks $island] : "none"}]
  set key [list $region $clock]
  set area 0.0
  set cells 0
  foreach cell [dict get $islands $island cells] {
    if {[dict exists $spare_insts $cell]} {
      set area [expr {$area + [area_of [dict get $spare_insts $cell]]}]
      incr cells
    }
  }
  set island_area [expr {$island_area + $area}]
  foreach {field value} [list islands 1 cells $cells flops 2 gates 1 logic [llength $logic_roles] area $area] {
    set sum [expr {[dict exists $table $key $field] ? [dict get $table $key $field] : 0}]
    dict set table $key $field [expr {$sum + $value}]
  }
}
set tap_area 0.0
set tap_cells 0
dict for {name inst} $spare_insts {
  if {[string match spare_gate_* $name]} {
    set tap_area [expr {$tap_area + [area_of $inst]}]
    incr tap_cells
  }
}

set table_lines {}
lappend table_lines [format "%-12s %-9s %7s %6s %6s %11s %6s %10s" region clock islands cells flops clock_gates gates area_um2]
foreach key [lsort [dict keys $table]] {
  set row [dict get $table $key]
  lappend table_lines [format "%-12s %-9s %7d %6d %6d %11d %6d %10.1f" {*}$key [dict get $row islands] [dict get $row cells] \
    [dict get $row flops] [dict get $row gates] [dict get $row logic] [dict get $row area]]
}
lappend table_lines [format "%-12s %-9s %7s %6d %6s %11d %6s %10.1f" "tap gates" "" "" $tap_cells "" [dict size $tap_islands] "" $tap_area]
set total_area [expr {$island_area + $tap_area}]
lappend table_lines [format "%-12s %-9s %7d %6d %6s %11s %6s %10.1f" total "" [dict size $island_boxes] \
  [dict size $spare_insts] "" "" "" $total_area]
lappend table_lines [format "spare area %.1f um2, %.2f points of the %.0f um2 core (islands %.1f um2, tap gates %.1f um2)" \
  $total_area [expr {100.0 * $total_area / $core_area}] $core_area $island_area $tap_area]

# REGISTER FILE
# The region holds at least the register-file share of the lane hold
# change: 9 fab_clk and 4 core_clk flops, a clock gate and 15 gates.
set register_lines {}
set register_gates 0
set register_logic 0
dict for {clock least} $spare_register_least {
  set key [list $spare_register_region $clock]
  set count [expr {[dict exists $table $key] ? [dict get $table $key islands] : 0}]
  incr register_gates $count
  incr register_logic [expr {$count * [llength $logic_roles]}]
  lappend register_lines [format "%s %s: %d islands, %d flops (at least %d islands)" $spare_register_region $clock $count [expr {2 * $count}] $least]
  if {$count < $least} {
    fail "$spare_register_region holds $count $clock islands, fewer than $least"
  }
}
set flop_needs {fab_clk 9 core_clk 4}
dict for {clock least} $flop_needs {
  set key [list $spare_register_region $clock]
  set flops [expr {[dict exists $table $key] ? [dict get $table $key flops] : 0}]
  if {$flops < $least} {
    fail "$spare_register_region holds $flops $clock spare flops, fewer than $least"
  }
}
if {$register_gates < 1 || $register_logic < 15} {
  fail "$spare_register_region holds $register_gates spare clock gates and $register_logic spare gates, fewer than 1 and 15"
}
lappend register_lines "$spare_register_region: $register_gates clock gates, $register_logic gates (at least 1 and 15)"

# METAL REVISION
set metal_cells {}
foreach inst [$block getInsts] {
  set name [clean [$inst getName]]
  if {[regexp {^u_regs\.g_metal\[([0-9]+)\]\.u_metal_bit\.(u_low|u_high)$} $name -> bit part]} {
    dict set metal_cells $bit $part $inst
  }
}
set metal_lines {}
lappend metal_lines [format "%-4s %10s %10s %10s %-6s %-26s %s" bit low_x_um high_x_um y_um orient net loads]
for {set bit 0} {$bit < $metal_bit_count} {incr bit} {
  set prefix "u_regs.g_metal\[$bit\].u_metal_bit"
  set missing 0
  foreach part {u_low u_high} master {sg13g2_tielo sg13g2_tiehi} {
    if {![dict exists $metal_cells $bit $part]} {
      fail "$prefix.$part is missing from the layout"
      set missing 1
    } elseif {[[[dict get $metal_cells $bit $part] getMaster] getName] ne $master} {
      fail "$prefix.$part is [[[dict get $metal_cells $bit $part] getMaster] getName], not $master"
      set missing 1
    }
  }
  if {$missing} {
    continue
  }
  set low [dict get $metal_cells $bit u_low]
  set high [dict get $metal_cells $bit u_high]
  lassign [box_of $low] lx0 ly0 lx1 ly1
  lassign [box_of $high] hx0 hy0 hx1 hy1
  if {abs($ly0 - $hy0) > 0.001 || (abs($lx1 - $hx0) > 0.001 && abs($hx1 - $lx0) > 0.001)} {
    fail [format "%s.u_high at %.3f %.3f does not abut u_low at %.3f %.3f in its row" $prefix $hx0 $hy0 $lx0 $ly0]
  }
  foreach inst [list $low $high] {
    if {![inside_region [box_of $inst] $spare_register_region]} {
      fail "[clean [$inst getName]] stands outside $spare_register_region"
    }
  }
  set output [$low findITerm L_LO]
  set loads [expr {[$output getNet] eq "NULL" ? 0 : [llength [lsearch -all -not [lmap load [[$output getNet] getITerms] {$load isInputSignal}] 0]]}]
  if {$loads == 0} {
    fail "$prefix.u_low drives no pin"
  }
  set open [$high findITerm L_HI]
  if {[$open getNet] ne "NULL" && [llength [lsearch -all -not [lmap load [[$open getNet] getITerms] {$load isInputSignal}] 0]] > 0} {
    fail "$prefix.u_high drives [net_name $open], its output must stay open"
  }
  lappend metal_lines [format "%-4d %10.3f %10.3f %10.3f %-6s %-26s %d" $bit $lx0 $hx0 $ly0 [$low getOrient] [net_name $output] $loads]
}

# ISLAND TABLE
proc value_or_dash {table key {format %.3f}} {
  if {[dict exists $table $key]} {
    return [format $format [dict get $table $key]]
  }
  return "-"
}

set island_lines {}
lappend island_lines [format "%-10s %-12s %-9s %10s %10s %-28s %8s %8s  %s" island region clock x_um y_um tap_gate gate_ns flops_ns "flop_0, flop_1 (chain/position)"]
dict for {island box} $island_boxes {
  set places {}
  foreach role {flop_0 flop_1} {
    lappend places [expr {[dict exists $flop_places ${island}_$role] ? [join [dict get $flop_places ${island}_$role] /] : "-"}]
  }
  lappend island_lines [format "%-10s %-12s %-9s %10.3f %10.3f %-28s %8s %8s  %s" $island [dict get $island_regions $island] \
    [value_or_dash $island_clocks $island %s] [lindex $box 0] [lindex $box 1] [value_or_dash $tap_of $island spare_gate_%s] \
    [value_or_dash $gate_arrivals $island] [value_or_dash $flop_arrivals $island] [join $places {, }]]
}

set tap_lines {}
lappend tap_lines [format "%-28s %-9s %8s %s" tap_gate clock gate_ns islands]
dict for {tap members} $tap_islands {
  lappend tap_lines [format "%-28s %-9s %8s %d" spare_gate_$tap [value_or_dash $tap_clocks $tap %s] [value_or_dash $tap_arrivals $tap] [llength $members]]
}

# REPORT
set lines {}
lappend lines "Spare cells of the $revision revision in [file tail $layout_file], clocks on [file tail $spef_file] at the slow corner" ""
lappend lines {*}$table_lines ""
lappend lines {*}$register_lines ""
if {$worst ne {}} {
  lassign $worst inst distance nearest x y
  lappend lines [format "coverage: %d standard cells, the farthest %s (%s) at %.1f %.1f is %.1f um from %s (at most %.1f um)" \
    [llength $standard_cells] [clean [$inst getName]] [[$inst getMaster] getName] $x $y $distance $nearest $spare_pitch] ""
}
dict for {clock root} $reset_roots {
  lappend lines "reset of $clock: [reset_name [lindex $root 0]], [lindex $root 1] register reset pins"
}
lappend lines "" {*}$clock_lines "" {*}$tap_lines "" {*}$island_lines "" {*}$metal_lines

check_listed_limits
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
if {[llength $failures] > 0} {
  puts $report ""
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
}
close $report
puts [join $lines \n]

# HAND-OFF VIEW
# A failing layout leaves no view, so that no stale view is handed off.
if {[llength $failures] > 0} {
  file delete $view_file
  puts "spare report: [llength $failures] failed, no view written"
  exit 1
}

proc cell_line {inst island clock} {
  set name [clean [$inst getName]]
  lassign [$inst getLocation] x y
  set scan "-"
  if {[dict exists $::flop_places $name]} {
    lassign [dict get $::flop_places $name] chain position
    set scan "chain $chain position $position"
  }
  set lines [list [format "cell %-32s %-16s %10.3f %10.3f %-4s %-10s %-9s %s" $name [[$inst getMaster] getName] \
    [microns $x] [microns $y] [$inst getOrient] $island $clock $scan]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend lines "  pin [[$iterm getMTerm] getName] [net_name $iterm]"
  }
  return $lines
}

set view {}
lappend view "# Spare cells of the $revision revision as routed in [file tail $layout_file], for metal-only changes."
lappend view "# Written by make spare-report (scripts/spare_report.tcl) REVISION=$revision."
lappend view "# island NAME REGION CLOCK X Y TAP_GATE: one island, its lower left corner in um and the tap gate it hangs on"
lappend view "# cell NAME MASTER X Y ORIENTATION ISLAND CLOCK SCAN: one cell, lower left corner in um, and a flop's chain and position from the scan input"
lappend view "#   pin PIN NET: each signal pin and its net, - where open"
dict for {island box} $island_boxes {
  set clock [dict get $island_clocks $island]
  lappend view [format "island %s %s %s %.3f %.3f spare_gate_%s" $island [dict get $island_regions $island] $clock \
    [lindex $box 0] [lindex $box 1] [dict get $tap_of $island]]
  foreach cell [dict get $islands $island cells] {
    lappend view {*}[cell_line [dict get $spare_insts $cell] $island $clock]
  }
}
dict for {tap members} $tap_islands {
  foreach name [lsort [dict keys $spare_insts spare_gate_${tap}*]] {
    if {$name in [list spare_gate_$tap spare_gate_${tap}_tie spare_gate_${tap}_driver] || [string match spare_gate_${tap}_driver_split_* $name]} {
      lappend view {*}[cell_line [dict get $spare_insts $name] tap_$tap [dict get $tap_clocks $tap]]
    }
  }
}
file mkdir [file dirname $view_file]
set output [open $view_file w]
puts $output [join $view \n]
close $output
puts "spare view: $view_file"
puts "spare report: passed"
