source [file join [file dirname [info script]] settings.tcl]

load_stage grid

set block [ord::get_db_block]

# STRIP START FROM THE BASE
# The strip shares the base's netlist. Each cell starts from its base place,
# mapped box by box into its region's strip box, with the memories' edges in
# the box held as fixed points, and the placer goes on from there, so that
# the strip's placement keeps the base's arrangement of each region. Stopped
# early at an overflow of 0.25, the placer moved cells less, but the detailed
# placer and repair then crowded the register file's region to 6.8 points
# over the block's utilization.
proc read_def_section {path section} {
  set source [open $path r]
  set lines {}
  set inside 0
  while {[gets $source line] >= 0} {
    if {[regexp "^$section \\d+ ;" $line]} {
      set inside 1
    } elseif {[regexp "^END $section" $line]} {
      break
    } elseif {$inside} {
      lappend lines $line
    }
  }
  close $source
  return $lines
}

proc interpolate {value points} {
  set points [lsort -real -index 0 $points]
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] from_0 to_0
    lassign [lindex $points $index] from_1 to_1
    if {$value <= $from_1 || $index == [llength $points] - 1} {
      if {$from_1 == $from_0} {
        return $to_0
      }
      return [expr {$to_0 + ($value - $from_0) * double($to_1 - $to_0) / ($from_1 - $from_0)}]
    }
  }
}

if {$revision eq "strip"} {
  set base_def $base_build_dir/global_place.def
  set base_regions {}
  foreach entry [split [join [read_def_section $base_def REGIONS] " "] ";"] {
    if {[regexp {^\s*-\s+(\S+)\s+(.*)$} $entry -> name corners]} {
      set numbers [regexp -all -inline {[-0-9]+} $corners]
      set boxes {}
      foreach {x0 y0 x1 y1} $numbers {
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
      dict set base_regions $name $boxes
    }
  }
  set base_places {}
  foreach line [read_def_section $base_def COMPONENTS] {
    if {[regexp {^\s*-\s+(\S+)\s+\S+.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name status x y]} {
      dict set base_places $name [list $x $y]
    }
  }
  puts "strip start: [dict size $base_places] places and [dict size $base_regions] regions read from $base_def"

  # Box pairs of each region, with the memories inside each box
  set box_maps {}
  foreach region [$block getRegions] {
    set name [$region getName]
    if {![dict exists $base_regions $name]} {
      error "no region $name in $base_def"
    }
    set strip_boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set base_boxes [dict get $base_regions $name]
    if {[llength $strip_boxes] != [llength $base_boxes]} {
      error "region $name has [llength $strip_boxes] boxes here and [llength $base_boxes] in the base"
    }
    foreach base_box $base_boxes strip_box $strip_boxes {
      lassign $base_box bx0 by0 bx1 by1
      lassign $strip_box sx0 sy0 sx1 sy1
      set x_points [list [list $bx0 $sx0] [list $bx1 $sx1]]
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        lassign [dict get $base_places [$inst getName]] mx my
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$mx > $bx0 && $mx + $width < $bx1 && $my < $by1 && $my + $height > $by0} {
          lappend x_points [list $mx [$box xMin]] [list [expr {$mx + $width}] [$box xMax]]
        }
      }
      lappend box_maps [list $name $base_box $x_points [list [list $by0 $sy0] [list $by1 $sy1]]]
    }
  }

  set started 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![dict exists $base_places [$inst getName]]} {
      continue
    }
    set group [$inst getGroup]
    set region_name [expr {$group eq "NULL" ? "" : [[$group getRegion] getName]}]
    # The cell's centre goes to the nearest box of its region
    lassign [dict get $base_places [$inst getName]] x y
    set half_width [expr {[[$inst getMaster] getWidth] / 2}]
    set half_height [expr {[[$inst getMaster] getHeight] / 2}]
    set x [expr {$x + $half_width}]
    set y [expr {$y + $half_height}]
    set mapped ""
    set nearest ""
    foreach box_map $box_maps {
      lassign $box_map name base_box x_points y_points
      lassign $base_box bx0 by0 bx1 by1
      if {$region_name ne "" && $name ne $region_name} {
        continue
      }
      set distance [expr {max($bx0 - $x, 0, $x - $bx1) + max($by0 - $y, 0, $y - $by1)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set mapped [list [expr {round([interpolate $x $x_points]) - $half_width}] [expr {round([interpolate $y $y_points]) - $half_height}]]
      }
    }
    if {$mapped eq ""} {
      error "no box of region $region_name for [$inst getName]"
    }
    $inst setLocation {*}$mapped
    $inst setPlacementStatus PLACED
    incr started
  }
  puts "strip start: $started cells placed from their base places"
}

# GLOBAL PLACEMENT
# The regions act as fences, and a buffer of the placer's own would belong
# to none of them, so the netlist is left as it is here.
set place_start [expr {$revision eq "strip" ? "-incremental" : ""}]
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density \
  -pad_left $place_pad -pad_right $place_pad -random_seed $place_seed {*}$place_start

# RELEASE THE GROUPS
# The regions stay as a record of the floorplan. Their groups go, so that
# repair buffers and the clock tree can stand wherever they are needed.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}

# CAPTURE FLOPS
# A memory read leaves about 0.1 ns at zero skew, so each flop that captures
# a DOUT bit is moved right beside its pin, outside the halo.
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" ||
        [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      puts "WARNING: [[$iterm getNet] getName] does not end on a single flop"
      continue
    }
    set flop [[lindex $loads 0] getInst]
    set width [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    if {[$pin yMin] < $middle} {
      set y [expr {[$macro_box yMin] - $gap - $height}]
    } else {
      set y [expr {[$macro_box yMax] + $gap}]
    }
    $flop setLocation $x $y
    incr moved
  }
}
puts "capture flops moved beside their memory pins: $moved"

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
