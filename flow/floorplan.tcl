source [file join [file dirname [info script]] settings.tcl]

read_kit
read_verilog $netlist_file
link_design $design
keep_logic

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc floor_to {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc round_to {value step} {
  return [expr {round($value / $step) * $step}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc memory_names {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# MEMORIES
foreach name [memory_names $covariance_master] {
  if {![regexp $lane_pattern $name -> prefix] || ![regexp {([0-9]+)[^0-9]*$} $prefix -> lane]} {
    error "no lane index in the name of $name"
  }
  dict set lane_prefix $lane $prefix
  dict lappend lane_memories $lane $name
}
set lanes [lsort -integer [dict keys $lane_memories]]
if {$lanes ne {0 1 2 3}} {
  error "covariance memories found for lanes {$lanes}, not for lanes 0 to 3"
}
dict for {lane names} $lane_memories {
  if {[llength $names] != 2} {
    error "lane $lane has [llength $names] covariance memories, not 2"
  }
}

set sample_memories [memory_names $sample_master]
set reference_memories {}
set tap_state_memories {}
foreach name [memory_names $single_port_master] {
  if {[regexp $reference_pattern $name]} {
    lappend reference_memories $name
  } else {
    lappend tap_state_memories $name
  }
}
foreach {kind names} [list samples $sample_memories reference $reference_memories \
                        "tap state" $tap_state_memories] {
  if {[llength $names] != 2} {
    error "found [llength $names] $kind memories, not one for each channel"
  }
}

# GROUPS
# Only registers and macros keep their names in the flat netlist, so the
# other cells take the group of the nearest named cell through their nets.
# Nets of many pins (clocks, resets, enables) are not followed.
set follow_limit 40
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set group ""
  dict for {lane prefix} $lane_prefix {
    if {[string first "$prefix." $name] == 0} {
      set group lane_$lane
      break
    }
  }
  if {$group eq "" && [string first $register_file_prefix $name] == 0} {
    set group registers
  }
  if {$group eq "" && [regexp {[.$]} $name]} {
    set group front_end
  }
  if {$group ne ""} {
    set group_of($inst) $group
    if {![[$inst getMaster] isBlock]} {
      lappend queue $inst
    }
  }
}

while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set group $group_of($inst)
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set members [$net getITerms]
      if {[llength $members] > $follow_limit} {
        continue
      }
      foreach member $members {
        set other [$member getInst]
        if {![info exists group_of($other)] && ![[$other getMaster] isBlock]} {
          set group_of($other) $group
          lappend next $other
        }
      }
    }
  }
  set queue $next
}

# Scan swaps every flop for its twin after the floorplan, and registers are
# spread unevenly, so each group counts its flops at their scan size.
set scan_area {}
foreach {plain scan} $scan_masters {
  dict set scan_area $plain [master_area [$db findMaster $scan]]
}

set group_names {front_end registers lane_0 lane_1 lane_2 lane_3}
foreach group $group_names {
  dict set cell_area $group 0.0
  dict set cell_count $group 0
}
set macro_area_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area_total [expr {$macro_area_total + [master_area $master]}]
    continue
  }
  if {![info exists group_of($inst)]} {
    set group_of($inst) front_end
  }
  set area [master_area $master]
  if {[dict exists $scan_area [$master getName]]} {
    set area [dict get $scan_area [$master getName]]
  }
  dict set cell_area $group_of($inst) [expr {[dict get $cell_area $group_of($inst)] + $area}]
  dict incr cell_count $group_of($inst)
}
set cell_area_total [tcl::mathop::+ {*}[dict values $cell_area]]

# OUTLINE
# The margins are whole sites and rows, so that the core lies on the rows.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set area_growth [expr {$routed_cell_area / $cell_area_total}]
set core_need [expr {($routed_cell_area + $macro_area_total) / $target_utilization}]
set b [expr {2.0 * $aspect_ratio * $margin_y + 2.0 * $margin_x}]
set c [expr {4.0 * $margin_x * $margin_y - $core_need}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio)}]
set rows [expr {int(ceil(($die_height - 2.0 * $margin_y) / $row_height))}]
set die_height [expr {$rows * $row_height + 2.0 * $margin_y}]
set die_width [round_to [expr {$aspect_ratio * $die_height}] 0.01]
set base_die_width $die_width
if {$revision eq "strip"} {
  set die_width [round_to [expr {(1.0 - $strip_fraction) * $base_die_width}] 0.01]
}
set sites [expr {int(floor(($die_width - 2.0 * $margin_x) / $site_width))}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
align_tracks

# REGION SIZES
# Each region gets the share of the core that its own cells and macros
# need. Lanes 0 and 3 reach west beside the stacked front-end memories, by
# the width difference of the two front-end macros, and the front end gets
# what is left.
set sample_width [microns [[$db findMaster $sample_master] getWidth]]
set sample_height [microns [[$db findMaster $sample_master] getHeight]]
set single_width [microns [[$db findMaster $single_port_master] getWidth]]
set single_height [microns [[$db findMaster $single_port_master] getHeight]]
set covariance_width [microns [[$db findMaster $covariance_master] getWidth]]
set covariance_height [microns [[$db findMaster $covariance_master] getHeight]]

set front_macro_area [expr {2 * $sample_width * $sample_height + 4 * $single_width * $single_height}]
set lane_macro_area [expr {2 * $covariance_width * $covariance_height}]
dict set need front_end [expr {[dict get $cell_area front_end] * $area_growth + $front_macro_area}]
dict set need registers [expr {[dict get $cell_area registers] * $area_growth}]
foreach lane $lanes {
  dict set need lane_$lane [expr {[dict get $cell_area lane_$lane] * $area_growth + $lane_macro_area}]
}
set planned_utilization [expr {[tcl::mathop::+ {*}[dict values $need]] / ($core_width * $core_height)}]
set width_step [expr {$sample_width - $single_width}]

# The register file has a region of its own at its AHB-Lite pins on the south
# edge, just east of the reference memories, so that the bus and the fabric
# clock tree start at the pins. It takes its share from the front end and from
# lane 0, whose band grows by what it loses.
set register_file_height [round_to [expr {[dict get $need registers] / $planned_utilization / $register_file_width}] $row_height]

proc register_file_box {narrow_width} {
  set stack_x [round_to [expr {($narrow_width - $::single_width) / 2.0}] $::site_width]
  set x_low [round_to [expr {$stack_x + $::single_width + $::register_file_gap}] $::site_width]
  return [list $x_low 0.0 [expr {$x_low + $::register_file_width}] $::register_file_height]
}

proc lane_heights {middle_width narrow_width} {
  lassign [register_file_box $narrow_width] x_low y_low x_high y_high
  set heights {}
  foreach lane $::lanes {
    set width [expr {$lane == 0 || $lane == 3 ? $narrow_width : $middle_width}]
    set area [expr {[dict get $::need lane_$lane] / $::planned_utilization}]
    if {$lane == 0} {
      set area [expr {$area + max(0.0, $x_high - $narrow_width) * $y_high}]
    }
    lappend heights [expr {$area / ($::core_width - $width)}]
  }
  return $heights
}

# The front end is narrowed in the middle first. Where that stops at the
# sample memories, the stacks narrow alone, down to their own memories.
set middle_min [expr {$sample_width + 2.0 * $sample_side_band}]
set narrow_min [expr {$single_width + 2.0 * $macro_edge_clearance}]
if {[tcl::mathop::+ {*}[lane_heights $middle_min [expr {$middle_min - $width_step}]]] <= $core_height} {
  set low $middle_min
  set high [expr {$core_width / 2.0}]
  for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2.0}]
    if {[tcl::mathop::+ {*}[lane_heights $middle [expr {$middle - $width_step}]]] > $core_height} {
      set high $middle
    } else {
      set low $middle
    }
  }
  set middle_width [round_to $low $site_width]
  set narrow_width [round_to [expr {$middle_width - $width_step}] $site_width]
} else {
  set middle_width [round_to $middle_min $site_width]
  set low $narrow_min
  set high [expr {$middle_min - $width_step}]
  for {set step 0} {$step < 60} {incr step} {
    set narrow [expr {($low + $high) / 2.0}]
    if {[tcl::mathop::+ {*}[lane_heights $middle_width $narrow]] > $core_height} {
      set high $narrow
    } else {
      set low $narrow
    }
  }
  set narrow_width [round_to $low $site_width]
  if {[tcl::mathop::+ {*}[lane_heights $middle_width $narrow_width]] > $core_height} {
    puts "WARNING: the front end needs less than its memories take, so the lanes are denser than the block"
  }
}
set heights [lane_heights $middle_width $narrow_width]
set scale [expr {$core_height / [tcl::mathop::+ {*}$heights]}]

# Lane band boundaries, on the rows, from the south edge of the core.
set bounds [list 0.0]
set edge 0.0
foreach height [lrange $heights 0 2] {
  set edge [expr {$edge + $height * $scale}]
  lappend bounds [round_to $edge $row_height]
}
lappend bounds $core_height
lassign $bounds y0 y1 y2 y3 y4

# MACROS
set macro_east_limit [expr {(1.0 - $strip_fraction) * $base_die_width - $core_x0 - $strip_macro_clearance}]
if {$revision eq "strip"} {
  set macro_east_limit [expr {$core_width - $strip_macro_clearance}]
}
set pair_center [expr {($middle_width + $macro_east_limit) / 2.0}]
set column_x [list \
  [floor_to [expr {$pair_center - $lane_macro_gap / 2.0 - $covariance_width}] $site_width] \
  [round_to [expr {$pair_center + $lane_macro_gap / 2.0}] $site_width]]
if {[lindex $column_x 0] < $middle_width + $macro_halo} {
  error "the covariance memories do not fit between the front end and the east strip"
}

# MEMORY TABLE
# The TopMetal1 straps are cut around each memory's halo, so a memory moved
# by one site moves the supply pin shapes over it. Each memory therefore
# stands where the revision's table puts it, and the spot computed here from
# the regions only checks the table: a memory missing from it, another
# master or orientation, or a spot more than the tolerance away stops the
# floorplan.
set memory_table_rows {}
set table_file [open $memory_table r]
foreach line [split [read $table_file] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  if {[lindex $fields 0] eq "units"} {
    set memory_table_units [lindex $fields 1]
    continue
  }
  if {[lindex $fields 0] eq "name"} {
    continue
  }
  if {[llength $fields] != 6} {
    error "$memory_table: line not understood: $line"
  }
  dict set memory_table_rows [lindex $fields 0] [lrange $fields 1 end]
}
close $table_file
if {![info exists memory_table_units] || [dict size $memory_table_rows] == 0} {
  error "$memory_table holds no units or no memory"
}

proc place_memory {name x y orientation} {
  set x [expr {$::core_x0 + $x}]
  set y [expr {$::core_y0 + $y}]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "memory $name not found"
  }
  set key [$inst getName]
  if {![dict exists $::memory_table_rows $key]} {
    error "memory $key is not in $::memory_table"
  }
  lassign [dict get $::memory_table_rows $key] master table_x table_y table_orientation
  set table_x [expr {double($table_x) / $::memory_table_units}]
  set table_y [expr {double($table_y) / $::memory_table_units}]
  set table_orientation [dict get {N R0 FS MX S R180 FN MY} $table_orientation]
  if {$master ne [[$inst getMaster] getName] || $table_orientation ne $orientation} {
    error "memory $key: the table gives $master $table_orientation, the design $orientation [[$inst getMaster] getName]"
  }
  if {abs($table_x - $x) > $::memory_table_tolerance || abs($table_y - $y) > $::memory_table_tolerance} {
    error [format "memory %s: the table puts it at (%.2f, %.2f) um, %.2f um from its computed spot (%.2f, %.2f)" \
      $key $table_x $table_y [expr {abs($table_x - $x) + abs($table_y - $y)}] $x $y]
  }
  place_macro -macro_name $name -location [list $table_x $table_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend ::placed_memories [list $name $table_x $table_y $orientation $x $y]
}

set placed_memories {}
# Each pair stands back to back about its boundary line, its two memories
# half the pair gap off the line.
set half_gap [expr {$memory_pair_gap / 2.0}]
set row_y [list [expr {$y1 - $half_gap - $covariance_height}] [expr {$y1 + $half_gap}] \
             [expr {$y3 - $half_gap - $covariance_height}] [expr {$y3 + $half_gap}]]
foreach lane $lanes {
  set orientation [expr {$lane % 2 == 0 ? "R0" : "MX"}]
  foreach name [dict get $lane_memories $lane] x $column_x {
    place_memory $name $x [lindex $row_y $lane] $orientation
  }
}

set middle_y $y2
lassign $sample_memories sample_0 sample_1
place_memory $sample_0 $sample_side_band [expr {$middle_y - $half_gap - $sample_height}] R0
place_memory $sample_1 $sample_side_band [expr {$middle_y + $half_gap}] MX

set stack_x [round_to [expr {($narrow_width - $single_width) / 2.0}] $site_width]
lassign $reference_memories reference_0 reference_1
set reference_line [expr {$front_pin_band + $single_height}]
place_memory $reference_0 $stack_x [expr {$reference_line - $half_gap - $single_height}] R0
place_memory $reference_1 $stack_x [expr {$reference_line + $half_gap}] MX
lassign $tap_state_memories tap_state_0 tap_state_1
set tap_state_line [expr {$core_height - $front_pin_band - $single_height}]
place_memory $tap_state_0 $stack_x [expr {$tap_state_line - $half_gap - $single_height}] R0
place_memory $tap_state_1 $stack_x [expr {$tap_state_line + $half_gap}] MX

if {[llength $placed_memories] != [dict size $memory_table_rows]} {
  error "placed [llength $placed_memories] memories, $memory_table lists [dict size $memory_table_rows]"
}
foreach memory $placed_memories {
  set box [[$block findInst [lindex $memory 0]] getBBox]
  set clearance [microns [expr {min([$box xMin], [$box yMin], [to_dbu $die_width] - [$box xMax], \
                                   [to_dbu $die_height] - [$box yMax])}]]
  if {$clearance < $macro_edge_clearance} {
    error [format "%s stands %.1f um from the die edge" [lindex $memory 0] $clearance]
  }
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The gap between the two macros of a lane row holds no cells, since its
# mouth is narrower than the logic that would crowd into it.
foreach lane {0 2} {
  set boxes [lmap name [dict get $lane_memories $lane] {[$block findInst $name] getBBox}]
  set x_low [microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]]
  set x_high [microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]]]
  set y_low [microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]]
  set y_high [expr {$y_low + 2.0 * $covariance_height}]
  create_blockage -region [list $x_low $y_low $x_high $y_high]
}

# Capture flops sit at the pin edges, and hold delay cells join them after
# the clock tree, so density is held down along each pin edge.
foreach memory $placed_memories {
  lassign $memory name x y orientation
  set master [[$block findInst $name] getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {$orientation eq "R0"} {
    set y_low [expr {$y - $pin_edge_depth}]
    set y_high [expr {$y - $macro_halo}]
  } else {
    set y_low [expr {$y + $height + $macro_halo}]
    set y_high [expr {$y + $height + $pin_edge_depth}]
  }
  create_blockage -region [list $x $y_low [expr {$x + $width}] $y_high] -max_density $pin_edge_density
}

# DENSITY REGIONS
proc core_box {x_low y_low x_high y_high} {
  return [list [expr {$::core_x0 + $x_low}] [expr {$::core_y0 + $y_low}] \
            [expr {$::core_x0 + $x_high}] [expr {$::core_y0 + $y_high}]]
}

proc carve {boxes hole} {
  lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$hole_x0 >= $x1 || $hole_x1 <= $x0 || $hole_y0 >= $y1 || $hole_y1 <= $y0} {
      lappend pieces $box
      continue
    }
    set inner_x0 [expr {max($x0, $hole_x0)}]
    set inner_x1 [expr {min($x1, $hole_x1)}]
    if {$x0 < $inner_x0} {
      lappend pieces [list $x0 $y0 $inner_x0 $y1]
    }
    if {$inner_x1 < $x1} {
      lappend pieces [list $inner_x1 $y0 $x1 $y1]
    }
    if {$y0 < $hole_y0} {
      lappend pieces [list $inner_x0 $y0 $inner_x1 $hole_y0]
    }
    if {$hole_y1 < $y1} {
      lappend pieces [list $inner_x0 $hole_y1 $inner_x1 $y1]
    }
  }
  return $pieces
}

set register_box [core_box {*}[register_file_box $narrow_width]]
dict set region_boxes registers [list $register_box]
dict set region_boxes front_end [carve [list \
  [core_box 0 $y0 $narrow_width $y1] \
  [core_box 0 $y1 $middle_width $y3] \
  [core_box 0 $y3 $narrow_width $y4]] $register_box]
dict set region_boxes lane_0 [carve [list [core_box $narrow_width $y0 $core_width $y1]] $register_box]
dict set region_boxes lane_1 [list [core_box $middle_width $y1 $core_width $y2]]
dict set region_boxes lane_2 [list [core_box $middle_width $y2 $core_width $y3]]
dict set region_boxes lane_3 [list [core_box $narrow_width $y3 $core_width $y4]]

foreach group $group_names {
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  foreach box [dict get $region_boxes $group] {
    lassign $box x_low y_low x_high y_high
    odb::dbBox_create $region [to_dbu $x_low] [to_dbu $y_low] [to_dbu $x_high] [to_dbu $y_high]
  }
  set group_object($group) [odb::dbGroup_create $region $group]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $group_object($group_of($inst)) addInst $inst
  }
}

# TIE CELLS
# Each load gets its own tie cell, which joins the load's group. The tie
# cells of the metal revision stay as synthesized, since a metal change
# finds each bit's pair by name.
set metal_ties 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [regexp $metal_bit_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    incr metal_ties
  }
}
if {$metal_ties != 2 * $metal_bit_count} {
  error "found $metal_ties metal revision tie cells, not [expr {2 * $metal_bit_count}]"
}
repair_tie_fanout $tie_high_port
repair_tie_fanout $tie_low_port
foreach inst [$block getInsts] {
  if {[info exists group_of($inst)]} {
    continue
  }
  set group front_end
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
      continue
    }
    foreach member [$net getITerms] {
      if {[info exists group_of([$member getInst])]} {
        set group $group_of([$member getInst])
        break
      }
    }
  }
  set group_of($inst) $group
  $group_object($group) addInst $inst
}

# REPORT
proc region_area {group} {
  set area 0.0
  foreach box [dict get $::region_boxes $group] {
    lassign $box x_low y_low x_high y_high
    set area [expr {$area + ($x_high - $x_low) * ($y_high - $y_low)}]
  }
  return $area
}

file mkdir $report_dir
set report [open $report_dir/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x0 $core_y0]
puts $report [format "synthesized cells at scan size %.0f um2, macros %.0f um2, core %.0f um2" \
  $cell_area_total $macro_area_total [expr {$core_width * $core_height}]]
puts $report [format "planned utilization %.1f %% with cells times %.2f" \
  [expr {100.0 * $planned_utilization}] $area_growth]
puts $report [format "front end %.2f um wide in the middle, %.2f um at the stacks" $middle_width $narrow_width]
puts $report [format "lane bands at y = %s um" [join [lmap y $bounds {format %.2f $y}] ", "]]
puts $report [format "register file %.2f x %.2f um at (%.2f, %.2f)" $register_file_width $register_file_height \
  [lindex $register_box 0] [lindex $register_box 1]]
puts $report ""
puts $report [format "%-10s %8s %12s %12s %12s %8s %8s" region cells cell_um2 macro_um2 area_um2 now_pct plan_pct]
foreach group $group_names {
  set macros [expr {$group eq "front_end" ? $front_macro_area : $group eq "registers" ? 0.0 : $lane_macro_area}]
  set area [region_area $group]
  set cells [dict get $cell_area $group]
  puts $report [format "%-10s %8d %12.0f %12.0f %12.0f %8.1f %8.1f" $group [dict get $cell_count $group] \
    $cells $macros $area [expr {100.0 * ($cells + $macros) / $area}] \
    [expr {100.0 * ($cells * $area_growth + $macros) / $area}]]
}
puts $report ""
puts $report "memories from [file tail $memory_table], against the spots computed from the regions"
puts $report [format "%-66s %9s %9s %-11s %9s %9s" memory x_um y_um orientation computed_x computed_y]
foreach memory $placed_memories {
  lassign $memory name x y orientation computed_x computed_y
  puts $report [format "%-66s %9.2f %9.2f %-11s %9.2f %9.2f" $name $x $y $orientation $computed_x $computed_y]
}
close $report
puts [exec cat $report_dir/floorplan.txt]

save_stage floorplan
