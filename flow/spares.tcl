source [file join [file dirname [info script]] settings.tcl]

load_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# REGIONS
# The regions keep their boxes after global placement. Each gets the
# bounding box of its boxes for the strip's mapping below.
set region_boxes {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  dict set region_boxes [$region getName] $boxes
}
if {![dict exists $region_boxes $spare_register_region]} {
  error "no region $spare_register_region in the floorplan"
}

proc region_of {x y} {
  dict for {name boxes} $::region_boxes {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return $name
      }
    }
  }
  return ""
}

proc bounding_box {boxes} {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list $x0 $y0 $x1 $y1]
}

# ROWS
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}

# KEEP-OUTS
# Memories with their halo and a margin, in microns.
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[microns [$box xMin]] - $spare_macro_margin}] [expr {[microns [$box yMin]] - $spare_macro_margin}] \
                            [expr {[microns [$box xMax]] + $spare_macro_margin}] [expr {[microns [$box yMax]] + $spare_macro_margin}]]
  }
}

# Placement blockages: the gaps between a lane's memories, and the bands
# along memory pin edges, kept for capture flops and hold cells.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_outs [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

proc overlaps {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b x0 y0 x1 y1
  return [expr {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0}]
}

# CLOCK SINKS
# Registers on each clock port net, directly or behind a clock gate.
set gate_master sg13g2_slgcp_1

proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::gate_master} {
      lappend found {*}[registers_behind [[$inst findITerm GCLK] getNet]]
    } elseif {[$inst findITerm RESET_B] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

set sink_points {}
set clock_registers {}
foreach clock $spare_clocks {
  set registers [registers_behind [[$block findBTerm $clock] getNet]]
  dict set clock_registers $clock $registers
  dict set sink_points $clock [lmap inst $registers {inst_centre $inst}]
  puts "spare stage: $clock has [llength $registers] registers"
}

# The reset net of a clock is the one that drives most of its registers'
# reset pins.
set reset_nets {}
foreach clock $spare_clocks {
  set counts {}
  foreach inst [dict get $clock_registers $clock] {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net ne "NULL"} {
      dict incr counts [$net getName]
    }
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  dict set reset_nets $clock $best
  puts "spare stage: $clock reset net $best with [dict get $counts $best] registers"
}
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# STANDARD-CELL AREA
# Repair and the clock tree place cells where global placement left none,
# so coverage is judged on every place where a standard cell can stand:
# points 10 um apart on the core, off the memories and their halos and off
# hard blockages.
set cell_points {}
set hard_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend hard_boxes [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
                             [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend hard_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
for {set y [expr {$core_y0 + 5.0}]} {$y < $core_y1} {set y [expr {$y + 10.0}]} {
  for {set x [expr {$core_x0 + 5.0}]} {$x < $core_x1} {set x [expr {$x + 10.0}]} {
    set free 1
    foreach box $hard_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend cell_points [list $x $y]
    }
  }
}

# ISLAND CELLS
# Two rows: the flops and the clock gate, then the ties, gates and buffer.
set island_rows {
  {flop_0 sg13g2_sdfrbp_1 flop_1 sg13g2_sdfrbp_1 gate sg13g2_slgcp_1}
  {tie_0 sg13g2_tielo nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1
   tie_1 sg13g2_tielo inv sg13g2_inv_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1
   tie_2 sg13g2_tielo a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 buf sg13g2_buf_4}
}
set island_width 0.0
foreach row $island_rows {
  set width 0.0
  foreach {role master} $row {
    set width [expr {$width + [microns [[$db findMaster $master] getWidth]]}]
  }
  set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {2 * $row_height}]

# PLACES
# A place is the lower left corner of a free footprint on the rows and
# sites nearest to a point, searched outwards in steps of a few microns.
set taken {}

proc footprint_free {box} {
  lassign $box x0 y0 x1 y1
  if {$x0 < $::core_x0 + $::spare_edge_margin || $y0 < $::core_y0 + $::spare_edge_margin ||
      $x1 > $::core_x1 - $::spare_edge_margin || $y1 > $::core_y1 - $::spare_edge_margin} {
    return 0
  }
  foreach keep_out [concat $::keep_outs $::taken] {
    if {[overlaps $box $keep_out]} {
      return 0
    }
  }
  return 1
}

proc snap {x y} {
  set column [expr {round(($x - $::core_x0) / $::site_width)}]
  set row [expr {round(($y - $::core_y0) / $::row_height)}]
  return [list [expr {$::core_x0 + $column * $::site_width}] [expr {$::core_y0 + $row * $::row_height}]]
}

proc find_place {x y width height} {
  set step $::spare_search_step
  for {set reach 0} {$reach <= $::spare_search_reach} {incr reach} {
    set best ""
    for {set i -$reach} {$i <= $reach} {incr i} {
      foreach j [lsort -unique [list [expr {$reach - abs($i)}] [expr {abs($i) - $reach}]]] {
        lassign [snap [expr {$x + $i * $step - $width / 2}] [expr {$y + $j * $step - $height / 2}]] px py
        set box [list $px $py [expr {$px + $width}] [expr {$py + $height}]]
        if {[footprint_free $box]} {
          set distance [expr {abs($px + $width / 2 - $x) + abs($py + $height / 2 - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error [format "no free place for %.1f x %.1f um near %.1f %.1f" $width $height $x $y]
}

# GRID
# Alternate points of a square grid from the box's corner: the diamonds of
# the pitch around them tile the plane, so every point of the box lies
# within the pitch (Manhattan) of one. Points beyond the box move onto its
# edge, which brings them nearer to every cell inside.
proc checkerboard {x0 y0 x1 y1 pitch {offset 0.0}} {
  set points {}
  set columns [expr {int(ceil(($x1 - $x0 - $offset) / $pitch))}]
  set rows [expr {int(ceil(($y1 - $y0 - $offset) / $pitch))}]
  for {set j 0} {$j <= $rows} {incr j} {
    for {set i 0} {$i <= $columns} {incr i} {
      if {($i + $j) % 2 == 0} {
        lappend points [list [expr {min($x1, $x0 + $offset + $i * $pitch)}] [expr {min($y1, $y0 + $offset + $j * $pitch)}]]
      }
    }
  }
  return [lsort -unique $points]
}

proc in_keep_out {x y} {
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Cells are binned on a coarse raster, so that a reach test reads bins
# and only the cells of a bin near the edge of the reach.
set bin_size 15.0
set cell_bins {}
foreach cell $cell_points {
  lassign $cell x y
  dict lappend cell_bins [list [expr {int(($x - $core_x0) / $bin_size)}] [expr {int(($y - $core_y0) / $bin_size)}]] $cell
}

proc bin_centre {key} {
  lassign $key i j
  return [list [expr {$::core_x0 + ($i + 0.5) * $::bin_size}] [expr {$::core_y0 + ($j + 0.5) * $::bin_size}]]
}

proc serves_cells {point reach} {
  lassign $point x y
  dict for {key cells} $::cell_bins {
    lassign [bin_centre $key] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance > $reach + $::bin_size} {
      continue
    }
    foreach cell $cells {
      if {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <= $reach} {
        return 1
      }
    }
  }
  return 0
}

# The distance from a point to an island is to the nearest point of the
# island's cells.
proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
}

# The cell farthest from every island, as {distance x y}, or {} when
# every cell is within the reach.
proc farthest_cell {boxes reach} {
  set worst {}
  dict for {key cells} $::cell_bins {
    lassign [bin_centre $key] bx by
    set nearest 1e9
    foreach box $boxes {
      set nearest [expr {min($nearest, [box_distance $box $bx $by])}]
    }
    if {$nearest + $::bin_size <= $reach} {
      continue
    }
    foreach cell $cells {
      lassign $cell x y
      set distance 1e9
      foreach box $boxes {
        set distance [expr {min($distance, [box_distance $box $x $y])}]
      }
      if {$distance > $reach && ($worst eq {} || $distance > [lindex $worst 0])} {
        set worst [list $distance $x $y]
      }
    }
  }
  return $worst
}

proc clock_near {point} {
  lassign $point x y
  set best ""
  set best_count -1
  set counts {}
  foreach clock $::spare_clocks {
    set count 0
    foreach sink [dict get $::sink_points $clock] {
      if {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y) <= $::spare_pitch} {
        incr count
      }
    }
    lappend counts $count
    if {$count > $best_count} {
      set best $clock
      set best_count $count
    }
  }
  return [list $best $counts]
}

# ISLANDS
# Each island is a list: name region clock x y (the island's centre).
set islands {}
set register_box [bounding_box [dict get $region_boxes $spare_register_region]]
if {$revision eq "base"} {
  # A point on a memory moves to the nearest free place, and cells left
  # beyond the pitch get islands of their own below.
  set planned {}
  set on_memories 0
  foreach point [checkerboard $core_x0 $core_y0 $core_x1 $core_y1 $spare_pitch] {
    lassign $point x y
    incr on_memories [in_keep_out $x $y]
    if {[region_of $x $y] ne $spare_register_region && [serves_cells [list $x $y] $spare_pitch]} {
      lappend planned [list $x $y]
    }
  }
  puts "spare stage: $on_memories grid points on memories"
  set register_points [checkerboard {*}$register_box $spare_register_pitch [expr {$spare_register_pitch / 2}]]
  set register_points [lmap point $register_points {
    lassign $point x y
    expr {$x < [lindex $register_box 2] && $y < [lindex $register_box 3] ? $point : [continue]}
  }]
  puts "spare stage: [llength $planned] grid points and [llength $register_points] in $spare_register_region"
  lappend planned {*}$register_points

  # Places, in grid order from south to north, and the clock of each.
  set index 0
  foreach point [lsort -real -index 0 [lsort -real -index 1 $planned]] {
    lassign $point x y
    lassign [find_place $x $y $island_width $island_height] px py
    lappend taken [list [expr {$px - $spare_island_gap}] [expr {$py - $spare_island_gap}] \
                        [expr {$px + $island_width + $spare_island_gap}] [expr {$py + $island_height + $spare_island_gap}]]
    set centre [list [expr {$px + $island_width / 2}] [expr {$py + $island_height / 2}]]
    set region [region_of {*}$centre]
    if {$region eq ""} {
      set region [region_of $x $y]
    }
    lassign [clock_near $centre] clock counts
    lappend islands [list [format "spare_%03d" $index] $region $clock $px $py $counts]
    incr index
  }

  # COVERAGE
  # Cells move after global placement, repair adds more, and the strip
  # maps the islands onto narrower regions, so coverage is built to a reach
  # 10 um inside the pitch. A point moved off a memory can leave cells
  # beyond that reach. The cell farthest from any island then gets an
  # island of its own, until every cell is within reach.
  for {set round 0} {$round < $spare_cover_rounds} {incr round} {
    set boxes [lmap island $islands {list [lindex $island 3] [lindex $island 4] [expr {[lindex $island 3] + $island_width}] [expr {[lindex $island 4] + $island_height}]}]
    set worst [farthest_cell $boxes $spare_cover_reach]
    if {$worst eq {}} {
      break
    }
    lassign $worst distance x y
    puts [format "spare stage: a cell at %.1f %.1f is %.1f um from every island" $x $y $distance]
    if {$round == $spare_cover_rounds - 1} {
      error "cells still beyond $spare_cover_reach um of every island after $spare_cover_rounds added islands"
    }
    lassign [find_place $x $y $island_width $island_height] px py
    lappend taken [list [expr {$px - $spare_island_gap}] [expr {$py - $spare_island_gap}] \
                        [expr {$px + $island_width + $spare_island_gap}] [expr {$py + $island_height + $spare_island_gap}]]
    set centre [list [expr {$px + $island_width / 2}] [expr {$py + $island_height / 2}]]
    lassign [clock_near $centre] clock counts
    set region [region_of {*}$centre]
    lappend islands [list [format "spare_%03d" [llength $islands]] $region $clock $px $py $counts]
  }

  # REDUNDANT ISLANDS
  # Points at the edges and moved off memories overlap their neighbours.
  # Outside the register file, an island whose cells all stay within the
  # reach of other islands is left out, those serving fewest cells first.
  proc island_box {island} {
    return [list [lindex $island 3] [lindex $island 4] [expr {[lindex $island 3] + $::island_width}] [expr {[lindex $island 4] + $::island_height}]]
  }
  proc cells_near {box reach} {
    lassign $box x0 y0 x1 y1
    set found {}
    dict for {key cells} $::cell_bins {
      lassign [bin_centre $key] bx by
      if {[box_distance $box $bx $by] > $reach + $::bin_size} {
        continue
      }
      foreach cell $cells {
        if {[box_distance $box {*}$cell] <= $reach} {
          lappend found $cell
        }
      }
    }
    return $found
  }
  set ranked [lsort -integer -index 1 [lmap island $islands {
    expr {[lindex $island 1] eq $spare_register_region ? [continue] : [list [lindex $island 0] [llength [cells_near [island_box $island] $spare_cover_reach]]]}
  }]]
  set pruned 0
  foreach entry $ranked {
    set index [lsearch -index 0 -exact $islands [lindex $entry 0]]
    set box [island_box [lindex $islands $index]]
    set others {}
    foreach island [lreplace $islands $index $index] {
      set other [island_box $island]
      if {[box_distance $other [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]] <= 3 * $spare_pitch} {
        lappend others $other
      }
    }
    set needed 0
    foreach cell [cells_near $box $spare_cover_reach] {
      set covered 0
      foreach other $others {
        if {[box_distance $other {*}$cell] <= $spare_cover_reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      set islands [lreplace $islands $index $index]
      incr pruned
    }
  }
  puts "spare stage: $pruned islands left out as redundant"
  set index 0
  set islands [lmap island [lsort -real -index 3 [lsort -real -index 4 $islands]] {
    set island [lreplace $island 0 0 [format "spare_%03d" $index]]
    incr index
    set island
  }]

  # REGISTER FILE CAPACITY
  # The register file region keeps at least the register-file share of the
  # lane hold change. Where a clock has too few islands there, the islands
  # with the largest share of that clock's sinks take it.
  set members [lsearch -all -index 1 -exact $islands $spare_register_region]
  foreach clock $spare_clocks {
    dict set have $clock [llength [lmap index $members {expr {[lindex $islands $index 2] eq $clock ? 1 : [continue]}}]]
  }
  dict for {clock least} $spare_register_least {
    set clock_index [lsearch -exact $spare_clocks $clock]
    set ranked [lsort -real -decreasing -index 1 [lmap index $members {
      set counts [lindex $islands $index 5]
      set total [tcl::mathop::+ 0 {*}$counts]
      list $index [expr {$total > 0 ? double([lindex $counts $clock_index]) / $total : 0.0}]
    }]]
    foreach entry $ranked {
      if {[dict get $have $clock] >= $least} {
        break
      }
      set index [lindex $entry 0]
      set other [lindex $islands $index 2]
      if {$other ne $clock && [dict get $have $other] > [dict get $spare_register_least $other]} {
        lset islands $index 2 $clock
        dict incr have $clock
        dict incr have $other -1
      }
    }
    if {[dict get $have $clock] < $least} {
      error "$spare_register_region holds [dict get $have $clock] $clock islands, fewer than $least"
    }
  }
  set islands [lmap island $islands {lrange $island 0 4}]
} else {
  # STRIP
  # The strip creates exactly the base's list. Each island's place in its
  # region's bounding box maps onto the same region here.
  set source [open $base_build_dir/reports/spare_list.txt r]
  set base_boxes {}
  set base_islands {}
  while {[gets $source line] >= 0} {
    if {[regexp {^region (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name x0 y0 x1 y1]} {
      dict set base_boxes $name [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^island (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name region clock x y]} {
      lappend base_islands [list $name $region $clock $x $y]
    }
  }
  close $source
  if {[llength $base_islands] == 0} {
    error "no island in the base's spare list"
  }
  foreach island $base_islands {
    lassign $island name region clock x y
    lassign [dict get $base_boxes $region] bx0 by0 bx1 by1
    lassign [bounding_box [dict get $region_boxes $region]] sx0 sy0 sx1 sy1
    set mx [expr {$sx0 + ($x + $island_width / 2 - $bx0) * ($sx1 - $sx0) / ($bx1 - $bx0)}]
    set my [expr {$sy0 + ($y + $island_height / 2 - $by0) * ($sy1 - $sy0) / ($by1 - $by0)}]
    lassign [find_place $mx $my $island_width $island_height] px py
    lappend taken [list [expr {$px - $spare_island_gap}] [expr {$py - $spare_island_gap}] \
                        [expr {$px + $island_width + $spare_island_gap}] [expr {$py + $island_height + $spare_island_gap}]]
    lappend islands [list $name $region $clock $px $py]
  }
}

# CREATE
# Inputs are tied low, at most eight to a tie cell. The island's clock
# gate takes the clock port net, like every functional gate before the
# tree, and its enable is tied low. The flops hang on the gate and take
# their clock's reset net and the scan enable; the stitch adds their chain.
proc new_net {name {type SIGNAL}} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType $type
  return $net
}

set created {}
foreach island $islands {
  lassign $island name region clock px py
  set cells {}
  set y $py
  foreach row $island_rows {
    set x $px
    set orient [dict get $row_orient [to_dbu $y]]
    foreach {role master_name} $row {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $orient
      $inst setLocation [to_dbu $x] [to_dbu $y]
      $inst setPlacementStatus FIRM
      dict set cells $role $inst
      set x [expr {$x + [microns [$master getWidth]]}]
    }
    set y [expr {$y + $row_height}]
  }
  set ties [lmap role {tie_0 tie_1 tie_2} {dict get $cells $role}]
  set tie_nets {}
  foreach tie $ties role {tie_0 tie_1 tie_2} {
    set net [new_net ${name}_low_[string index $role end]]
    [$tie findITerm L_LO] connect $net
    lappend tie_nets $net
  }
  set tied {}
  foreach role {flop_0 flop_1} {
    lappend tied [[dict get $cells $role] findITerm D]
  }
  lappend tied [[dict get $cells gate] findITerm GATE]
  foreach role {nand2 nor2 and2 or2 inv mux2 xor2 a21oi o21ai buf} {
    set inst [dict get $cells $role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend tied $iterm
      }
    }
  }
  if {[llength $tied] > 8 * [llength $tie_nets]} {
    error "$name ties [llength $tied] inputs to [llength $tie_nets] cells"
  }
  set index 0
  foreach iterm $tied {
    $iterm connect [lindex $tie_nets [expr {$index / 8}]]
    incr index
  }
  set gate [dict get $cells gate]
  [$gate findITerm CLK] connect [[$block findBTerm $clock] getNet]
  [$gate findITerm SCE] connect $scan_enable_net
  set gated [new_net ${name}_clock CLOCK]
  [$gate findITerm GCLK] connect $gated
  foreach role {flop_0 flop_1} {
    set flop [dict get $cells $role]
    [$flop findITerm CLK] connect $gated
    [$flop findITerm RESET_B] connect [$block findNet [dict get $reset_nets $clock]]
    [$flop findITerm SCE] connect $scan_enable_net
  }
  dict for {role inst} $cells {
    if {![regexp {^(flop_|gate$)} $role]} {
      $inst setDoNotTouch 1
    }
  }
  lappend created [list $island $cells]
}

# METAL REVISION
# Each metal bit's tie-high cell stands right beside its tie-low cell, in
# the register file region, so that a metal change moves one via and one
# wire.
set metal_bits {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || ![regexp $metal_bit_pattern [$inst getName]]} {
    continue
  }
  regsub {[^.]+$} [$inst getName] {} parent
  set low ""
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getName] eq "sg13g2_tielo" && [string first $parent [$candidate getName]] == 0 &&
        [llength [split [string range [$candidate getName] [string length $parent] end] .]] == 1} {
      set low $candidate
    }
  }
  if {$low eq ""} {
    error "metal bit [$inst getName] has no tie-low cell beside it"
  }
  lappend metal_bits [list $low $inst]
}
set register_centre [list [expr {([lindex $register_box 0] + [lindex $register_box 2]) / 2}] [expr {([lindex $register_box 1] + [lindex $register_box 3]) / 2}]]
set pair_width [expr {2 * 1.92}]
foreach pair [lsort -index 0 $metal_bits] {
  lassign $pair low high
  lassign [inst_centre $low] x y
  if {[region_of $x $y] ne $spare_register_region} {
    lassign $register_centre x y
  }
  lassign [find_place $x $y $pair_width $row_height] px py
  lappend taken [list [expr {$px - 0.5}] [expr {$py - 0.1}] [expr {$px + $pair_width + 0.5}] [expr {$py + $row_height + 0.1}]]
  set orient [dict get $row_orient [to_dbu $py]]
  foreach inst [list $low $high] offset {0.0 1.92} {
    $inst setOrient $orient
    $inst setLocation [to_dbu [expr {$px + $offset}]] [to_dbu $py]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
puts "metal revision bits placed: [llength $metal_bits]"
if {[llength $metal_bits] != $metal_bit_count} {
  error "found [llength $metal_bits] metal revision bits, not $metal_bit_count"
}

# SPARE LIST
# Read by the strip revision's spare stage, by the tree stage and by the
# spare report.
file mkdir $report_dir
set list [open $report_dir/spare_list.txt w]
puts $list "# Spare list of the $revision revision, written by the spare stage."
dict for {name boxes} $region_boxes {
  puts $list "region $name [join [lmap value [bounding_box $boxes] {format %.3f $value}]]"
}
set area 0.0
foreach item $created {
  lassign $item island cells
  lassign $island name region clock px py
  puts $list [format "island %s %s %s %.3f %.3f" $name $region $clock $px $py]
  dict for {role inst} $cells {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    puts $list "cell [$inst getName] [$master getName]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        puts $list "  pin [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
      }
    }
  }
}
foreach pair $metal_bits {
  puts $list "metal_bit [[lindex $pair 0] getName] [[lindex $pair 1] getName]"
}
close $list

set counts {}
foreach item $created {
  lassign [lindex $item 0] name region clock
  dict incr counts "$region $clock"
}
dict for {key count} $counts {
  puts "spare islands $key: $count"
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "spare stage: %d islands, %d cells, %.0f um2 (%.2f %% of the core)" \
  [llength $created] [expr {[llength $created] * 16}] $area [expr {100.0 * $area / $core_area}]]

save_stage spares
