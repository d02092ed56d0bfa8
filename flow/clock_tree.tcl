source [file join [file dirname [info script]] settings.tcl]

load_stage place

# The spare gates' enables are tied low, so in functional mode the timer
# passes no clock to the spare flops. The stage times with the scan enable
# high, which opens every gate and moves no arrival, and reads the
# constraints again before repair.
set_case_analysis 1 [get_ports $scan_enable_port]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [list $x $y]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [list [expr {min(max($x, [microns [$::core xMin]]), [microns [$::core xMax]])}] \
               [expr {min(max($y, [microns [$::core yMin]]), [microns [$::core yMax]])}]]
}

# MACRO KEEP-OUTS
# Boxes of neighbouring macros are merged, so that a point pushed out of one
# never lands in the next one.
set keep_out_margin 12.0
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[microns [$box xMin]] - $keep_out_margin}] [expr {[microns [$box yMin]] - $keep_out_margin}] \
                            [expr {[microns [$box xMax]] + $keep_out_margin}] [expr {[microns [$box yMax]] + $keep_out_margin}]]
  }
}
set merged 1
while {$merged} {
  set merged 0
  set next {}
  foreach box $keep_outs {
    set joined 0
    for {set index 0} {$index < [llength $next]} {incr index} {
      lassign [lindex $next $index] x0 y0 x1 y1
      lassign $box a0 b0 a1 b1
      if {$a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0} {
        lset next $index [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend next $box
    }
  }
  set keep_outs $next
}

proc clear_of_macros {point} {
  lassign $point x y
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# CLOCK BUFFERS
set trunk_master sg13g2_buf_16
set tap_master sg13g2_buf_16
set macro_master sg13g2_buf_4
set delay_master sg13g2_buf_2
set repeater_spacing 650.0
set clock_cells {}

proc add_buffer {name master point input_net} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[snap_to_rows $point]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  lappend ::clock_cells $inst
  return $net
}

# Carries a clock along a line of points with repeaters at most the spacing
# apart, and returns the net that arrives at the last point.
proc buffer_chain {name points input_net {spacing ""}} {
  if {$spacing eq ""} {
    set spacing $::repeater_spacing
  }
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
  set net $input_net
  for {set index 1} {$index < $count} {incr index} {
    set wanted [expr {$length * $index / $count}]
    set passed 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$passed + $step >= $wanted - 1e-6} {
        set share [expr {$step > 0 ? min(1.0, ($wanted - $passed) / $step) : 1.0}]
        set point [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                        [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        break
      }
      set passed [expr {$passed + $step}]
    }
    set net [add_buffer ${name}_repeater_$index $::trunk_master $point $net]
  }
  return $net
}

proc snap_to_rows {point} {
  lassign [clear_of_macros $point] x y
  set x [expr {[microns [$::core xMin]] + round(($x - [microns [$::core xMin]]) / $::site_width) * $::site_width}]
  set y [expr {[microns [$::core yMin]] + round(($y - [microns [$::core yMin]]) / $::row_height) * $::row_height}]
  return [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
}

# CLOCK GATES
# Each gate moves to the centre of its loads, so that the tree below it starts
# where its registers are.
set gate_master sg13g2_slgcp_1
set gated_nets {}
set gate_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
    lappend gate_insts $inst
  }
}
# Spare gates stand in their islands and hang behind a spare gate of their
# tap, below.
set spare_gates {}
foreach inst $gate_insts {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_gates $inst
  }
}
set gate_insts [lmap inst $gate_insts {expr {[lsearch -exact $spare_gates $inst] < 0 ? $inst : [continue]}}]
set gated_nets [lmap inst $gate_insts {[$inst findITerm GCLK] getNet}]

# CLOCK ACTIVITY
# How often each gate's clock runs in the workload, from an activity file
# in the form of sign-off's (FLOW_CLOCK_ACTIVITY). A gate's clock toggles
# at 320 MHz when it runs in every cycle.
set activity_file [setting_from_env FLOW_CLOCK_ACTIVITY ""]
set gate_toggles {}
if {$activity_file ne ""} {
  set source [open $activity_file r]
  while {[gets $source line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\.GCLK\)" \{(\S+) \S+\}} $line -> name toggles]} {
      dict set gate_toggles [string map {\\ {}} $name] $toggles
    }
  }
  close $source
  puts "toggle rates of [dict size $gate_toggles] gates read from $activity_file"
} else {
  puts "no activity file: every gated clock counts as idle"
}
set full_rate 3.2e8

# GATE CLONES
# Below a gate of hundreds of registers the builder's tree takes four
# levels, and its latest registers set the insertion of the whole clock.
# Such a gate is split by placement into clones of at most a few dozen
# registers, each with the gate's enable and test enable. Groups are halved
# across their longer side, so that each clone's registers lie together.
# Memory gates stay whole, since each is tied to its memory. A gate whose
# clock runs in fewer than half of the cycles keeps its tree whole too:
# each clone's clock pin switches in every cycle, and with every clone the
# tap's gate buffers need more split stages, which also run in every cycle.
# Splitting the gates of a tenth and more (106 clones) cost 1.3 mW in the
# workload. Each revision cuts its groups from its own placement, so that
# they hold in the placement that its tree is built on.
proc split_groups {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1 0}]
  set ys [lmap entry $entries {lindex $entry 1 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $entries]
  set groups [expr {int(ceil(double([llength $entries]) / $size))}]
  set cut [expr {int(round(double([llength $entries]) * ($groups / 2) / $groups))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_groups [lrange $sorted $cut end] $size]]
}

set memory_wrappers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regsub {[^.]+$} [$inst getName] {} wrapper
    lappend memory_wrappers $wrapper
  }
}

proc clone_gate {inst name registers} {
  set clone [odb::dbInst_create $::block [$inst getMaster] $name]
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $net
  }
  return $clone
}

# A gate whose registers lie far apart is split too, whatever its rate, so
# that no clone's registers span more than the reach. The builder's tree
# below such a gate wanders: a gate of 31 configuration registers spread
# over 1.7 mm of its lane reached its registers 0.45 ns after its own pin
# through seven levels in one netlist and through five, 0.1 ns sooner, in
# another of the same function, and the latest gate sets the balance level
# of every register of its clock. A cut falls at the widest gap in the
# middle half of the registers along the longer side.
proc split_reach {entries reach} {
  set xs [lmap entry $entries {lindex $entry 1 0}]
  set ys [lmap entry $entries {lindex $entry 1 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $reach || [llength $entries] < 2} {
    return [list $entries]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $entries]
  set count [llength $sorted]
  set first [expr {max(1, $count / 4)}]
  set last [expr {max($first, $count - $count / 4)}]
  set cut $first
  set widest -1.0
  for {set index $first} {$index <= $last && $index < $count} {incr index} {
    set gap [expr {[lindex $sorted $index 1 $axis] - [lindex $sorted [expr {$index - 1}] 1 $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [split_reach [lrange $sorted 0 [expr {$cut - 1}]] $reach] [split_reach [lrange $sorted $cut end] $reach]]
}

set clone_threshold 64
set clone_size 32
set clone_least_rate 0.5
set clone_groups {}
foreach inst $gate_insts {
  set name [$inst getName]
  if {[lsearch -exact [lmap wrapper $memory_wrappers {expr {[string first $wrapper $name] == 0}}] 1] >= 0} {
    continue
  }
  set loads {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [list $load [inst_centre [$load getInst]]]
    }
  }
  set rate [expr {[dict exists $gate_toggles [string map {\\ {}} $name]] ? [dict get $gate_toggles [string map {\\ {}} $name]] / $full_rate : 1.0}]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] <= $clone_threshold || $rate < $clone_least_rate} {
    set groups [list $loads]
  } else {
    set groups [split_groups $loads $clone_size]
  }
  set groups [concat {*}[lmap group $groups {split_reach $group $clone_reach}]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    dict set clone_groups ${name}_clone_$index [list $name [lmap entry $group {[lindex $entry 0] getName}]]
  }
}
set report [open $report_dir/gate_clones.txt w]
puts $report "# Gate clones of the $revision revision, written by the clock tree stage."
dict for {clone entry} $clone_groups {
  lassign $entry gate pins
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "no gate $gate for its clone $clone"
  }
  set registers {}
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> owner mterm
    set iterm [[$block findInst $owner] findITerm $mterm]
    if {[$iterm getNet] ne [[$inst findITerm GCLK] getNet]} {
      error "$pin is not behind $gate"
    }
    lappend registers $iterm
  }
  lappend gate_insts [clone_gate $inst $clone $registers]
  lappend gated_nets [[[$block findInst $clone] findITerm GCLK] getNet]
  puts $report "clone $clone $gate [llength $pins]"
  foreach pin $pins {
    puts $report "  $pin"
  }
}
close $report
puts "gate clones: [dict size $clone_groups]"

foreach inst $gate_insts {
  set points {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend points [inst_centre [$load getInst]]
    }
  }
  if {[llength $points] > 0} {
    $inst setLocation {*}[snap_to_rows [centre $points]]
  }
}

# SINKS
# Sinks are the clock pins on each clock's port net: registers, clock gates
# and macros. The registers behind a gate count for the gate's place.
proc registers_behind {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $::gate_master} {
    return [list $iterm]
  }
  set found {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$load getMTerm] getIoType] ne "OUTPUT"} {
      lappend found {*}[registers_behind $load]
    }
  }
  return $found
}

proc clock_sinks {port} {
  set sinks {}
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The regions of the floorplan keep their boxes in the database, but not
# their members, so a sink belongs to the region that it stands in.
proc region_of {point} {
  lassign $point x y
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [$region getName]
      }
    }
  }
  return front_end
}

set core_sinks [clock_sinks core_clk]
set fabric_sinks [clock_sinks fab_clk]
set macro_sinks {}
foreach iterm $core_sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_sinks $inst $iterm
  }
}

# MEMORY REGISTERS
# Capture registers take a memory's outputs with nothing in between. Where
# they are gated, their gate is the memory's capture gate, and every other
# gate in the memory's wrapper (the instance that holds the macro) is a
# request gate. Free capture registers leave the taps for a buffer of their
# own beside the memory, so that they too can be balanced against it.
set core_net [[$block findBTerm core_clk] getNet]
set capture_registers {}
set memory_gates {}
dict for {macro iterms} $macro_sinks {
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {![$load isInputSignal] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set driver [[$clock getNet] getFirstOutput]
      if {[$clock getNet] eq $core_net} {
        dict lappend capture_registers $macro $clock
      } elseif {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $gate_master} {
        dict set memory_gates [[$driver getInst] getName] [list capture [$macro getName]]
      }
    }
  }
  regsub {[^.]+$} [$macro getName] {} wrapper
  foreach gate $gate_insts {
    set name [$gate getName]
    if {[string first $wrapper $name] == 0 && ![dict exists $memory_gates $name]} {
      dict set memory_gates $name [list request [$macro getName]]
    }
  }
}
set captured {}
dict for {macro clocks} $capture_registers {
  dict set capture_registers $macro [lsort -unique $clocks]
  foreach clock [dict get $capture_registers $macro] {
    dict set captured $clock 1
  }
}
puts "memory capture registers on the free clock: [dict size $captured], memory gates: [dict size $memory_gates]"

set register_sinks {}
foreach iterm $core_sinks {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock] && ![dict exists $captured $iterm]} {
    set point [inst_centre $inst]
    dict lappend register_sinks [region_of $point] [list $iterm $point]
  }
}

# TAPS
# Each lane gets four taps across its width. The front end is cut into three
# bands from south to north with two taps each. Taps stand at the centre of
# their share of the sinks, and each region has a hub at the centre of its own.
proc split_by {entries axis parts} {
  set sorted [lsort -real -command [list apply {{axis a b} {
    expr {[lindex $a 1 $axis] < [lindex $b 1 $axis] ? -1 : [lindex $a 1 $axis] > [lindex $b 1 $axis] ? 1 : 0}
  }} $axis] $entries]
  set size [expr {double([llength $sorted]) / $parts}]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $sorted [expr {round($part * $size)}] [expr {round(($part + 1) * $size) - 1}]]
  }
  return $pieces
}

set lane_regions {lane_0 lane_1 lane_2 lane_3}
set lane_points {}
foreach region $lane_regions {
  lappend lane_points {*}[lmap entry [dict get $register_sinks $region] {lindex $entry 1}]
}
set root_point [centre $lane_points]

set taps {}
foreach region $lane_regions {
  set entries [dict get $register_sinks $region]
  dict set hubs $region [centre [lmap entry $entries {lindex $entry 1}]]
  foreach piece [split_by $entries 0 4] {
    dict lappend taps $region [centre [lmap entry $piece {lindex $entry 1}]]
  }
}
# The register file's core registers join the front end's southern band.
set front_entries [dict get $register_sinks front_end]
if {[dict exists $register_sinks registers]} {
  lappend front_entries {*}[dict get $register_sinks registers]
}
set band_index 0
foreach band [split_by $front_entries 1 3] {
  set region front_end_$band_index
  dict set hubs $region [centre [lmap entry $band {lindex $entry 1}]]
  foreach piece [split_by $band 0 2] {
    dict lappend taps $region [centre [lmap entry $piece {lindex $entry 1}]]
  }
  incr band_index
}

# CORE TRUNK
# From the pin north past the reference memories, then straight to the root.
set core_entry [port_centre core_clk]
set trunk_turn [list [expr {[lindex $core_entry 0] + 45.0}] 400.0]
set fabric_net [[$block findBTerm fab_clk] getNet]
foreach iterm [concat $core_sinks $fabric_sinks] {
  $iterm disconnect
}
set net [buffer_chain clock_trunk [list $core_entry $trunk_turn $root_point] $core_net]
set root_net [add_buffer clock_root $trunk_master $root_point $net]

# SINKS TO TAPS
# Each register and clock gate goes to its nearest tap, where registers
# and gates have a buffer each.
set tap_names {}
set tap_points {}
dict for {region points} $taps {
  set index 0
  foreach point $points {
    lappend tap_names ${region}_$index
    lappend tap_points $point
    incr index
  }
}
set tap_registers {}
set tap_gates {}
set tap_spares {}
dict for {region entries} $register_sinks {
  foreach entry $entries {
    lassign $entry iterm point
    set best ""
    foreach name $tap_names tap $tap_points {
      set distance [expr {abs([lindex $tap 0] - [lindex $point 0]) + abs([lindex $tap 1] - [lindex $point 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {[string match spare_* [[$iterm getInst] getName]]} {
      dict lappend tap_spares $best $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] eq $gate_master} {
      dict lappend tap_gates $best $iterm
    } else {
      dict lappend tap_registers $best $iterm
    }
  }
}

# SPARE TAP GATES
# The island gates of each tap hang behind one spare gate of their own,
# which stands on the tap's gate feed with its enable tied low, so that
# only 23 spare clock pins switch in functional mode. The strip takes the
# base's islands of each tap by name.
set fabric_spares {}
foreach iterm $fabric_sinks {
  if {[string match spare_* [[$iterm getInst] getName]]} {
    lappend fabric_spares $iterm
  }
}
set fabric_sinks [lmap iterm $fabric_sinks {expr {[string match spare_* [[$iterm getInst] getName]] ? [continue] : $iterm}}]
if {[llength $fabric_spares] > 0} {
  dict set tap_spares fabric $fabric_spares
}
if {$revision ne "base"} {
  set by_name {}
  dict for {tap iterms} $tap_spares {
    foreach iterm $iterms {
      dict set by_name [[$iterm getInst] getName] $iterm
    }
  }
  set tap_spares {}
  set source [open $base_build_dir/reports/spare_taps.txt r]
  while {[gets $source line] >= 0} {
    if {[regexp {^spare_gate_(\S+) (.*)$} $line -> tap gates]} {
      foreach gate $gates {
        if {![dict exists $by_name $gate]} {
          error "base spare gate $gate is not on a clock here"
        }
        dict lappend tap_spares $tap [dict get $by_name $gate]
        dict unset by_name $gate
      }
    } elseif {![string match "#*" $line]} {
      error "unread line in the base's spare taps: $line"
    }
  }
  close $source
  if {[dict size $by_name] > 0} {
    error "spare gates missing from the base's spare taps: [dict keys $by_name]"
  }
}
set spare_enable_net [[$block findBTerm $scan_enable_port] getNet]
set report [open $report_dir/spare_taps.txt w]
puts $report "# Spare tap gates of the $revision revision and their island gates, written by the clock tree stage."
dict for {tap iterms} $tap_spares {
  puts $report "spare_gate_$tap [lmap iterm $iterms {[$iterm getInst] getName}]"
}
close $report

# Creates a tap's spare gate at the tap and returns the gate's clock pin,
# which takes the tap's feed ahead of the tap buffers where the tap has a
# feed of its own with room, like a gate moved up by the balance below, and
# else hangs where the tap's gates hang. A feed shared with other taps (a
# hub's own net, or the fabric clock's port) would need a split stage that
# runs in every cycle. A 16x buffer behind the
# gate drives the island gates, which lie up to a few hundred microns
# apart, on the trunk's wide wires; it switches only when the gate opens.
# The island gates are targets of the balance, but never set its level.
proc add_spare_tap {tap point iterms} {
  set gate [odb::dbInst_create $::block [[ord::get_db] findMaster $::gate_master] spare_gate_$tap]
  $gate setLocation {*}[snap_to_rows $point]
  $gate setPlacementStatus PLACED
  set tie [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_tielo] spare_gate_${tap}_tie]
  $tie setLocation {*}[snap_to_rows $point]
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $::block spare_gate_${tap}_low]
  [$tie findITerm L_LO] connect $low
  [$gate findITerm GATE] connect $low
  [$gate findITerm SCE] connect $::spare_enable_net
  $tie setDoNotTouch 1
  set net [odb::dbNet_create $::block spare_gate_${tap}_clock]
  $net setSigType CLOCK
  [$gate findITerm GCLK] connect $net
  set driven [add_buffer spare_gate_${tap}_driver $::tap_master $point $net]
  foreach iterm $iterms {
    $iterm connect $driven
  }
  lappend ::spare_tap_gates $gate
  return [$gate findITerm CLK]
}
set spare_tap_gates {}

# H-TREE
# Targets are what the tree is balanced on below: the free registers of a
# tap, the registers behind each clock gate, each macro and each memory's
# free capture registers. A memory's own registers are tied to the memory.
set build_nets {}
set targets {}
dict for {region hub} $hubs {
  set net [buffer_chain clock_hub_$region [list $root_point $hub] $root_net]
  dict set hub_nets $region [add_buffer clock_hub_$region $trunk_master $hub $net]
}

proc sink_names {iterms} {
  return [lmap iterm $iterms {$iterm getName}]
}

# Gates hang on the tap's feed where it has room for them, else on a tap
# buffer of their own, which drives up to eight of them. More gates are
# split into groups of eight behind tap buffers below (FANOUT): one stage,
# where the builder's tree took up to three of its smaller cells.
set fanout_limit 8

proc add_tap {name point feed registers gates domain {spares {}}} {
  set island_gates $spares
  if {[llength $spares] > 0} {
    set loads [expr {[llength [lsearch -all -not [lmap iterm [$feed getITerms] {[$iterm getMTerm] getIoType}] OUTPUT]] + ([llength $registers] > 0)}]
    set gate_loads [expr {$loads + [llength $gates] < $::fanout_limit ? [llength $gates] : [llength $gates] > 0}]
    set room [expr {$::fanout_limit - $loads - $gate_loads}]
    set driver [$feed getFirstOutput]
    set own [expr {$driver ne "NULL" && [string match clock_tap_${name}_repeater_* [[$driver getInst] getName]]}]
    set pin [add_spare_tap $name $point $spares]
    if {$own && $room >= 1} {
      $pin connect $feed
    } else {
      lappend gates $pin
    }
  }
  if {[llength $registers] > 0} {
    set net [add_buffer clock_tap_$name $::tap_master $point $feed]
    foreach iterm $registers {
      $iterm connect $net
    }
    lappend ::build_nets $net
    lappend ::targets [list [$::block findInst clock_tap_$name] A [sink_names $registers] 0.0 $domain "" ""]
  }
  if {[llength $gates] == 0} {
    add_island_targets $island_gates $domain
    return
  }
  set loads [llength [lsearch -all -not [lmap iterm [$feed getITerms] {[$iterm getMTerm] getIoType}] OUTPUT]]
  if {$loads + [llength $gates] <= $::fanout_limit} {
    set net $feed
    set lift ""
  } else {
    set net [add_buffer clock_gates_$name $::tap_master $point $feed]
    set lift $feed
    if {[llength $gates] > $::fanout_limit * $::fanout_limit} {
      lappend ::build_nets $net
    }
  }
  foreach iterm $gates {
    $iterm connect $net
    if {[string match spare_gate_* [[$iterm getInst] getName]]} {
      continue
    }
    set behind [registers_behind $iterm]
    set tie [expr {[dict exists $::memory_gates [[$iterm getInst] getName]] ? [dict get $::memory_gates [[$iterm getInst] getName]] : ""}]
    if {[llength $behind] > 0} {
      lappend ::targets [list [$iterm getInst] [[$iterm getMTerm] getName] [sink_names $behind] 0.0 $domain $lift $tie]
    }
  }
  add_island_targets $island_gates $domain
}

proc add_island_targets {iterms domain} {
  foreach iterm $iterms {
    lappend ::targets [list [$iterm getInst] [[$iterm getMTerm] getName] [sink_names [registers_behind $iterm]] 0.0 $domain "" ""]
  }
}

foreach name $tap_names point $tap_points {
  regexp {^(.*)_[0-9]+$} $name -> region
  set feed [buffer_chain clock_tap_$name [list [dict get $hubs $region] $point] [dict get $hub_nets $region]]
  dict set tap_feeds $name $feed
  set registers [expr {[dict exists $tap_registers $name] ? [dict get $tap_registers $name] : {}}]
  set gates [expr {[dict exists $tap_gates $name] ? [dict get $tap_gates $name] : {}}]
  set spares [expr {[dict exists $tap_spares $name] ? [dict get $tap_spares $name] : {}}]
  add_tap $name $point $feed $registers $gates core $spares
}

# MACRO CLOCKS
# Each macro has a buffer at its clock pins, fed from the nearest tap, and
# is balanced to arrive ahead of the registers for its read paths. Where its
# capture registers are free, a memory buffer feeds both the macro and them,
# so that the delay both need goes ahead of it once.
set macro_advance 0.175
set index 0
dict for {inst iterms} $macro_sinks {
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_point [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                      [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
  set best ""
  foreach name $tap_names tap $tap_points {
    set distance [expr {abs([lindex $tap 0] - [lindex $pin_point 0]) + abs([lindex $tap 1] - [lindex $pin_point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set tap [lindex $tap_points [lsearch -exact $tap_names $best]]
  set feed [buffer_chain clock_macro_$index [list $tap $pin_point] [dict get $tap_feeds $best]]
  if {[dict exists $capture_registers $inst]} {
    set feed [add_buffer clock_memory_$index $tap_master $pin_point $feed]
  }
  set net [add_buffer clock_macro_$index $macro_master $pin_point $feed]
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set memory_targets [$inst getName] [llength $targets]
  lappend targets [list [$block findInst clock_macro_$index] A [sink_names $iterms] $macro_advance core "" ""]
  if {[dict exists $capture_registers $inst]} {
    set registers [dict get $capture_registers $inst]
    set net [add_buffer clock_capture_$index $tap_master [centre [lmap iterm $registers {inst_centre [$iterm getInst]}]] $feed]
    foreach iterm $registers {
      $iterm connect $net
    }
    lappend build_nets $net
    lappend targets [list [$block findInst clock_capture_$index] A [sink_names $registers] 0.0 core "" [list capture [$inst getName]]]
  }
  incr index
}

# FABRIC CLOCK
# One tap in the register file keeps the fab_clk insertion short. The port
# drives the way there without a repeater, and the gates hang on it
# directly, which saves a stage on the way to most fab_clk registers.
# Repeaters every 450 um keep the 800 um from the pin fast.
set fabric_spacing 450.0
set fabric_registers {}
set fabric_gates {}
set fabric_points {}
foreach iterm $fabric_sinks {
  lappend fabric_points [inst_centre [$iterm getInst]]
  if {[[[$iterm getInst] getMaster] getName] eq $gate_master} {
    lappend fabric_gates $iterm
  } else {
    lappend fabric_registers $iterm
  }
}
set fabric_point [centre $fabric_points]
set feed [buffer_chain clock_fabric [list [port_centre fab_clk] $fabric_point] $fabric_net $fabric_spacing]
add_tap fabric $fabric_point $feed $fabric_registers $fabric_gates fabric \
  [expr {[dict exists $tap_spares fabric] ? [dict get $tap_spares fabric] : {}}]

# TRUNK RULES
# The trunk, hubs, tap feeds and macro feeds route on Metal4 and Metal5 at
# twice the width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_names {}
foreach net [concat [list $core_net $fabric_net] [lmap inst $clock_cells {[$inst findITerm X] getNet}]] {
  if {[lsearch -exact $build_nets $net] < 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_names [$net getName]
  }
}

route_nets_on_layers $trunk_names Metal4-Metal5

detailed_placement
check_placement

# TREES BELOW THE TAPS
# The builder works on the tap nets and every gated net alone. Leaves take
# at most eight sinks because of the kit's fanout limit of 8. Gates are not
# copied, so that each stays one target of the balance below. Its cells stop
# at 8x: a leaf of eight sinks needs no more, and 16x cells stay on the trunk,
# hubs and taps.
set tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
set_wire_rc -clock -layer Metal4
set build_names [concat [lmap net $build_nets {$net getName}] [lmap net $gated_nets {$net getName}]]
clock_tree_synthesis -clk_nets $build_names -sink_clustering_size 8 -apply_ndr none \
  -buf_list $tree_masters -root_buf sg13g2_buf_8 {*}[tool_options clock_tree_synthesis]

# FANOUT
# The builder hangs its top buffers straight on a tap buffer, which can then
# drive more than the kit's eight pins, and a gate buffer can hold more than
# eight gates. Such loads are split into groups of at most eight, each
# behind a buffer of its own, ahead of the balance so that it levels the new
# stage too. Groups are halved across their longer side, as the gate clones
# are. Slices by x alone gave tall groups: in the routed strip revision of
# release 1.3 at the tree stage, 43 of 73 split buffers drove gates more than
# 150 um away, up to 465 um, and one 8x split fed two clusters 290 um apart, whose far gate
# was the second latest of the tree.
proc split_fanout {net name} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads [list $iterm [inst_centre [$iterm getInst]]]
    }
  }
  if {[llength $loads] <= $::fanout_limit} {
    return 0
  }
  set groups [expr {int(ceil(double([llength $loads]) / $::fanout_limit))}]
  if {$groups > $::fanout_limit} {
    error "$name drives [llength $loads] pins, more than one level of split can take"
  }
  set group -1
  foreach members [split_groups $loads $::fanout_limit] {
    incr group
    set split_net [add_buffer ${name}_split_$group [expr {[string match clock_gates_* $name] ? $::gate_split_master : $::tap_master}] \
                     [centre [lmap member $members {lindex $member 1}]] $net]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $split_net
    }
  }
  return 1
}

# A group of gates takes an 8x cell, which drives eight gate clock pins with
# room to spare. The split stages run in every cycle, and 76 of them at 16x
# drew 3.0 mW in the workload.
set gate_split_master sg13g2_buf_8
set split 0
foreach inst $clock_cells {
  incr split [split_fanout [[$inst findITerm X] getNet] [$inst getName]]
}
puts "clock nets split for fanout: $split"

# LEAF SIZING
# The builder sizes its leaves for a slew of about 84 ps, which takes 8x
# cells at nearly every leaf of eight registers. Each leaf is taken to the
# smallest cell that keeps the slew at its registers within the limit, so
# that leaves of equal load get equal cells and delays.
set leaf_slew_limit 0.15
set leaf_sizes {buf {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} inv {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}}

proc output_pin {inst} {
  return [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
}

set leaves {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $tree_masters [[$inst getMaster] getName]] < 0 || [[output_pin $inst] getNet] eq "NULL"
      || [[[output_pin $inst] getNet] getSigType] ne "CLOCK"
      || [lsearch -exact $clock_cells $inst] >= 0} {
    continue
  }
  set loads {}
  set leaf 1
  foreach iterm [[[output_pin $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {[lsearch -exact $tree_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
        set leaf 0
        break
      }
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$leaf && [llength $loads] > 0} {
    lappend leaves [list $inst [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "inv" : "buf"}] $loads]
  }
}

proc worst_slew {pins} {
  set worst 0.0
  foreach name $pins {
    set slew [get_property [get_pins $name] slew_max_rise]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set sizes [lrepeat [llength $leaves] 0]
foreach leaf $leaves {
  lassign $leaf inst kind
  $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $leaf_sizes $kind] 0]]
}
for {set pass 1} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set raised 0
  set index 0
  foreach leaf $leaves {
    lassign $leaf inst kind loads
    if {[lindex $sizes $index] == $pass - 1 && [worst_slew $loads] > $leaf_slew_limit} {
      lset sizes $index $pass
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $leaf_sizes $kind] $pass]]
      incr raised
    }
    incr index
  }
  puts "leaf sizing pass $pass: $raised leaves raised"
}
puts "leaves sized by load: [llength $leaves]"

# UTILIZATION
# Cells and macros over the core, fill and decap not counted, as the
# floorplan check measures it. The outline is fixed, so the smaller tree
# cells alone can take the base under its window. A miss that
# signoff/pending lists as utilization_<revision> is reported and the stage
# goes on; any other miss stops it.
set utilization_range [expr {$revision eq "strip" ? {58.5 65.0} : {58.5 59.5}}]
set utilization_margin 0.05

proc utilization {} {
  set used 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" && ![regexp {fill|decap} [$master getName]]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {100.0 * $used / ([$::core dx] * double([$::core dy]))}]
}

estimate_parasitics -placement

# BALANCE
# The builder balances neither its trees against each other nor the
# registers behind a gate against the free ones. Each early target gets
# buffers ahead of it until it meets the level of its clock, to the nearest
# buffer delay. For core_clk the level is 0.1 ns under the latest target, or
# the 95th percentile if that is later. Gates later than the level are first
# moved up to the feed of their tap, ahead of the tap buffer and the
# builder's tree, so that a few slow gates do not set the insertion of the
# whole tree. fab_clk takes the same reach without the percentile, which
# keeps its registers in one group around their mean. A reach of 0.2 ns
# split them in two and moved the mean later.
set balance_reach {core 0.1 fabric 0.1}
set balance_percentile {core 0.95 fabric 0.0}
set first_step 0.11
set balance_rounds 8

proc mean_arrival {pin_names} {
  set total 0.0
  set count 0
  foreach name $pin_names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no timed clock pin among [lindex $pin_names 0] and the rest"
  }
  return [expr {$total / $count}]
}

proc sample {names size} {
  set step [expr {max(1, [llength $names] / $size)}]
  set picked {}
  for {set index 0} {$index < [llength $names]} {incr index $step} {
    lappend picked [lindex $names $index]
  }
  return $picked
}

proc balance_levels {targets arrivals} {
  set levels {}
  foreach domain {core fabric} {
    set times [lsort -real [lmap target $targets arrival $arrivals {
      expr {[lindex $target 3] == 0.0 && [lindex $target 4] eq $domain && [lindex $target 6] eq ""
            && ![string match spare_* [[lindex $target 0] getName]] ? $arrival : [continue]}
    }]]
    set percentile [lindex $times [expr {int([dict get $::balance_percentile $domain] * ([llength $times] - 1))}]]
    dict set levels $domain [expr {max([lindex $times end] - [dict get $::balance_reach $domain], $percentile)}]
  }
  return $levels
}

# A memory's capture registers aim 0.175 ns after the memory as it stands,
# its request registers at the level but never before the memory. Before the
# memory has its own delay, its aim stands in for it. The capture registers
# aim 0.03 ns later still, because the trim below can move them about twice
# as far earlier as later.
set trim_lead 0.03

proc aim {target levels arrivals {settled 1}} {
  lassign $target inst pin names advance domain feed tie
  set level [dict get $levels $domain]
  if {$tie eq ""} {
    return [expr {$level - $advance}]
  }
  lassign $tie kind memory
  set memory_arrival [expr {$settled ? [lindex $arrivals [dict get $::memory_targets $memory]] : $level - $::macro_advance}]
  if {$kind eq "capture"} {
    return [expr {$memory_arrival + $::macro_advance + ($settled ? $::trim_lead : 0.0)}]
  }
  return [expr {max($level, $memory_arrival)}]
}

proc add_delays {input count} {
  set inst [$input getInst]
  for {set index 0} {$index < $count} {incr index} {
    set feed [$input getNet]
    $input disconnect
    $input connect [add_buffer clock_delay_$::delay_index $::delay_master [inst_centre $inst] $feed]
    incr ::delay_index
  }
}

# Takes the delay buffer next to a pin out again, or moves the pin one step
# up a shared delay line; returns 0 if there is no delay buffer.
proc remove_delay {input} {
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
    return 0
  }
  set inst [$driver getInst]
  set feed [[$inst findITerm A] getNet]
  $input disconnect
  $input connect $feed
  if {[llength [$net getITerms]] == 1} {
    set ::clock_cells [lsearch -all -inline -not -exact $::clock_cells $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return 1
}

set targets [lmap target $targets {lreplace $target 2 2 [sample [lindex $target 2] 100]}]
set arrivals [lmap target $targets {mean_arrival [lindex $target 2]}]
set first_arrivals $arrivals
set levels [balance_levels $targets $arrivals]
puts "balance levels at first: $levels"

set lifted 0
foreach target $targets arrival $arrivals {
  lassign $target inst pin names advance domain feed
  if {$feed ne "" && $arrival > [dict get $levels $domain]
      && [llength [lsearch -all -not [lmap iterm [$feed getITerms] {[$iterm getMTerm] getIoType}] OUTPUT]] < $fanout_limit} {
    set input [$inst findITerm $pin]
    $input disconnect
    $input connect $feed
    incr lifted
  }
}
if {$lifted > 0} {
  estimate_parasitics -placement
  set arrivals [lmap target $targets {mean_arrival [lindex $target 2]}]
  set levels [balance_levels $targets $arrivals]
}
puts "balance levels after moving up $lifted gates: $levels"

# GATE AND TAP BUFFERS
# The buffers that feed groups of gates, their split stages and the taps'
# buffers of free registers run in every cycle: the 16x group and tap
# buffers drew 4.1 mW of the workload in the base of release 1.4. Each goes down to the smallest size that keeps
# the slew at its loads within the leaves' limit and every target behind it
# at or before its clock's level, spare gates among them, so that a smaller
# buffer never sets the insertion. What a smaller buffer adds to the targets behind it, the
# balance then gives them in fewer delay buffers.
set gate_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set targets_behind {}
set index 0
foreach target $targets {
  set cell [lindex $target 0]
  if {[regexp {^clock_tap_} [$cell getName]] && ![string match *repeater* [$cell getName]]} {
    dict lappend targets_behind [$cell getName] $index
  }
  set input [$cell findITerm [lindex $target 1]]
  for {set depth 0} {$depth < 12 && $input ne "NULL"} {incr depth} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[regexp {^clock_(gates|tap)_} [$cell getName]] && ![string match *repeater* [$cell getName]]} {
      dict lappend targets_behind [$cell getName] $index
    }
    # The way up from an island gate passes its tap's spare gate.
    set input [expr {[$cell findITerm A] ne "NULL" ? [$cell findITerm A] : [$cell findITerm CLK]}]
  }
  incr index
}
proc slew_below {inst} {
  set worst 0.0
  foreach iterm [[[output_pin $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}
set downsized 0
foreach name [lsort -decreasing [dict keys $targets_behind]] {
  set inst [$block findInst $name]
  set first [[$inst getMaster] getName]
  set kept $first
  foreach size $gate_buffer_sizes {
    if {$size eq $first} {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set fits [expr {[slew_below $inst] <= $leaf_slew_limit}]
    foreach index [dict get $targets_behind $name] {
      set target [lindex $targets $index]
      if {!$fits} {
        continue
      }
      if {[mean_arrival [lindex $target 2]] > [dict get $levels [lindex $target 4]]} {
        set fits 0
      }
    }
    if {$fits} {
      set kept $size
      break
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $kept]
  if {$kept ne $first} {
    incr downsized
  }
}
estimate_parasitics -placement
set arrivals [lmap target $targets {mean_arrival [lindex $target 2]}]
puts "gate and tap buffers sized down: $downsized of [dict size $targets_behind]"

# INNER TREE CELLS
# Leaf sizing leaves the builder's inner cells, those that drive other tree
# cells, at the builder's sizes: 1,265 of its 1,599 inner cells were 8x in
# the base of release 1.4, and its inner cells drew 5.8 mW of the workload.
# Below each target, every 8x inner cell goes to 4x together, and stays so
# if the slew at each of their loads keeps within the leaves' limit and the
# target stays at or before its clock's level.
set inner_step {sg13g2_buf_8 sg13g2_buf_4 sg13g2_inv_8 sg13g2_inv_4}

proc cells_below {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend cells $inst
      lappend cells {*}[cells_below [[output_pin $inst] getNet]]
    }
  }
  return $cells
}

proc drives_tree {inst} {
  foreach iterm [[[output_pin $inst] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set inner_sized 0
set inner_kept 0
foreach target $targets arrival $arrivals {
  lassign $target inst pin names advance domain feed tie
  if {$tie ne "" || $arrival > [dict get $levels $domain]} {
    continue
  }
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [output_pin $inst]}]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set inner {}
  foreach cell [cells_below [$output getNet]] {
    if {[dict exists $inner_step [[$cell getMaster] getName]] && [lsearch -exact $clock_cells $cell] < 0 && [drives_tree $cell]} {
      lappend inner $cell
    }
  }
  if {[llength $inner] == 0} {
    continue
  }
  set masters [lmap cell $inner {[$cell getMaster] getName}]
  foreach cell $inner master $masters {
    $cell swapMaster [[ord::get_db] findMaster [dict get $inner_step $master]]
  }
  estimate_parasitics -placement
  set fits [expr {[mean_arrival $names] <= [dict get $levels $domain]}]
  foreach cell $inner {
    if {$fits && [slew_below $cell] > $leaf_slew_limit} {
      set fits 0
    }
  }
  if {$fits} {
    incr inner_sized [llength $inner]
  } else {
    foreach cell $inner master $masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
    incr inner_kept [llength $inner]
  }
}
estimate_parasitics -placement
set arrivals [lmap target $targets {mean_arrival [lindex $target 2]}]
puts "inner tree cells from 8x to 4x: $inner_sized, kept at 8x: $inner_kept"

# SHARED DELAY
# Delay that every target behind one of the hand-placed buffers needs goes
# ahead of that buffer once, from the root down, and not ahead of each
# target. The way up from an island gate passes its tap's spare gate, so
# that no delay that the slower spare branch cannot take goes in ahead of
# both. The targets then start closer together, and each keeps its own
# reach to the level below. The way up from a target passes over any cells
# of the builder.
set delay_index 0
set paths {}
foreach target $targets {
  set input [[lindex $target 0] findITerm [lindex $target 1]]
  set path {}
  while {1} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $spare_tap_gates [$driver getInst]] >= 0} {
      set input [[$driver getInst] findITerm CLK]
      continue
    }
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    if {[lsearch -exact $clock_cells [$driver getInst]] >= 0} {
      set path [linsert $path 0 [$driver getInst]]
    }
    set input [[$driver getInst] findITerm A]
  }
  lappend paths $path
}
set shared 0
set depth_count [tcl::mathfunc::max {*}[lmap path $paths {llength $path}]]
for {set depth 0} {$depth < $depth_count} {incr depth} {
  set shortest {}
  foreach target $targets arrival $arrivals path $paths {
    set cell [lindex $path $depth]
    if {$cell eq ""} {
      continue
    }
    set short [expr {[aim $target $levels $arrivals 0] - $arrival}]
    if {![dict exists $shortest $cell] || $short < [dict get $shortest $cell]} {
      dict set shortest $cell $short
    }
  }
  set added_here 0
  dict for {cell short} $shortest {
    set count [expr {int(floor($short / $first_step))}]
    if {$count > 0} {
      add_delays [$cell findITerm A] $count
      incr added_here $count
    }
  }
  if {$added_here > 0} {
    estimate_parasitics -placement
    set arrivals [lmap target $targets {mean_arrival [lindex $target 2]}]
    incr shared $added_here
  }
}
puts "shared delay buffers: $shared"

# DELAY LINES
# Targets on one net that stand near each other share a line of delay
# buffers, each taking the stage that its own shortfall asks for, so that
# one buffer serves every target behind it. A line stands at the centre of
# its targets, and targets further apart than the line's reach take lines
# of their own: a 2x delay buffer at the end of a line drove a target up to
# 400 um away in the strip revision of release 1.3, which took 0.47 ns on
# the routed wires, four steps of the line.
set line_reach 100.0
proc spread {entries} {
  set xs [lmap entry $entries {lindex $entry 1 0}]
  set ys [lmap entry $entries {lindex $entry 1 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc near_groups {entries} {
  if {[llength $entries] < 2 || [spread $entries] <= $::line_reach} {
    return [list $entries]
  }
  return [concat {*}[lmap half [split_groups $entries [expr {([llength $entries] + 1) / 2}]] {near_groups $half}]]
}
set on_net {}
foreach target $targets arrival $arrivals {
  set count [expr {int(floor(([aim $target $levels $arrivals 0] - $arrival) / $first_step))}]
  if {$count > 0} {
    set input [[lindex $target 0] findITerm [lindex $target 1]]
    dict lappend on_net [$input getNet] [list $input [inst_centre [$input getInst]] $count]
  }
}
set lines {}
dict for {net entries} $on_net {
  foreach group [near_groups $entries] {
    lappend lines [list $net $group]
  }
}
set lined 0
foreach line $lines {
  lassign $line net entries
  if {[llength $entries] < 2} {
    continue
  }
  set place [centre [lmap entry $entries {lindex $entry 1}]]
  set stage_net $net
  set stage 0
  foreach entry [lsort -integer -index 2 $entries] {
    lassign $entry input point count
    while {$stage < $count} {
      set stage_net [add_buffer clock_delay_$delay_index $delay_master $place $stage_net]
      incr delay_index
      incr stage
      incr lined
    }
    $input disconnect
    $input connect $stage_net
  }
}
if {$lined > 0} {
  estimate_parasitics -placement
  set arrivals [lmap target $targets {mean_arrival [lindex $target 2]}]
}
puts "delay buffers in shared lines: $lined"

set added [lrepeat [llength $targets] 0]
set steps [lrepeat [llength $targets] $first_step]

proc balance_rounds {} {
  global targets arrivals levels added steps balance_rounds
  for {set round 0} {$round < $balance_rounds} {incr round} {
    set counts {}
    foreach target $targets arrival $arrivals step $steps {
      set short [expr {[aim $target $levels $arrivals] - $arrival}]
      set count [expr {$round == 0 ? int(floor($short / $step)) : int(round($short / $step))}]
      set input [[lindex $target 0] findITerm [lindex $target 1]]
      add_delays $input [expr {max(0, $count)}]
      for {set index 0} {$index < -$count} {incr index} {
        if {![remove_delay $input]} {
          set count [expr {-$index}]
          break
        }
      }
      lappend counts $count
    }
    if {[llength [lsearch -all -exact -not $counts 0]] == 0} {
      break
    }
    estimate_parasitics -placement
    set previous $arrivals
    set arrivals [lmap target $targets {mean_arrival [lindex $target 2]}]
    set index 0
    foreach count $counts before $previous after $arrivals {
      if {$count != 0} {
        lset added $index [expr {[lindex $added $index] + $count}]
        if {($after - $before) / $count > 0.02} {
          lset steps $index [expr {($after - $before) / $count}]
        }
      }
      incr index
    }
    puts [format "balance round %d: %d buffers net, targets from %.3f to %.3f ns" $round \
      [tcl::mathop::+ {*}$counts] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

balance_rounds

# IDLE LEAVES
# Where the window needs area once the tree is balanced, the trees behind
# the idlest gates go back to 16x cells, a whole gate's tree at a time so
# that it stays even, and the balance runs again. A leaf whose clock seldom
# runs carries almost no power. The toggle rates come from the workload's
# activity file where one is given (FLOW_CLOCK_ACTIVITY, in the form of
# sign-off's activity file), read before the gate clones above.

proc tree_below {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $::tree_masters [[$inst getMaster] getName]] >= 0} {
      lappend cells $inst
      lappend cells {*}[tree_below [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]]
    }
  }
  return $cells
}

# A gate that the activity file does not name counts as running at the full
# rate, so that the gates known to be idle go first. A clone runs with its
# gate.
set idle_gates [lsort -real -index 1 [lmap inst $gate_insts {
  regsub {_clone_[0-9]+$} [string map {\\ {}} [$inst getName]] {} name
  list $inst [expr {[dict exists $gate_toggles $name] ? [dict get $gate_toggles $name] : [dict size $gate_toggles] > 0 ? $full_rate : 0.0}]
}]]
set utilization_before [utilization]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set wanted [expr {([lindex $utilization_range 0] + $utilization_margin - $utilization_before) * $core_area / 100.0}]
set restored 0
foreach entry $idle_gates {
  if {$wanted <= 0.0} {
    break
  }
  foreach inst [tree_below [[[lindex $entry 0] findITerm GCLK] getNet]] {
    set master [$inst getMaster]
    set wide [[ord::get_db] findMaster [expr {[string match sg13g2_inv_* [$master getName]] ? "sg13g2_inv_16" : "sg13g2_buf_16"}]]
    set wanted [expr {$wanted - [microns [$wide getWidth]] * [microns [$wide getHeight]] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    $inst swapMaster $wide
    incr restored
  }
}
puts [format "utilization %.2f %% after the tree, %.2f %% with %d idle tree cells at 16x" $utilization_before [utilization] $restored]
if {$restored > 0} {
  estimate_parasitics -placement
  set arrivals [lmap target $targets {mean_arrival [lindex $target 2]}]
  balance_rounds
}

# MEMORY TRIM
# A delay buffer moves a target by about 0.11 ns, twice the width of the
# window that a memory's capture registers must keep to it (0.15 to 0.2 ns).
# Last, three cells are sized to bring the capture registers nearest
# 0.175 ns after the memory: the memory's own clock buffer, the first cell
# ahead of its capture registers (their buffer, or the delay buffer at their
# gate) and the leaves behind that. Each is tried alone against the others'
# present size, on the legal placement, and the sizes whose sum of changes
# comes nearest are kept.
detailed_placement
estimate_parasitics -placement

proc capture_knobs {target} {
  set inst [lindex $target 0]
  set knobs {}
  if {[string match clock_capture_* [$inst getName]]} {
    lappend knobs [list [list $inst] {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
    set below [[$inst findITerm X] getNet]
  } else {
    set net [[$inst findITerm [lindex $target 1]] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]] && [llength [$net getITerms]] == 2} {
      lappend knobs [list [list [$driver getInst]] {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}]
    }
    set below [[$inst findITerm GCLK] getNet]
  }
  set leaves [lmap cell [tree_below $below] {
    expr {[string match sg13g2_buf_* [[$cell getMaster] getName]] && [lsearch -exact [lmap leaf $::leaves {lindex $leaf 0}] $cell] >= 0 ? $cell : [continue]}
  }]
  if {[llength $leaves] > 0} {
    lappend knobs [list $leaves {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}]
  }
  return $knobs
}

proc capture_advance {trim} {
  lassign $trim index captures
  set capture [expr {[tcl::mathop::+ {*}[lmap target $captures {mean_arrival [lindex $::targets $target 2]}]] / [llength $captures]}]
  return [expr {$capture - [mean_arrival [lindex $::targets $index 2]]}]
}

set trims {}
dict for {memory index} $memory_targets {
  set captures [lsearch -all -index 6 -exact $targets [list capture $memory]]
  if {[llength $captures] == 0} {
    continue
  }
  set knobs [list [list [list [lindex $targets $index 0]] {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]]
  foreach capture $captures {
    lappend knobs {*}[capture_knobs [lindex $targets $capture]]
  }
  set knobs [lmap knob $knobs {list {*}$knob [[[lindex $knob 0 0] getMaster] getName]}]
  dict set trims $memory [list $index $captures $knobs]
}
set choice_count [tcl::mathfunc::max {*}[lmap {memory trim} $trims {tcl::mathfunc::max {*}[lmap knob [lindex $trim 2] {llength [lindex $knob 1]}]}]]
set knob_count [tcl::mathfunc::max {*}[lmap {memory trim} $trims {llength [lindex $trim 2]}]]
set base_advance {}
dict for {memory trim} $trims {
  dict set base_advance $memory [capture_advance $trim]
}
set changes {}
for {set knob 0} {$knob < $knob_count} {incr knob} {
  for {set choice 0} {$choice < $choice_count} {incr choice} {
    dict for {memory trim} $trims {
      lassign [lindex $trim 2 $knob] cells masters present
      foreach cell $cells {
        $cell swapMaster [[ord::get_db] findMaster [expr {$choice < [llength $masters] ? [lindex $masters $choice] : $present}]]
      }
    }
    estimate_parasitics -placement
    dict for {memory trim} $trims {
      lassign [lindex $trim 2 $knob] cells masters present
      if {$choice < [llength $masters]} {
        dict lappend changes $memory [list $knob [lindex $masters $choice] [expr {[capture_advance $trim] - [dict get $base_advance $memory]}]]
      }
    }
  }
  dict for {memory trim} $trims {
    lassign [lindex $trim 2 $knob] cells masters present
    foreach cell $cells {
      $cell swapMaster [[ord::get_db] findMaster $present]
    }
  }
}

# The best sum over one size for each knob, searched in full: at most five,
# four and three sizes.
proc best_sizes {options knobs aim} {
  set best {}
  set best_error 1e9
  set combinations [list [list {} 0.0]]
  foreach knob [lsort -unique [lmap option $options {lindex $option 0}]] {
    set next {}
    foreach combination $combinations {
      foreach option [lsearch -all -inline -index 0 -exact $options $knob] {
        lappend next [list [concat [lindex $combination 0] [list [lrange $option 0 1]]] [expr {[lindex $combination 1] + [lindex $option 2]}]]
      }
    }
    set combinations $next
  }
  foreach combination $combinations {
    if {abs([lindex $combination 1] - $aim) < $best_error} {
      set best_error [expr {abs([lindex $combination 1] - $aim)}]
      set best [lindex $combination 0]
    }
  }
  return $best
}

dict for {memory trim} $trims {
  lassign $trim index captures knobs
  set sizes [best_sizes [dict get $changes $memory] $knobs [expr {$macro_advance - [dict get $base_advance $memory]}]]
  foreach size $sizes {
    lassign $size knob master
    foreach cell [lindex $knobs $knob 0] {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
  }
}
estimate_parasitics -placement
dict for {memory trim} $trims {
  puts [format "memory %s capture %.3f ns after it, %.3f ns before the trim" $memory [capture_advance $trim] [dict get $base_advance $memory]]
}
estimate_parasitics -placement
set arrivals [lmap target $targets {mean_arrival [lindex $target 2]}]

# LATE CHECK
# A delay taken out of a shared line can move a target by more than a step,
# and the balance then ends with it below its reach. Each such target, a
# memory's capture gate among them, gets delay buffers again, one a round,
# until it is back within the reach.
for {set round 0} {$round < 4} {incr round} {
  set raised 0
  foreach target $targets arrival $arrivals {
    set domain [lindex $target 4]
    set tie [lindex [lindex $target 6] 0]
    if {($tie eq "" || $tie eq "capture") && $arrival < [aim $target $levels $arrivals] - [dict get $balance_reach $domain]} {
      add_delays [[lindex $target 0] findITerm [lindex $target 1]] 1
      incr raised
    }
  }
  if {$raised == 0} {
    break
  }
  estimate_parasitics -placement
  set arrivals [lmap target $targets {mean_arrival [lindex $target 2]}]
  puts "late check round $round: $raised targets raised by a delay buffer"
}

# DELAY BELOW GATES
# A delay line ahead of a gate runs in every cycle, and the balance's delay
# buffers drew 4.8 mW of the workload's 108.7 in the base of release 1.4,
# 2.9 mW of it in lines that feed one gate alone. Such a line moves below
# its gate, between the gate and its tree, where it runs only while the gate
# is open. The gate's clock then comes earlier by the line's delay, which
# the gate's enable pays for: a line moves only where the enable keeps the
# margin after paying. Memory gates keep their lines, which the memory trim
# of the routed layout uses, and so do spare gates.
set below_margin 0.35
set lines_moved 0
set cells_moved 0
foreach target $targets {
  lassign $target inst pin names advance domain feed tie
  if {$tie ne "" || [[$inst getMaster] getName] ne $gate_master || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_input [$inst findITerm CLK]
  set chain {}
  set net [$clock_input getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  set line_delay [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] \
                        - [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]}]
  set slack [get_property [get_pins [$inst getName]/GATE] slack_max]
  if {![string is double -strict $slack] || $slack - $line_delay < $below_margin} {
    continue
  }
  # The gate takes the line's feed; the line takes the gate's output and
  # drives the gate's tree.
  set gated [[$inst findITerm GCLK] getNet]
  set last_net [$clock_input getNet]
  $clock_input disconnect
  $clock_input connect $net
  [[lindex $chain 0] findITerm A] disconnect
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $last_net
    }
  }
  [[lindex $chain 0] findITerm A] connect $gated
  incr lines_moved
  incr cells_moved [llength $chain]
}
puts "delay lines moved below their gates: $lines_moved, with $cells_moved delay buffers"
if {$lines_moved > 0} {
  estimate_parasitics -placement
  set arrivals [lmap target $targets {mean_arrival [lindex $target 2]}]
}

file mkdir $report_dir
set report [open $report_dir/cts_balance.txt w]
puts $report [format "%-64s %-7s %6s %9s %6s %9s" target clock sinks before_ns delays after_ns]
foreach target $targets before $first_arrivals count $added after $arrivals {
  lassign $target inst pin names advance domain
  puts $report [format "%-64s %-7s %6d %9.3f %6d %9.3f" "[$inst getName]/$pin" $domain [llength $names] $before $count $after]
}
puts $report ""
puts $report [format "%-64s %9s %9s" "tree buffer input" late_ns slew_ns]
foreach inst $clock_cells {
  if {[regexp {^clock_(root|hub|tap|gates|capture)} [$inst getName]] && ![string match *repeater* [$inst getName]]} {
    set pin [get_pins [$inst getName]/A]
    puts $report [format "%-64s %9.3f %9.3f" [$inst getName] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
close $report

# Repair must keep the hand-built tree as it stands.
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# Port budgets follow the built tree, so the constraints are read again with it.
set ::clock_tree_built 1
read_sdc $sdc_file

# REPAIR AFTER THE TREE
# Hold into the SRAMs needs a margin of 0.1 ns (settings, ROUTING).
estimate_parasitics -placement
keep_spares
repair_timing -setup
guard_memory_hold
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_hold]
release_spares
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 3 > $report_dir/cts_latency.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/cts_hold_paths.txt
report_checks -from [get_clocks fab_clk] -to [get_clocks core_clk] -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report_dir/cts_crossings.txt

# MEMORY PATHS
# The read of each memory into its capture registers at the slow corner, and
# the hold into its request pins.
set report [open $report_dir/cts_memory_paths.txt w]
close $report
dict for {macro iterms} $macro_sinks {
  set cell [get_cells [$macro getName]]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set report [open $report_dir/cts_memory_paths.txt a]
  puts $report "MEMORY [get_full_name $cell]"
  close $report
  report_checks -path_delay max -through $outputs -fields {slew cap} -digits 3 >> $report_dir/cts_memory_paths.txt
  report_checks -path_delay min -to $inputs -digits 3 >> $report_dir/cts_memory_paths.txt
}

# CLOCK CELLS
set tree_counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
  if {![regexp {^sg13g2_(buf|inv)_} $master] || $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set kind [expr {[string match clock_delay_* [$inst getName]] ? "delay" : [string match clock_* [$inst getName]] ? "hand" : "tree"}]
  dict incr tree_counts "$kind $master"
}

set final_utilization [utilization]
lassign $utilization_range utilization_min utilization_max
set summary [open $report_dir/cts_summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary [format "clock cells placed by hand %d, of them delay buffers %d, %d ahead of hand-placed buffers, %d in shared lines" \
  [llength $clock_cells] [llength [lsearch -all -glob [lmap inst $clock_cells {$inst getName}] clock_delay_*]] $shared $lined]
foreach key [lsort [dict keys $tree_counts]] {
  puts $summary "clock cells $key [dict get $tree_counts $key]"
}
puts $summary [format "idle tree cells kept at 16x %d" $restored]
puts $summary [format "utilization %.2f %%, within %.1f to %.1f %%" $final_utilization $utilization_min $utilization_max]
close $summary
report_worst_slack -max
report_worst_slack -min

save_stage cts

if {$final_utilization < $utilization_min || $final_utilization > $utilization_max} {
  set listed 0
  set pending [open $project_dir/signoff/pending r]
  while {[gets $pending line] >= 0} {
    if {![string match "#*" $line] && [lindex [split [string trim $line]] 0] eq "utilization_$revision"} {
      set listed 1
    }
  }
  close $pending
  set message [format "utilization %.2f %% outside %.1f to %.1f %%" $final_utilization $utilization_min $utilization_max]
  if {!$listed} {
    error $message
  }
  puts "WARNING: $message, listed as utilization_$revision in signoff/pending"
}
