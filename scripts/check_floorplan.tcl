source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file [setting_from_env CHECK_DEF $build_dir/place.def]

# TARGETS
# The base holds 59% within half a point. The strip keeps the base's cells in
# 93% of its area, about 63%, and must not pass 65%. A miss that
# signoff/pending lists as utilization_<revision> is shown as a listed miss
# and does not fail the check.
set utilization_range [expr {$revision eq "strip" ? {58.5 65.0} : {58.5 59.5}}]
# The bad cases set a window of their own (CHECK_UTILIZATION_RANGE).
set utilization_range [setting_from_env CHECK_UTILIZATION_RANGE $utilization_range]
set pending_file [setting_from_env CHECK_PENDING $project_dir/signoff/pending]
set region_spread 5.0
set strip_share 0.07
set edge_clearance 20.0
set corner_reach 100.0
set macro_orientations {R0 MX}
set memory_counts [list $sample_master 2 $single_port_master 4 $covariance_master 8]
set chain_clocks {core_clk 15 fab_clk 1}
set fanout_limit 8
set signal_layer_order {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layer_set {Metal1 Metal5 TopMetal1}
set chip_layer TopMetal2

set failures 0
set misses 0
set checks 0

proc result {name passed detail {pending_key ""}} {
  incr ::checks
  if {!$passed && $pending_key ne "" && [listed $pending_key]} {
    puts [format "MISS %-22s %s; listed as %s in signoff/pending" $name $detail $pending_key]
    incr ::misses
    return
  }
  if {!$passed} {
    incr ::failures
  }
  puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# The first word of each line of the pending list that is not a comment.
proc listed {key} {
  if {![file exists $::pending_file]} {
    return 0
  }
  set source [open $::pending_file r]
  set found 0
  while {[gets $source line] >= 0} {
    if {[string trim $line] ne "" && ![string match "#*" $line] && [lindex [split [string trim $line]] 0] eq $key} {
      set found 1
    }
  }
  close $source
  return $found
}

proc sample {items} {
  if {[llength $items] > 3} {
    return "[join [lrange $items 0 2] {, }] and [expr {[llength $items] - 3}] more"
  }
  return [join $items ", "]
}

proc listing {text items} {
  if {[llength $items] == 0} {
    return $text
  }
  return "$text, not [sample $items]"
}

foreach lef $lef_files {
  read_lef $lef
}
if {![file exists $def_file]} {
  puts "FAIL input                  no placed design at $def_file"
  exit 1
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set strip_x [expr {[$die xMin] + (1.0 - $strip_share) * [$die dx]}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# PLACEMENT
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
result placement [expr {[llength $unplaced] == 0}] \
  [listing "[llength [$block getInsts]] instances placed" $unplaced]

# UTILIZATION
# Fill and decap cells are not counted.
proc counted {master} {
  return [expr {[$master getType] ne "CORE_SPACER" && ![regexp {fill|decap} [$master getName]]}]
}

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[counted $master]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
# Before the clock tree and routed repair only the ceiling applies.
lassign $utilization_range utilization_min utilization_max
if {![string match *final.def $def_file] && ![string match *hold.def $def_file]} {
  set utilization_min 0.0
}
result utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
  [format "%.2f %% of the core, within %.1f to %.1f %%" $utilization $utilization_min $utilization_max] \
  utilization_$revision

proc overlap {a b} {
  set width [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set height [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# Cells count in the region that holds their centre, macros by overlap.
set regions [$block getRegions]
set region_names [lsort [lmap region $regions {$region getName}]]
result regions [expr {$region_names eq {front_end lane_0 lane_1 lane_2 lane_3 registers}}] "found {$region_names}"
foreach region $regions {
  set region_area($region) 0.0
  set region_used($region) 0.0
  set region_boxes($region) {}
  foreach box [$region getBoundaries] {
    set region_area($region) [expr {$region_area($region) + double([$box getDX]) * [$box getDY]}]
    lappend region_boxes($region) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} {
    continue
  }
  set bbox [$inst getBBox]
  if {[$master isBlock]} {
    foreach region $regions {
      foreach box [$region getBoundaries] {
        set region_used($region) [expr {$region_used($region) + [overlap $bbox $box]}]
      }
    }
    continue
  }
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  foreach region $regions {
    foreach box $region_boxes($region) {
      lassign $box x_low y_low x_high y_high
      if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
        set region_used($region) [expr {$region_used($region) + $area}]
        break
      }
    }
  }
}
foreach region $regions {
  set share [expr {100.0 * $region_used($region) / $region_area($region)}]
  result "region [$region getName]" [expr {abs($share - $utilization) <= $region_spread}] \
    [format "%.1f %%, within %.0f points of the block's %.1f %%" $share $region_spread $utilization]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set expected {}
foreach {master count} $memory_counts {
  dict set expected $master $count
}
result memories [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $expected]}] "found {$counts}"

set turned {}
set near_edge {}
set in_strip {}
set loose {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni $macro_orientations} {
    lappend turned "$name [$inst getOrient]"
  }
  set clearance [expr {min([$box xMin] - [$die xMin], [$box yMin] - [$die yMin], \
                           [$die xMax] - [$box xMax], [$die yMax] - [$box yMax]) / double($dbu)}]
  if {$clearance < $edge_clearance} {
    lappend near_edge [format "%s %.1f um" $name $clearance]
  }
  if {$revision ne "strip" && [$box xMax] > $strip_x} {
    lappend in_strip $name
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose "$name [$inst getPlacementStatus]"
  }
}
result "macro orientation" [expr {[llength $turned] == 0}] [listing "R0 or MX only" $turned]
result "macro edge clearance" [expr {[llength $near_edge] == 0}] \
  [listing "at least $edge_clearance um from the die edge" $near_edge]
if {$revision eq "strip"} {
  result "macro-free strip" 1 "not judged: the second revision has no east strip"
} else {
  result "macro-free strip" [expr {[llength $in_strip] == 0}] \
    [listing [format "none east of x = %.1f um" [microns $strip_x]] $in_strip]
}
result "macros fixed" [expr {[llength $loose] == 0}] [listing "firm or locked" $loose]

# KEEP-OUTS
# No cell stands within the flow's halo of a macro.
set halo [expr {round($macro_halo * $dbu) - 1}]
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]]
}
set crowding {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set bbox [$inst getBBox]
  set x_low [$bbox xMin]
  set y_low [$bbox yMin]
  set x_high [$bbox xMax]
  set y_high [$bbox yMax]
  foreach keep_out $keep_outs {
    lassign $keep_out left bottom right top name
    if {$x_high > $left && $x_low < $right && $y_high > $bottom && $y_low < $top} {
      lappend crowding "[$inst getName] at $name"
      break
    }
  }
}
result "macro keep-outs" [expr {[llength $crowding] == 0}] \
  [listing "no cell within $macro_halo um of a macro" $crowding]

# PINS
proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near [expr {$::dbu}]
  if {$x - [$::die xMin] <= $near} {
    return west
  }
  if {[$::die xMax] - $x <= $near} {
    return east
  }
  if {$y - [$::die yMin] <= $near} {
    return south
  }
  if {[$::die yMax] - $y <= $near} {
    return north
  }
  return inside
}

set pin_sides {
  core_clk west|south  core_rst_n west|south
  rx* west
  ref* south  h* south  fab_clk south  fab_rst_n south
  tap* north
  scan_* east  test_mode east  irq east
}
set misplaced {}
set unknown {}
set north_south_in_strip {}
set far_from_corner {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set found [side $bterm]
  set wanted ""
  foreach {pattern sides} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $sides
      break
    }
  }
  if {$wanted eq ""} {
    lappend unknown $name
  } elseif {![regexp "^($wanted)\$" $found]} {
    lappend misplaced "$name $found"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$revision ne "strip" && $found in {north south} && [$box xMax] > $strip_x} {
    lappend north_south_in_strip $name
  }
  if {$name in {core_clk core_rst_n}} {
    set reach [microns [expr {[$box xMin] - [$die xMin] + [$box yMin] - [$die yMin]}]]
    if {$reach > $corner_reach} {
      lappend far_from_corner [format "%s %.1f um" $name $reach]
    }
  }
}
result "pin sides" [expr {[llength $misplaced] == 0 && [llength $unknown] == 0}] \
  [listing [listing "each port on its edge" $misplaced] $unknown]
if {$revision eq "strip"} {
  result "pins out of strip" 1 "not judged: the second revision has no east strip"
} else {
  result "pins out of strip" [expr {[llength $north_south_in_strip] == 0}] \
    [listing [format "no north or south pin east of x = %.1f um" [microns $strip_x]] $north_south_in_strip]
}
result "clock entry" [expr {[llength $far_from_corner] == 0}] \
  [listing "core_clk and core_rst_n within $corner_reach um of the southwest corner" $far_from_corner]

# CLOCK DOMAINS
# Clocks are traced from their ports through buffers, inverters and clock
# gates to the flops.
proc passes {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

foreach {clock chains} $chain_clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result "clock $clock" 0 "no port or net"
    continue
  }
  set queue [list [$port getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
          if {[info exists clock_of($inst)] && $clock_of($inst) ne $clock} {
            set clock_of($inst) mixed
          } else {
            set clock_of($inst) $clock
          }
        } elseif {[passes $inst]} {
          lappend next {*}[output_nets $inst]
        }
      }
    }
    set queue $next
  }
}

set scan_flops {}
set unclocked {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
    if {![info exists clock_of($inst)] || $clock_of($inst) eq "mixed"} {
      lappend unclocked [$inst getName]
    }
  }
}
result "flop clocks" [expr {[llength $scan_flops] > 0 && [llength $unclocked] == 0}] \
  [listing "[llength $scan_flops] scan flops, each on one clock" $unclocked]

# SCAN CHAINS
# A link runs from a scan input or a flop output, through buffers and
# inverters only, to the next scan data pin or to the scan output.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
          lappend next {*}[output_nets $inst]
        }
      }
    }
    set queue $next
  }
  return $found
}

proc first_stage {inst clock} {
  return [expr {[regexp $::first_stage_pattern [$inst getName]] || [first_stage_cone [$inst findITerm D] $clock 0]}]
}

proc first_stage_cone {iterm clock depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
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
      if {[$input isInputSignal] && [first_stage_cone $input $clock [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set chain_index 0
set chained [dict create]
foreach {clock count} $chain_clocks {
  for {set number 0} {$number < $count} {incr number} {
    set index $chain_index
    incr chain_index
    set in_port [$block findBTerm "$scan_in_port\[$index\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      result "chain $index" 0 "no net on $scan_in_port\[$index\]"
      continue
    }
    set length 0
    set fault ""
    set last ""
    set loads [scan_loads [$in_port getNet]]
    while {$fault eq ""} {
      if {[llength $loads] != 1} {
        set fault "a link reaches [llength $loads] scan pins or outputs"
        break
      }
      set load [lindex $loads 0]
      if {$load eq "$scan_out_port\[$index\]"} {
        break
      }
      if {[string match "$scan_out_port*" $load]} {
        set fault "ends on $load"
        break
      }
      if {[dict exists $chained $load]} {
        set fault "[$load getName] is already on a chain"
        break
      }
      dict set chained $load $index
      incr length
      if {![info exists clock_of($load)] || $clock_of($load) ne $clock} {
        set fault "[$load getName] is not on $clock"
        break
      }
      set last $load
      set output [[$load findITerm Q] getNet]
      if {$output eq "NULL"} {
        set fault "[$load getName] has no output net"
        break
      }
      set loads [scan_loads $output]
    }
    if {$fault eq "" && $length == 0} {
      set fault "holds no flop"
    }
    if {$fault eq "" && [first_stage $last $clock]} {
      set fault "ends on the first synchronizer stage [$last getName]"
    }
    result "chain $index" [expr {$fault eq ""}] \
      [expr {$fault eq "" ? "$length flops on $clock" : "$fault, after $length flops"}]
  }
}
set unchained {}
foreach inst $scan_flops {
  if {![dict exists $chained $inst]} {
    lappend unchained [$inst getName]
  }
}
result "chain count" [expr {[$block findBTerm "$scan_in_port\[$chain_index\]"] eq "NULL"}] \
  "$chain_index chains, one for each scan input"
result "flops chained" [expr {[llength $unchained] == 0}] \
  [listing "[dict size $chained] of [llength $scan_flops] on a chain" $unchained]

# SCAN ENABLE TREE
set enable_port [$block findBTerm $scan_enable_port]
set reached [dict create]
set crowded {}
set queue [list [$enable_port getNet]]
while {[llength $queue] > 0} {
  set next {}
  foreach net $queue {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        dict set reached $inst 1
      } elseif {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
        lappend next {*}[output_nets $inst]
      }
    }
    if {$loads > $fanout_limit} {
      lappend crowded "[$net getName] $loads"
    }
  }
  set queue $next
}
set missed 0
foreach inst $scan_flops {
  if {![dict exists $reached $inst]} {
    incr missed
  }
}
result "scan enable tree" [expr {$missed == 0 && [llength $crowded] == 0}] \
  [listing "$missed scan flops not reached, at most $fanout_limit loads a net" $crowded]

# LAYERS
proc layer_index {name} {
  return [lsearch -exact $::signal_layer_order $name]
}
set bad_ranges {}
foreach {setting range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  lassign [split $range -] low high
  if {[layer_index $low] < 0 || [layer_index $high] < 0 || [layer_index $low] > [layer_index $high]} {
    lappend bad_ranges "$setting $range"
  }
}
foreach layer [list $pin_hor_layer $pin_ver_layer] {
  if {[layer_index $layer] < 0} {
    lappend bad_ranges "pin layer $layer"
  }
}
result "routing layers" [expr {[llength $bad_ranges] == 0}] \
  [listing "signals, clocks and pins on Metal1 to Metal5" $bad_ranges]

set bad_grid {}
foreach {setting layer} [list rail_layer $rail_layer strap_layer $strap_layer memory_strap_layer $memory_strap_layer] {
  if {$layer ni $grid_layer_set} {
    lappend bad_grid "$setting $layer"
  }
}
result "grid settings" [expr {[llength $bad_grid] == 0}] \
  [listing "rails, straps and memory straps on Metal1, Metal5 and TopMetal1" $bad_grid]

set grid_found [dict create]
set on_chip_layer {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set layer_name [$layer getName]
      dict set grid_found $layer_name 1
      if {$layer_name eq $chip_layer} {
        lappend on_chip_layer [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $chip_layer} {
        lappend on_chip_layer "pin [$bterm getName]"
      }
    }
  }
}
set grid_layers_found [lsort [dict keys $grid_found]]
set stray {}
foreach layer $grid_layers_found {
  if {$layer ni $grid_layer_set && ![regexp {^(Via[1-4]|TopVia1)$} $layer]} {
    lappend stray $layer
  }
}
result "grid layers" [expr {"Metal5" in $grid_layers_found && "TopMetal1" in $grid_layers_found && [llength $stray] == 0}] \
  [listing "supply wires on {$grid_layers_found}" $stray]
result "nothing on $chip_layer" [expr {[llength $on_chip_layer] == 0}] [listing "no wire or pin" [lsort -unique $on_chip_layer]]

# Signal routes, where the design is routed, stay on Metal1 to Metal5.
set high_routes {}
set file [open $def_file]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets && [regexp {(?:ROUTED|FIXED|COVER|NEW)\s+(TopMetal\d)} $line -> layer]} {
    lappend high_routes $layer
  }
}
close $file
result "signal routes" [expr {[llength $high_routes] == 0}] \
  "[llength $high_routes] route segments above Metal5"

# MEMORY GRID
set unfed {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set crossing 0
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "Metal5" && [overlap $sbox $box] > 0} {
            set crossing 1
            break
          }
        }
        if {$crossing} {
          break
        }
      }
    }
    if {!$crossing} {
      lappend unfed "[$macro getName] $net_name"
    }
  }
}
result "memory straps" [expr {[llength $unfed] == 0}] [listing "Metal5 straps of VDD and VSS over every memory" $unfed]

puts ""
if {$failures > 0} {
  puts "floorplan check: $failures of $checks failed"
  exit 1
}
if {$misses > 0} {
  puts "floorplan check: [expr {$checks - $misses}] of $checks passed, $misses missed and listed in signoff/pending"
  exit 0
}
puts "floorplan check: all $checks passed"
exit 0
