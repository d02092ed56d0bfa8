source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage route {slow fast}
file mkdir $report_dir

# Each corner reads the extraction back from a SPEF with its own capacitance.
proc extracted_slacks {} {
  extract_routed
  write_spef $::build_dir/eco.spef
  foreach corner {slow fast} {
    write_corner_spef $::build_dir/eco.spef $corner $::build_dir/eco_$corner.spef
    read_spef -corner $corner $::build_dir/eco_$corner.spef
  }
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

# TIMING ON EXTRACTED PARASITICS
lassign [extracted_slacks] setup_before hold_before
puts [format "before the ECO: setup WNS %.3f ns, hold WNS %.3f ns" $setup_before $hold_before]

# CLOCK TRIM
# Routed wires slow the smallest leaves most and move each memory against its
# own registers by up to 0.1 ns, so the tree is trimmed again on the extracted
# parasitics. With both corners loaded the early arrival is the fast one's.
# The constraints derate every cell and net by 5% either way, so the slow
# corner's mid arrival, which the clock report takes, is its late one over 1.05.
set late_derate 1.05
set gate_master sg13g2_slgcp_1
set block [ord::get_db_block]
set trim_changes {}

proc mid_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins] / $::late_derate}]
}

proc resize {inst master} {
  set before [[$inst getMaster] getName]
  if {$before eq $master} {
    return
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
}

proc pin_of {inst pin} {
  return [get_pins [$inst getName]/$pin]
}

proc driver_of {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

# Every cell that the trim sizes keeps its first size, for the list of changes.
set original_masters {}
proc size_knob {cell master} {
  if {$cell eq ""} {
    return
  }
  if {![dict exists $::original_masters $cell]} {
    dict set ::original_masters $cell [[$cell getMaster] getName]
  }
  resize $cell $master
}

# A delay buffer of the tree's own size goes in at the clock pin, kept from
# repair like the rest of the tree.
set delay_master sg13g2_buf_2
set trim_index 0
proc insert_delay {inst pin} {
  set input [$inst findITerm $pin]
  set name clock_trim_$::trim_index
  incr ::trim_index
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::delay_master] $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  set feed [$input getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect $net
  $inst setDoNotTouch $kept
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $buffer setDoNotTouch 1
  lappend ::trim_changes "added $name ahead of [$inst getName]/$pin"
  return $buffer
}

# Takes a delay buffer out, its loads moved to its input net.
proc remove_stage {inst} {
  set feed [[$inst findITerm A] getNet]
  set net [[$inst findITerm X] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      set cell [$load getInst]
      set kept [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $load disconnect
      $load connect $feed
      $cell setDoNotTouch $kept
    }
  }
  lappend ::trim_changes "removed [$inst getName] ahead of [$cell getName]"
  dict unset ::original_masters $inst
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# LATE LEAVES
# Leaf sizing at the tree stage takes each leaf to the smallest cell that
# meets the slew on placement wires, and the routed wires slow those small
# cells most. On the way up from each sink past the goal to its gate, the
# builder's cell with the longest stage under 8x goes up one size, so only
# the late branches grow and the clock power stays where it was. A pass
# takes only the sinks within leaf_window of the latest one, which set the
# insertion: raising every sink past the goal in the routed strip revision
# resized 478 cells for 4,200 um2, 0.07% of its core, most of them on
# branches that ended earlier than the latest sink anyway. Since a pass
# takes the top 0.02 ns alone, a round runs up to eight passes.
set insertion_goal 2.85
set leaf_window 0.02
set leaf_passes 8
set size_steps {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8}

# Below the largest gates the builder's tree has five levels of 8x cells, and
# the latest sinks of the routed strip revision sat 1.0 ns below such a gate.
# Where a late branch has no cell under 8x left, its slowest cell above the
# leaves goes to 16x. A 16x leaf loads the cell above it more than it gains,
# and so does a 16x cell on a clock gate's output, since the gate has one
# size (0.35 ns into a 16x buffer in the routed strip).
set wide_steps {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}
set core_clock_pins [all_registers -clock core_clk -clock_pins -edge_triggered]
proc latest_sink {} {
  return [tcl::mathfunc::max {*}[lmap pin $::core_clock_pins {get_property $pin arrival_max_rise}]]
}

proc latest_pin {} {
  set latest ""
  set arrival_max -1e9
  foreach pin $::core_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $arrival_max} {
      set arrival_max $arrival
      set latest $pin
    }
  }
  return $latest
}

proc output_pin {inst} {
  return [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
}

set insertion_before [latest_sink]

# SKEW FLOOR
# Every step that moves a branch earlier keeps its registers within the
# skew limit of the latest sink, less a guard, as well as at or above the
# earliest sink. Moves bounded by the earliest sink alone took a gate that
# the late-leaf step had already sped up two steps up its line in the strip
# revision, 0.08 ns under the limit's reach. Skew is taken between mid
# arrivals, so the reach in late arrivals is the limit times the derate.
set skew_limit 0.6
set skew_guard 0.04
# A gate moved past a split buffer loads the net that feeds it. Where a
# delay buffer drove that net, two such gates took its stage to 0.26 ns and
# made the registers below the split the latest sinks, so the move needs a
# buffer of the tree's own sizes above.
proc strong_feed {split} {
  set above [driver_of [$split findITerm A]]
  return [expr {$above ne "" && ![removable $above]}]
}
proc early_floor {} {
  set earliest [tcl::mathfunc::min {*}[lmap pin $::core_clock_pins {get_property $pin arrival_max_rise}]]
  return [expr {max($earliest, [latest_sink] - ($::skew_limit - $::skew_guard) * $::late_derate)}]
}

# A gate inside a memory wrapper is left to the memory trim.
set memory_wrappers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regsub {[^.]+$} [$inst getName] {} wrapper
    lappend memory_wrappers $wrapper
  }
}
proc memory_gate {gate} {
  foreach wrapper $::memory_wrappers {
    if {[string first $wrapper [$gate getName]] == 0} {
      return 1
    }
  }
  return 0
}

# Register clock pins below a gate's clock net, through the tree.
proc clock_pins_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {[$cell findITerm X] ne "NULL" || [$cell findITerm Y] ne "NULL" && [$cell findITerm A] ne "NULL"} {
      lappend found {*}[clock_pins_below [[$cell findITerm [output_pin $cell]] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [$cell getName]/CLK
    }
  }
  return $found
}

# SPARE FLOPS
# The first flop of every island behind a clock net, through buffers and
# island gates.
set spare_step 0.11
proc spare_flops_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {[string match spare_*_flop_0 [$cell getName]]} {
      lappend found [$cell getName]/CLK
    } elseif {[[$cell getMaster] getName] eq $::gate_master} {
      lappend found {*}[spare_flops_below [[$cell findITerm GCLK] getNet]]
    } elseif {[$cell findITerm A] ne "NULL" && [$cell findITerm X] ne "NULL"} {
      lappend found {*}[spare_flops_below [[$cell findITerm X] getNet]]
    }
  }
  return $found
}

# MEMORY REGISTERS
# As in the clock report, a memory's capture registers are those its outputs
# reach through at most six cells, and its request registers those that reach
# its inputs. Clock gates pass the clock on and count as logic.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ne $gate_master} {
    dict lappend register_pins [get_full_name $cell] $pin
  }
}

proc cone_registers {iterm direction depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach other [$net getITerms] {
    if {$direction eq "after" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
      continue
    }
    set inst [$other getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::register_pins $name]} {
      lappend found $name
    } elseif {![[$inst getMaster] isBlock]} {
      foreach next [$inst getITerms] {
        if {$direction eq "after" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend found {*}[cone_registers $next $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The tap buffer of the hand-built tree above a register clock pin.
proc tap_of {pin} {
  set cell [driver_of [sta::sta_to_db_pin $pin]]
  while {$cell ne "" && ![regexp {^clock_tap_} [$cell getName]]} {
    set input [$cell findITerm A]
    set cell [expr {$input eq "NULL" ? "" : [driver_of $input]}]
  }
  return $cell
}

# The clock gate ahead of a register clock pin, through the tree below it.
proc gate_of {pin} {
  set cell [driver_of [sta::sta_to_db_pin $pin]]
  while {$cell ne "" && [[$cell getMaster] getName] ne $::gate_master} {
    set input [$cell findITerm A]
    set cell [expr {$input eq "NULL" ? "" : [driver_of $input]}]
  }
  return $cell
}

set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set captures {}
  set requests {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend captures {*}[cone_registers $iterm after 6]
    } elseif {[$iterm isInputSignal] && [[$iterm getNet] getSigType] ne "CLOCK"} {
      lappend requests {*}[cone_registers $iterm before 6]
    }
  }
  set name [string map {\\ {}} [$inst getName]]
  set capture_pins [concat {*}[lmap register [lsort -unique $captures] {dict get $register_pins $register}]]
  set request_pins [lmap register [lsort -unique $requests] {dict get $register_pins $register}]
  set gates {}
  foreach pin $capture_pins {
    dict incr gates [gate_of $pin]
  }
  set gate [lindex [lsort -stride 2 -index 1 -integer -decreasing $gates] 0]
  dict set memories $name [dict create macro $inst clocks [dict get $register_pins $name] \
    captures $capture_pins requests $request_pins capture_gate $gate]
}

# Clock pins of the memories' capture registers, by name, and the memories
# of each request register's clock pins.
set memory_capture_pins {}
set memory_request_pins {}
dict for {name memory} $memories {
  foreach pin [dict get $memory captures] {
    dict set memory_capture_pins [string map {\\ {}} [get_full_name $pin]] 1
  }
  foreach pins [dict get $memory requests] {
    foreach pin $pins {
      dict lappend memory_request_pins [string map {\\ {}} [get_full_name $pin]] $name
    }
  }
}

proc memory_timing {memory} {
  set macro [mid_arrival [dict get $memory clocks]]
  set capture [mid_arrival [dict get $memory captures]]
  set earliest [tcl::mathfunc::min {*}[lmap pins [dict get $memory requests] {mid_arrival $pins}]]
  return [list $macro [expr {$capture - $macro}] [expr {$earliest - $macro}]]
}

dict for {name memory} $memories {
  dict set memory_before $name [memory_timing $memory]
}

# MEMORY TRIM
# Each memory's capture registers must trail it by 0.15 to 0.2 ns, no request
# register may lead it, and the captures must stay under the insertion goal.
# The window's low edge and the request margin hold the 0.150 ns floor and
# the request order with the estimate's margin, and the insertion limit
# less a guard holds the specification's 3.0 ns, so missing them weighs ten
# times as much as passing the high edge or the insertion goal. Without the
# limit among the floors, the strip revision's channel 0 sample memory kept
# a capture stage that ended its captures at 3.037 ns.
# The knobs are the macro's own clock buffer, the delay buffer that feeds only
# that buffer and the one that feeds only the capture gate. Every size is
# timed on all memories at once. A stage taken out ahead of the macro or added
# ahead of the capture gate or of an early request gate counts at the delay
# measured for it. A delay buffer moves a target by about 0.1 ns, twice the
# window, and its estimate is the least sure, so only the first pass of a
# round adds such a stage, a later round only ahead of capture registers
# measured under the window, and only the first round takes one out. Every
# later pass only sizes. Edits elsewhere in the tree can move a memory's
# capture registers by a stage between rounds, which a later round mends.
set insertion_limit 3.0
set limit_guard 0.03
set advance_aim 0.175
set advance_window {0.16 0.19}
set request_margin 0.02
set macro_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set feed_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

proc dedicated_feed {inst pin} {
  set input [$inst findITerm $pin]
  set feed [driver_of $input]
  if {$feed eq "" || [[$feed getMaster] getName] ni $::feed_sizes || [llength [[$input getNet] getITerms]] != 2} {
    return ""
  }
  return $feed
}

# Only delay buffers of the balance or of this trim are taken out.
proc removable {cell} {
  return [regexp {^clock_(delay|trim)_} [$cell getName]]
}

# A buffer of the tree stage's fanout split, which shares one feed among at
# most the kit's fanout limit of loads.
set fanout_limit 8
proc split_stage {cell} {
  return [expr {$cell ne "" && [regexp {^clock_.*_split_[0-9]+$} [$cell getName]]}]
}

# The builder's cells below a gate that drive registers alone, kept to
# those of 2x to 8x so that idle trees kept at 16x for area stay so.
proc leaves_below {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || [$cell isDoNotTouch] || ![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
      continue
    }
    set below [leaves_below [[$cell findITerm [output_pin $cell]] getNet]]
    if {[llength $below] > 0} {
      lappend leaves {*}$below
    } elseif {[regexp {^sg13g2_(buf|inv)_[248]$} [[$cell getMaster] getName]]} {
      lappend leaves $cell
    }
  }
  return $leaves
}

# A capture option is the size of the capture feed and a step of the leaves
# below the gate: 2x, 4x or 8x.
proc size_capture {plan option} {
  lassign $option feed_size step
  size_knob [dict get $plan capture_feed] $feed_size
  foreach leaf [dict get $plan capture_leaves] {
    regexp {^(sg13g2_(buf|inv)_)} [[$leaf getMaster] getName] -> prefix
    size_knob $leaf $prefix[lindex {2 4 8} $step]
  }
}

proc stage_delay {inst} {
  return [expr {[mid_arrival [pin_of $inst X]] - [mid_arrival [pin_of $inst A]]}]
}

lassign $advance_window low high

# TRIM AND REPAIR
# The trim runs three times. Its estimate of a clock net that it edits can
# miss the routed net by 0.04 ns, so each later round trims again on the
# extraction of the one before.
set early_gates {}
set trim_rounds 3
set settle 0.008
for {set round 0} {$round < $trim_rounds} {incr round} {
  # INCREMENTAL ROUTING
  # Fill is taken out so that new and resized cells find room, and the router
  # reroutes the nets that change from here on.
  remove_fillers
  global_route -start_incremental

  # LATE LEAVES
  set held {}
  for {set pass 0} {$pass < $leaf_passes} {incr pass} {
    set raised {}
    set late_edge [expr {max($insertion_goal, [latest_sink] - $leaf_window)}]
    foreach pin $core_clock_pins {
      if {[get_property $pin arrival_max_rise] <= $late_edge} {
        continue
      }
      set slowest ""
      set slowest_delay 0.0
      set cell [driver_of [sta::sta_to_db_pin $pin]]
      while {$cell ne "" && ![$cell isDoNotTouch] && [$cell findITerm A] ne "NULL"} {
        if {[dict exists $size_steps [[$cell getMaster] getName]]} {
          set stage [expr {[get_property [pin_of $cell [output_pin $cell]] arrival_max] - [get_property [pin_of $cell A] arrival_max]}]
          if {$stage > $slowest_delay} {
            set slowest $cell
            set slowest_delay $stage
          }
        }
        set cell [driver_of [$cell findITerm A]]
      }
      if {$slowest eq ""} {
        set cell [driver_of [sta::sta_to_db_pin $pin]]
        while {$cell ne "" && ![$cell isDoNotTouch] && [$cell findITerm A] ne "NULL"} {
          set above [driver_of [$cell findITerm A]]
          if {[dict exists $wide_steps [[$cell getMaster] getName]] && ![string match clkbuf_leaf_* [$cell getName]]
              && ($above eq "" || [[$above getMaster] getName] ne $gate_master)} {
            set stage [expr {[get_property [pin_of $cell [output_pin $cell]] arrival_max] - [get_property [pin_of $cell A] arrival_max]}]
            if {$stage > $slowest_delay} {
              set slowest $cell
              set slowest_delay $stage
            }
          }
          set cell [driver_of [$cell findITerm A]]
        }
      }
      if {$slowest ne "" && [dict exists $held $slowest]} {
        continue
      }
      if {$slowest ne ""} {
        set master [[$slowest getMaster] getName]
        dict set raised $slowest [expr {[dict exists $size_steps $master] ? [dict get $size_steps $master] : [dict get $wide_steps $master]}]
      } elseif {$round == 0 && $pass == 0} {
        set gate [gate_of $pin]
        if {$gate ne ""} {
          set feed [dedicated_feed $gate CLK]
          if {$feed ne "" && [removable $feed]} {
            dict set early_gates $gate $feed
          }
        }
      }
    }
    if {[dict size $raised] == 0} {
      break
    }

    # A larger cell loads the one above it. While a pass leaves the latest
    # sink later than before, the raises that load the latest sink's path
    # are undone: first those hanging on the path's nets beside it, then
    # those on the path. Undone cells are held at their size for the rest
    # of the round. Undoing the whole pass instead, as one of 164 raises
    # had put the latest sink 0.013 ns later, left the routed strip
    # revision's latest sink at 2.935 ns.
    set latest [latest_sink]
    set previous {}
    dict for {cell master} $raised {
      dict set previous $cell [[$cell getMaster] getName]
      size_knob $cell $master
    }
    for {set undo 0} {[latest_sink] > $latest && $undo < 12} {incr undo} {
      set path {}
      set cell [driver_of [sta::sta_to_db_pin [latest_pin]]]
      while {$cell ne "" && [$cell findITerm A] ne "NULL"} {
        lappend path $cell
        set cell [driver_of [$cell findITerm A]]
      }
      set undone {}
      foreach cell $path {
        foreach iterm [[[$cell findITerm [output_pin $cell]] getNet] getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && [dict exists $previous $load] && $load ni $path} {
            lappend undone $load
          }
        }
      }
      if {[llength $undone] == 0} {
        set undone [lmap cell $path {expr {[dict exists $previous $cell] ? $cell : [continue]}}]
      }
      if {[llength $undone] == 0} {
        break
      }
      foreach cell $undone {
        size_knob $cell [dict get $previous $cell]
        dict unset previous $cell
        dict set held $cell 1
      }
    }
    if {[latest_sink] > $latest} {
      dict for {cell master} $previous {
        size_knob $cell $master
      }
      break
    }
  }

  # A late branch whose cells are all 8x already hangs below a gate that the
  # balance delayed. Its own delay buffer comes out, which moves the whole
  # gate about 0.11 ns earlier, within the reach of the balance.
  # Like a late gate's step, the feed's measured delay must leave every
  # register below it at or above the skew floor.
  set lowest [early_floor]
  dict for {gate feed} $early_gates {
    set below [clock_pins_below [[$gate findITerm GCLK] getNet]]
    if {[llength $below] == 0 || [tcl::mathfunc::min {*}[lmap name $below {get_property [get_pins $name] arrival_max_rise}]]
        - [stage_delay $feed] * $late_derate < $lowest} {
      continue
    }
    remove_stage $feed
  }
  set early_gates {}

  # LATE GATES
  # A gate whose registers are still later than the goal and that hangs on
  # a shared line of the balance's delay buffers moves one step up the line,
  # about 0.11 ns earlier, while its earliest register stays above the
  # skew floor by the step's measured delay.
  # A memory's request gate moves up too, while each of its registers
  # still trails the memory by the request margin after the step; the
  # capture gates are the memory trim's alone.
  set lowest [early_floor]
  set capture_gates [lmap {name memory} $memories {dict get $memory capture_gate}]
  set request_gate_memories {}
  dict for {name memory} $memories {
    foreach pins [dict get $memory requests] {
      set request_gate [gate_of [lindex $pins 0]]
      if {$request_gate ne "" && $request_gate ni $capture_gates} {
        dict lappend request_gate_memories $request_gate $name
      }
    }
  }
  set moved_up {}
  set split_edge [expr {[latest_sink] - $leaf_window}]
  foreach pin $core_clock_pins {
    if {[get_property $pin arrival_max_rise] <= $insertion_goal} {
      continue
    }
    set gate [gate_of $pin]
    if {$gate eq "" || [dict exists $moved_up $gate]} {
      continue
    }
    set request_gate [dict exists $request_gate_memories $gate]
    if {[memory_gate $gate] && !$request_gate} {
      continue
    }
    dict set moved_up $gate 0
    set input [$gate findITerm CLK]
    set feed [driver_of $input]
    # The tree stage moves a gate's own delay line below the gate, where
    # its first buffer is the one load of the gate's output.
    set line_below ""
    set gate_loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $gate_loads] == 1 && [removable [[lindex $gate_loads 0] getInst]]} {
      set line_below [[lindex $gate_loads 0] getInst]
    }
    # A gate with no delay line that hangs on a split buffer of the tree
    # stage, whose stage can take 0.35 ns over a long wire, moves up past it
    # onto the net that feeds it, while that net stays within the kit's
    # fanout limit. Each such gate loads that net, which feeds the others
    # of its tap: moving every gate later than the goal so put the routed
    # base's latest sink at 3.090 ns. Only the gates whose registers set the
    # insertion, within leaf_window of the latest sink, move so.
    set split_move 0
    if {($feed eq "" || ![removable $feed]) && $line_below eq "" && [split_stage $feed]
        && [get_property $pin arrival_max_rise] > $split_edge && [strong_feed $feed]} {
      set fanout [llength [lmap iterm [[[$feed findITerm A] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      set split_move [expr {$fanout < $fanout_limit}]
    }
    if {($feed eq "" || ![removable $feed]) && $line_below eq "" && !$split_move} {
      continue
    }
    if {($feed eq "" || ![removable $feed]) && !$split_move} {
      set feed $line_below
    }
    set below [clock_pins_below [[$gate findITerm GCLK] getNet]]
    # The step is the feed's own measured delay: a feed that drives a long
    # wire to several gates can take 0.5 ns, five times the usual step.
    set step [stage_delay $feed]
    if {[llength $below] == 0 || [tcl::mathfunc::min {*}[lmap name $below {get_property [get_pins $name] arrival_max_rise}]] - $step * $late_derate < $lowest} {
      continue
    }
    set lead_after ""
    if {$request_gate} {
      set first [tcl::mathfunc::min {*}[lmap name $below {mid_arrival [get_pins $name]}]]
      foreach name [lsort -unique [dict get $request_gate_memories $gate]] {
        set lead [expr {$first - $step - [mid_arrival [dict get $memories $name clocks]]}]
        set lead_after [expr {$lead_after eq "" ? $lead : min($lead_after, $lead)}]
      }
      if {$lead_after < $request_margin} {
        continue
      }
    }
    if {$feed eq $line_below} {
      if {$lead_after eq ""} {
        lappend trim_changes "took [$line_below getName] out below [$gate getName]"
      } else {
        lappend trim_changes [format "took %s out below request gate %s, its registers %.3f ns after the memory" \
          [$line_below getName] [$gate getName] $lead_after]
      }
      dict set moved_up $gate 1
      remove_stage $line_below
      continue
    }
    set line [$input getNet]
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $input disconnect
    $input connect [[$feed findITerm A] getNet]
    $gate setDoNotTouch $kept
    if {$lead_after eq ""} {
      lappend trim_changes "moved [$gate getName]/CLK ahead of [$feed getName]"
    } else {
      lappend trim_changes [format "moved request gate %s/CLK ahead of %s, its registers %.3f ns after the memory" \
        [$gate getName] [$feed getName] $lead_after]
    }
    dict set moved_up $gate 1
    if {[llength [$line getITerms]] == 1} {
      dict unset original_masters $feed
      lappend trim_changes "removed [$feed getName], left without loads"
      $feed setDoNotTouch 0
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $line
    }
  }
  puts "round $round: [llength [lsearch -all [dict values $moved_up] 1]] late gates moved up a delay line or past a split buffer"

  # LATE TAPS
  # A register without a gate hangs on its tap's tree, and the balance may
  # have put the tap itself at the end of a line of delay buffers. Where such
  # a register is still later than the goal, the tap moves one step up its
  # line, under the same skew floor as a gate. A tap that clocks a memory's
  # capture registers stays for the memory trim. One that clocks request
  # registers moves as a request gate does: while each of them still trails
  # its memory by the request margin after the step.
  set lowest [early_floor]
  set moved_taps {}
  foreach pin $core_clock_pins {
    if {[get_property $pin arrival_max_rise] <= $insertion_goal || [gate_of $pin] ne ""} {
      continue
    }
    set tap [tap_of $pin]
    if {$tap eq "" || [dict exists $moved_taps $tap]} {
      continue
    }
    dict set moved_taps $tap 0
    set input [$tap findITerm A]
    set feed [driver_of $input]
    if {$feed eq "" || ![removable $feed]} {
      continue
    }
    set below [clock_pins_below [[$tap findITerm [output_pin $tap]] getNet]]
    if {[llength $below] == 0 || [llength [lmap name $below {expr {[dict exists $memory_capture_pins [string map {\\ {}} $name]] ? $name : [continue]}}]] > 0} {
      continue
    }
    set step [stage_delay $feed]
    if {[tcl::mathfunc::min {*}[lmap name $below {get_property [get_pins $name] arrival_max_rise}]] - $step * $late_derate < $lowest} {
      continue
    }
    set lead_after ""
    set request_below {}
    foreach name $below {
      set key [string map {\\ {}} $name]
      if {[dict exists $memory_request_pins $key]} {
        foreach memory [dict get $memory_request_pins $key] {
          dict lappend request_below $memory $name
        }
      }
    }
    dict for {memory names} $request_below {
      set lead [expr {[tcl::mathfunc::min {*}[lmap name $names {mid_arrival [get_pins $name]}]] - $step
                      - [mid_arrival [dict get $memories $memory clocks]]}]
      set lead_after [expr {$lead_after eq "" ? $lead : min($lead_after, $lead)}]
    }
    if {$lead_after ne "" && $lead_after < $request_margin} {
      continue
    }
    set line [$input getNet]
    set kept [$tap isDoNotTouch]
    $tap setDoNotTouch 0
    $input disconnect
    $input connect [[$feed findITerm A] getNet]
    $tap setDoNotTouch $kept
    if {$lead_after eq ""} {
      lappend trim_changes "moved [$tap getName] ahead of [$feed getName]"
    } else {
      lappend trim_changes [format "moved %s ahead of %s, its request registers %.3f ns after their memories" \
        [$tap getName] [$feed getName] $lead_after]
    }
    dict set moved_taps $tap 1
    if {[llength [$line getITerms]] == 1} {
      dict unset original_masters $feed
      lappend trim_changes "removed [$feed getName], left without loads"
      $feed setDoNotTouch 0
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $line
    }
  }
  puts "round $round: [llength [lsearch -all [dict values $moved_taps] 1]] late taps moved up a delay line"

  # SPARE TRIM
  # The timer reaches the spare flops only with the scan enable high, since
  # both of their gates' enables are tied low. The placement estimate of the
  # spare taps' long wires ran up to 0.4 ns early, so a spare flop later
  # than the goal loses delay buffers of the balance on its way up to its
  # tap's spare gate, nearest first, as many as its lateness asks. Every
  # island below a buffer that goes counts it as its own, and no island
  # goes below the earliest sink.
  set_case_analysis 1 [get_ports $scan_enable_port]
  set lowest [early_floor]
  set spare_needs {}
  foreach pin [get_pins -quiet spare_*_flop_0/CLK] {
    set late [get_property $pin arrival_max_rise]
    if {$late > $insertion_goal} {
      dict set spare_needs [get_full_name $pin] [list $late [expr {int(ceil(($late - $insertion_goal) / $spare_step))}]]
    }
  }
  set spare_removed 0
  set spare_moved 0
  set spare_edge [expr {[latest_sink] - $leaf_window}]
  foreach name [lsort -command {apply {{a b} {
      expr {[lindex [dict get $::spare_needs $b] 0] > [lindex [dict get $::spare_needs $a] 0] ? 1 : -1}}}} [dict keys $spare_needs]] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    while {[lindex [dict get $spare_needs $name] 1] > 0} {
      set up [driver_of $iterm]
      if {$up ne "" && [regexp {^spare_[0-9]+_gate$} [$up getName]]} {
        set iterm [$up findITerm CLK]
        continue
      }
      # With no delay buffer left up to its tap's spare gate, a spare flop
      # within leaf_window of the latest sink moves that gate past the split
      # buffer or delay buffer that it hangs on, as a late gate does.
      if {$up ne "" && [regexp {^spare_gate_} [$up getName]] && [$up findITerm CLK] ne "NULL"} {
        set feed [driver_of [$up findITerm CLK]]
        if {[lindex [dict get $spare_needs $name] 0] > $spare_edge && $feed ne "" && ([split_stage $feed] || [removable $feed])
            && [strong_feed $feed]
            && [llength [lmap iterm [[[$feed findITerm A] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] < $fanout_limit} {
          set below [spare_flops_below [[$up findITerm GCLK] getNet]]
          set earliest [tcl::mathfunc::min {*}[lmap pin $below {get_property [get_pins $pin] arrival_max_rise}]]
          if {$earliest - [stage_delay $feed] * $late_derate >= $lowest} {
            set input [$up findITerm CLK]
            set line [$input getNet]
            set kept [$up isDoNotTouch]
            $up setDoNotTouch 0
            $input disconnect
            $input connect [[$feed findITerm A] getNet]
            $up setDoNotTouch $kept
            lappend trim_changes "moved [$up getName]/CLK ahead of [$feed getName]"
            incr spare_moved
            if {[llength [$line getITerms]] == 1} {
              dict unset original_masters $feed
              lappend trim_changes "removed [$feed getName], left without loads"
              $feed setDoNotTouch 0
              odb::dbInst_destroy $feed
              odb::dbNet_destroy $line
            }
          }
        }
        break
      }
      if {$up eq "" || [$up findITerm A] eq "NULL"} {
        break
      }
      if {![removable $up]} {
        set iterm [$up findITerm A]
        continue
      }
      set below [spare_flops_below [[$up findITerm X] getNet]]
      set earliest [tcl::mathfunc::min {*}[lmap pin $below {get_property [get_pins $pin] arrival_max_rise}]]
      if {$earliest - $spare_step < $lowest} {
        break
      }
      remove_stage $up
      incr spare_removed
      foreach pin $below {
        if {[dict exists $spare_needs $pin]} {
          lassign [dict get $spare_needs $pin] late need
          dict set spare_needs $pin [list $late [expr {$need - 1}]]
        }
      }
    }
  }
  set_case_analysis 0 [get_ports $scan_enable_port]
  puts "round $round: spare trim took out $spare_removed delay buffers and moved $spare_moved spare gates up"

  # MEMORY TRIM
  # After the first round only the memories outside the window, less a
  # margin that keeps a memory near its edge from being trimmed back and
  # forth, are trimmed.
  set trimmed {}
  dict for {name memory} $memories {
    lassign [memory_timing $memory] macro advance earliest
    dict set measured_advance $name $advance
    puts [format "round %d: %s advance %.3f ns, earliest request %.3f ns" $round $name $advance $earliest]
    if {$round == 0 || $advance < $low - $settle || $advance > $high + $settle || $earliest < $request_margin - $settle} {
      lappend trimmed $name
    }
  }
  for {set pass 0} {$pass < 2 && [llength $trimmed] > 0} {incr pass} {
    set plans {}
    foreach name $trimmed {
      set memory [dict get $memories $name]
      set buffer [driver_of [sta::sta_to_db_pin [lindex [dict get $memory clocks] 0]]]
      set gate [dict get $memory capture_gate]
      set gated {}
      set free {}
      foreach pins [dict get $memory requests] {
        set request_gate [gate_of [lindex $pins 0]]
        if {$request_gate eq ""} {
          lappend free [mid_arrival $pins]
        } else {
          dict lappend gated $request_gate [mid_arrival $pins]
        }
      }
      dict set plans $name [dict create buffer $buffer macro_feed [dedicated_feed $buffer A] \
        capture_feed [expr {$gate eq "" ? "" : [dedicated_feed $gate CLK]}] gated $gated free $free \
        capture_leaves [expr {$gate eq "" ? {} : [leaves_below [[$gate findITerm GCLK] getNet]]}]]
    }

    # A stage counts at the mean delay of the capture feeds of the tree's own
    # delay buffer size, as the first round measured it if none is left.
    set capture_stages {}
    dict for {name plan} $plans {
      set feed [dict get $plan capture_feed]
      if {$feed ne "" && [[$feed getMaster] getName] eq $delay_master} {
        lappend capture_stages [stage_delay $feed]
      }
    }
    if {[llength $capture_stages] > 0} {
      set delay_stage [expr {[tcl::mathop::+ {*}$capture_stages] / [llength $capture_stages]}]
    }

    # Trials: the macro buffer and its feed in every pair of sizes, and the
    # capture feed in each size alongside the first three.
    set macro_times {}
    set feed_delays {}
    set capture_times {}
    set trial 0
    foreach buffer_size $macro_sizes {
      foreach feed_size $feed_sizes {
        set capture_size [list [lindex $feed_sizes [expr {$trial % 3}]] [expr {$trial / 3 % 3}]]
        dict for {name plan} $plans {
          size_knob [dict get $plan buffer] $buffer_size
          size_knob [dict get $plan macro_feed] $feed_size
          size_capture $plan $capture_size
        }
        dict for {name plan} $plans {
          set memory [dict get $memories $name]
          dict set macro_times $name [list $buffer_size $feed_size] [mid_arrival [dict get $memory clocks]]
          if {[dict get $plan macro_feed] ne ""} {
            dict set feed_delays $name [list $buffer_size $feed_size] [stage_delay [dict get $plan macro_feed]]
          }
          if {$trial < 9} {
            set feed [dict get $plan capture_feed]
            dict set capture_times $name $capture_size [list [mid_arrival [dict get $memory captures]] \
              [tcl::mathfunc::max {*}[lmap pin [dict get $memory captures] {get_property $pin arrival_max_rise}]] \
              [expr {$feed eq "" ? 0.0 : [stage_delay $feed]}]]
          }
        }
        incr trial
      }
    }

    # Choice: every macro option against every capture option, the fewest
    # edits first where they tie.
    dict for {name plan} $plans {
      set has_feed [expr {[dict get $plan macro_feed] ne ""}]
      set macro_options {}
      dict for {pair time} [dict get $macro_times $name] {
        if {$has_feed || [lindex $pair 1] eq [lindex $feed_sizes 0]} {
          lappend macro_options [list $pair 0 $time]
        }
        if {$has_feed && $round + $pass == 0 && [removable [dict get $plan macro_feed]]} {
          lappend macro_options [list $pair 1 [expr {$time - [dict get $feed_delays $name $pair]}]]
        }
      }
      set best ""
      foreach macro_option $macro_options {
        lassign $macro_option pair bypass macro_time
        set early 1.0
        foreach time [dict get $plan free] {
          set early [expr {min($early, $time - $macro_time)}]
        }
        set delayed_gates {}
        dict for {request_gate times} [dict get $plan gated] {
          set lead [expr {[tcl::mathfunc::min {*}$times] - $macro_time}]
          if {$lead < $request_margin && $pass == 0} {
            lappend delayed_gates $request_gate
            set lead [expr {$lead + $delay_stage}]
          }
          set early [expr {min($early, $lead)}]
        }
        dict for {capture_size times} [dict get $capture_times $name] {
          lassign $times capture_time capture_late capture_stage
          set removable_feed [expr {[dict get $plan capture_feed] ne "" && [removable [dict get $plan capture_feed]]}]
          foreach added [expr {$pass > 0 ? {0} : $round > 0 ? ([dict get $measured_advance $name] < $low ? {0 1} : {0}) : $removable_feed ? {-1 0 1} : {0 1}}] {
            set shift [expr {$added > 0 ? $delay_stage : $added < 0 ? -$capture_stage : 0.0}]
            set advance [expr {$capture_time + $shift - $macro_time}]
            set late [expr {$capture_late + $shift * $late_derate}]
            set floor_miss [expr {max(0.0, $low - $advance) + max(0.0, $request_margin - $early)
                                  + max(0.0, $late - ($insertion_limit - $limit_guard))}]
            set goal_miss [expr {max(0.0, $advance - $high) + max(0.0, $late - $insertion_goal)}]
            set cost [expr {100.0 * $floor_miss + 10.0 * $goal_miss + abs($advance - $advance_aim)
                            + 0.01 * ($bypass + abs($added) + [llength $delayed_gates])}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $pair $bypass $capture_size $added $delayed_gates $advance $early]
            }
          }
        }
      }
      lassign $best cost pair bypass capture_size added delayed_gates advance early
      puts [format "round %d pass %d: %s macro %s, feed out %d, capture %s, stage %d, request gates %d, advance %.3f ns, earliest %.3f ns" \
        $round $pass $name $pair $bypass $capture_size $added [llength $delayed_gates] $advance $early]
      size_knob [dict get $plan buffer] [lindex $pair 0]
      size_knob [dict get $plan macro_feed] [lindex $pair 1]
      size_capture $plan $capture_size
      if {$bypass} {
        remove_stage [dict get $plan macro_feed]
      }
      if {$added > 0} {
        insert_delay [dict get $memories $name capture_gate] CLK
      } elseif {$added < 0} {
        remove_stage [dict get $plan capture_feed]
      }
      foreach request_gate $delayed_gates {
        insert_delay $request_gate CLK
      }
    }
  }

  # ROUTED TREE
  # A gate or tap that the trim moves joins a net whose extraction lacks it,
  # and the timer estimates such a net anew, which can put the registers
  # behind it far later than their routed wires do (up to 0.8 ns for the
  # spare flops behind a moved spare gate in the routed base). The trimmed
  # tree is therefore routed and extracted before repair times it, so that
  # hold repair pads no path for the estimate of a moved clock pin.
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_tree_drc.rpt -verbose 0
  extracted_slacks
  global_route -start_incremental

  # REPAIR
  # Slew and load are repaired on the extracted wires first, since detours of the
  # router can leave a long net over its limits.
  keep_spares
  set_max_transition $repair_slew_limit [current_design]
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $eco_setup_margin {*}[tool_options repair_timing_routed]
  repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options repair_hold]
  release_spares
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement
  lassign [extracted_slacks] setup_after hold_after
}

dict for {cell master} $original_masters {
  if {[[$cell getMaster] getName] ne $master} {
    lappend trim_changes "resized [$cell getName] from $master to [[$cell getMaster] getName]"
  }
}

set report [open $report_dir/eco_clock_trim.txt w]
puts $report [format "core_clk insertion %.3f ns before the trim, %.3f ns after the ECO" $insertion_before [latest_sink]]
puts $report ""
puts $report [format "%-58s %9s %9s %9s %9s" memory advance earliest advance earliest]
puts $report [format "%-58s %9s %9s %9s %9s" "" before before after after]
dict for {name memory} $memories {
  lassign [dict get $memory_before $name] macro advance earliest
  lassign [memory_timing $memory] macro advance_after earliest_after
  puts $report [format "%-58s %9.3f %9.3f %9.3f %9.3f" $name $advance $earliest $advance_after $earliest_after]
}
puts $report ""
puts $report [join $trim_changes \n]
close $report
puts [exec cat $report_dir/eco_clock_trim.txt]

# REPORTS
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
set summary [open $report_dir/eco_summary.txt w]
puts $summary [format "before the ECO: setup WNS %.3f ns, hold WNS %.3f ns" $setup_before $hold_before]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns" $setup_after [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.3f ns, TNS %.3f ns" $hold_after [sta::total_negative_slack -min]]
puts $summary [format "clock trim: %d cells resized, %d delay buffers added, %d taken out, eco_clock_trim.txt" \
  [llength [lsearch -all $trim_changes resized*]] [llength [lsearch -all $trim_changes added*]] \
  [llength [lsearch -all $trim_changes removed*]]]
puts $summary "router DRC report eco_drc.rpt"
puts $summary "antenna violations $antenna_nets"
close $summary
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report_dir/eco_hold_paths.txt
report_checks -from [get_clocks fab_clk] -to [get_clocks core_clk] -path_delay max -group_path_count 3 -digits 3 \
  > $report_dir/eco_crossings.txt
puts [exec cat $report_dir/eco_summary.txt]

save_stage eco
