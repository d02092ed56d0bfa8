source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage final {slow fast}
file mkdir $report_dir

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]

# Each corner reads the extraction back from a SPEF with its own capacitance.
proc extracted_slacks {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build_dir/$name.spef
  foreach corner {slow fast} {
    write_corner_spef $::build_dir/$name.spef $corner $::build_dir/${name}_$corner.spef
    read_spef -corner $corner $::build_dir/${name}_$corner.spef
  }
  return [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# TIMING OF THE 1.0 LAYOUT
lassign [extracted_slacks hold_before] setup_before tns_before hold_before
puts [format "before the ECO: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $setup_before $tns_before $hold_before]
report_checks -path_delay max -group_path_count 3 -digits 3 > $report_dir/hold_setup_paths_before.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report_dir/hold_hold_paths_before.txt

# The router keeps the 1.0 wiring and routes again only what the edits touch.
global_route -start_incremental

# 1.0 CELLS AND NETS
# Every 1.0 instance is fixed for the whole stage, fill included until it is
# taken out, and gets its status back before the database is written.
set names {}
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
  set status_of([$inst getName]) [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
set old_nets [$block getNets]

proc inst_named {name} {
  if {![dict exists $::names $name]} {
    error "no instance $name"
  }
  return [dict get $::names $name]
}

# The instances whose names match a glob pattern, such as a flop with its
# synthesis suffix: the register itself first, then copies that repair made
# of it, whose names add a number. Tie cells named after a flop are left out.
proc insts_matching {pattern} {
  set found [lsort [dict keys $::names [string map {[ \\[ ] \\]} $pattern]]]
  if {[llength $found] == 0} {
    error "no instance matches $pattern"
  }
  set found [lsort -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} $found]
  set insts {}
  foreach name $found {
    set inst [dict get $::names $name]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc inst_matching {pattern} {
  return [lindex [insts_matching $pattern] 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Input ports pass an input buffer, whose output carries the signal inside.
proc port_signal {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "port $name has [llength $loads] loads, not one input buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
    error "port $name drives [[$buffer getMaster] getName], not an input buffer"
  }
  return [pin_net $buffer X]
}

# Whether a net carries the source net's signal through buffers alone.
proc buffered_from {net source} {
  while {$net ne $source} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

# A net that carries the same signal as the given flop output, found in the
# cone of a pin within depth cells: a buffered copy close to the logic that
# reads it.
proc copy_near {iterm source depth} {
  set net [$iterm getNet]
  if {[buffered_from $net $source]} {
    return $net
  }
  set driver [driver_of $net]
  if {$driver eq "" || $depth == 0} {
    return ""
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set found [copy_near $input $source [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# The net that a chain of buffers starts from: a clock or reset tree's root.
proc buffer_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      incr count
    }
  }
  return $count
}

# Flops by place, to find a clock or reset net with room for one more load.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend flops $inst
  }
}

# The net of the same tree as the anchor's pin that is nearest the anchor
# and drives fewer loads than the library's fanout limit of 8. A new flop
# joins it, so that no leaf of a 1.0 tree goes over the limit.
proc net_with_room {anchor pin} {
  set root [buffer_root [pin_net $anchor $pin]]
  lassign [$anchor getLocation] x y
  set keyed {}
  foreach inst $::flops {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend keyed [list [distance $inst $x $y] $net]
    }
  }
  foreach item [lsort -integer -index 0 $keyed] {
    set net [lindex $item 1]
    if {[load_count $net] < 8 && [buffer_root $net] eq $root} {
      return $net
    }
  }
  return [new_leaf $anchor $pin]
}

# Where every leaf is full, a copy of the anchor's leaf buffer on the same
# parent net drives a new leaf.
set new_leaves [dict create]

proc new_leaf {anchor pin} {
  set leaf [pin_net $anchor $pin]
  if {[dict exists $::new_leaves $leaf]} {
    set net [dict get $::new_leaves $leaf]
    if {[load_count $net] < 8} {
      return $net
    }
  }
  set driver [driver_of $leaf]
  if {$driver eq ""} {
    error "[$anchor getName]/$pin has no driver"
  }
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]
  if {$parent eq "NULL" || [load_count $parent] >= 8} {
    error "no room for a new leaf beside [$buffer getName]"
  }
  set net [new_net "[$buffer getName]_hold"]
  $net setSigType [$leaf getSigType]
  add_cell [[$buffer getMaster] getName] "[$buffer getName]_hold_cell" $anchor \
    [list A $parent [[$driver getMTerm] getName] $net]
  dict set ::new_leaves $leaf $net
  return $net
}

# NEW CELLS
# Each new cell is placed near its anchor, an existing instance that it
# connects to, in a run of fill cells that it replaces.
set added {}
set anchor_of [dict create]
set touched [dict create]
set new_nets [dict create]

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  dict set ::touched $net 1
  dict set ::new_nets $net 1
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [$iterm getNet] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $net 1
}

proc add_cell {master name anchor pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "instance $name exists"
  }
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  lappend ::added $inst
  dict set ::anchor_of $inst $anchor
  return $inst
}

# A gate in front of one input pin: the pin moves to the gate's output, and
# the gate takes the pin's old net on input_pin.
proc gate_pin {inst pin master name input_pin output_pin pins} {
  set old [pin_net $inst $pin]
  set net [new_net "${name}_out"]
  connect $inst $pin $net
  return [add_cell $master $name $inst [concat [list $input_pin $old $output_pin $net] $pins]]
}

# The flop's output nets: Q carries the RTL's name, Q_N the name with _n.
proc new_flop {master name signal anchor pins} {
  set q [new_net $signal]
  set inst [add_cell $master $name $anchor [concat [list Q $q] $pins]]
  lappend ::flops $inst
  if {$master eq "sg13g2_sdfrbp_1"} {
    connect $inst Q_N [new_net "${signal}_n"]
  }
  return $inst
}

# The kit's flops reset to 0 only, so synthesis keeps a register that resets
# to 1 as its complement.
proc stores_complement {inst} {
  return [regexp {\$_DFFE?_[NP][NP]1} [$inst getName]]
}

proc copy_suffix {copy} {
  return [expr {$copy == 0 ? "" : "_copy$copy"}]
}

# REGISTER FILE, FABRIC CLOCK
set write_clear [inst_matching {u_regs.write_clear$*}]

foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address($bit) [port_signal "haddr\[$bit\]"]
}
set hsel [port_signal hsel]
set hready [port_signal hready]
set htrans [port_signal {htrans[1]}]
set hwrite [port_signal hwrite]
foreach bit {0 1 2 3} {
  set hwdata($bit) [port_signal "hwdata\[$bit\]"]
}

# Word address 12 is haddr[5:4] = 11 with every other bit of haddr[11:2] low.
set upper [add_cell sg13g2_nor4_1 u_regs.hold_address_upper_cell $write_clear \
  [list A $address(8) B $address(9) C $address(10) D $address(11) Y [new_net u_regs.hold_address_upper]]]
set lower [add_cell sg13g2_nor4_1 u_regs.hold_address_lower_cell $write_clear \
  [list A $address(2) B $address(3) C $address(6) D $address(7) Y [new_net u_regs.hold_address_lower]]]
set hold_address [new_net u_regs.hold_address]
add_cell sg13g2_and4_1 u_regs.hold_address_decode $write_clear \
  [list A [pin_net $upper Y] B [pin_net $lower Y] C $address(4) D $address(5) X $hold_address]
set write_transfer [new_net u_regs.hold_write_transfer]
add_cell sg13g2_and4_1 u_regs.hold_write_transfer_cell $write_clear \
  [list A $hsel B $hready C $htrans D $hwrite X $write_transfer]
set write_hold_next [new_net u_regs.write_hold_next]
add_cell sg13g2_and2_1 u_regs.write_hold_decode $write_clear \
  [list A $hold_address B $write_transfer X $write_hold_next]
set write_hold [new_flop sg13g2_sdfrbpq_1 {u_regs.write_hold$_DFF_PN0_} u_regs.write_hold $write_clear \
  [list D $write_hold_next CLK [net_with_room $write_clear CLK] RESET_B [net_with_room $write_clear RESET_B] \
    SCE [net_with_room $write_clear SCE]]]

# HOLD and its clock gate, on the clock of the LAMBDA gate
set lambda_gate [inst_named u_regs.u_lambda_gate.u_cell]
set hold_clock [new_net u_regs.hold_clock]
add_cell sg13g2_slgcp_1 u_regs.u_hold_gate.u_cell $lambda_gate \
  [list CLK [pin_net $lambda_gate CLK] GATE [pin_net $write_hold Q] SCE [net_with_room $lambda_gate SCE] GCLK $hold_clock]
set lambda_flop [inst_matching {u_regs.lambda[0]$*}]
foreach bit {0 1 2 3} {
  set hold($bit) [new_flop sg13g2_sdfrbpq_1 "u_regs.hold\\\[$bit\\\]\$_DFF_PN0_" "u_regs.hold\\\[$bit\\\]" $lambda_flop \
    [list D $hwdata($bit) CLK $hold_clock RESET_B [net_with_room $write_clear RESET_B] SCE [net_with_room $write_clear SCE]]]
}

# Read-back: address 12 read zero before, so its data joins each bit's old
# read data in an AND-OR.
foreach bit {0 1 2 3} {
  set hold_next($bit) [new_net "u_regs.hold_next\\\[$bit\\\]"]
  add_cell sg13g2_mux2_1 "u_regs.hold_next\\\[$bit\\\]_cell" $hold($bit) \
    [list A0 [pin_net $hold($bit) Q] A1 $hwdata($bit) S [pin_net $write_hold Q] X $hold_next($bit)]
  set copy 0
  foreach read_flop [insts_matching "u_regs.hrdata\[$bit\]\$*"] {
    gate_pin $read_flop D sg13g2_a21o_1 "u_regs.hold_read\\\[$bit\\\][copy_suffix $copy]" B1 X \
      [list A1 $hold_address A2 $hold_next($bit)]
    incr copy
  }
}

# A write of HOLD starts a configuration transfer. The register resets to 1,
# so the flop holds its complement, and its input is ANDed with the
# complement of write_hold.
set copy 0
foreach pending [insts_matching {u_regs.config_pending$*}] {
  if {[stores_complement $pending]} {
    gate_pin $pending D sg13g2_nor2b_1 u_regs.hold_pending[copy_suffix $copy] B_N Y [list A [pin_net $write_hold Q]]
  } else {
    gate_pin $pending D sg13g2_or2_1 u_regs.hold_pending[copy_suffix $copy] A X [list B [pin_net $write_hold Q]]
  }
  incr copy
}

# The configuration bundle's top four bits, held on the sender's data clock
set sender_flop [inst_matching {u_regs.u_config_sender.data_out[39]$*}]
foreach bit {0 1 2 3} {
  set index [expr {40 + $bit}]
  set bundle($bit) [new_flop sg13g2_sdfrbpq_1 "u_regs.u_config_sender.data_out\\\[$index\\\]\$_DFF_P_" \
    "u_regs.u_config_sender.data_out\\\[$index\\\]" $sender_flop \
    [list D [pin_net $hold($bit) Q] CLK [net_with_room $sender_flop CLK] RESET_B [pin_net $sender_flop RESET_B] \
      SCE [net_with_room $sender_flop SCE]]]
}

# REGISTER FILE, CORE CLOCK
# The core's copy loads with the rest of the configuration.
set config_flop [inst_matching {u_regs.config_diag_exponent[7]$*}]
foreach bit {0 1 2 3} {
  set config_hold($bit) [new_flop sg13g2_sdfrbpq_1 "u_regs.config_hold\\\[$bit\\\]\$_DFF_P_" \
    "u_regs.config_hold\\\[$bit\\\]" $config_flop \
    [list D [pin_net $bundle($bit) Q] CLK [net_with_room $config_flop CLK] RESET_B [pin_net $config_flop RESET_B] \
      SCE [net_with_room $config_flop SCE]]]
}

# SCHEDULERS
# From CHECK (state 0) the next state is SEEDING (1) exactly on seed_go and
# SLOTS (2) exactly on symbol_start, so the state register's next value gives
# both.
set stats_clear [$block findNet u_regs.stats_clear]
foreach channel {0 1} {
  set prefix "g_channel\\\[$channel\\\].u_sched"
  set state0 [inst_matching "g_channel\[$channel\].u_sched.state\[0\]\$*"]
  set state1 [inst_matching "g_channel\[$channel\].u_sched.state\[1\]\$*"]
  # The statistics' clear comes from a buffer of its own, fed from the copy
  # of stats_clear nearest the scheduler.
  set fewest [inst_named "g_channel\[$channel\].u_sched.g_stats\[0\].u_fewest_gate.u_cell"]
  set source [copy_near [$fewest findITerm GATE] $stats_clear 5]
  if {$source eq ""} {
    set source $stats_clear
  }
  set clear [new_net "$prefix.hold_stats_clear"]
  add_cell sg13g2_buf_2 "$prefix.hold_stats_clear_cell" $fewest [list A $source X $clear]

  set check [new_net "$prefix.hold_check"]
  add_cell sg13g2_nor2_1 "$prefix.hold_check_cell" $state0 [list A [pin_net $state0 Q] B [pin_net $state1 Q] Y $check]
  set start [new_net "$prefix.hold_symbol_start"]
  add_cell sg13g2_and2_1 "$prefix.hold_symbol_start_cell" $state0 [list A $check B [pin_net $state1 D] X $start]
  set seed [new_net "$prefix.hold_seed_go"]
  add_cell sg13g2_and2_1 "$prefix.hold_seed_go_cell" $state0 [list A $check B [pin_net $state0 D] X $seed]
  foreach lane {0 1} {
    set stream [expr {2 * $channel + $lane}]
    set name "$prefix.lane_held\\\[$lane\\\]"
    set kept [new_net "${name}_kept"]
    set next [new_net "${name}_next"]
    set flop [new_flop sg13g2_sdfrbp_1 "${name}\$_DFFE_PP0P_" $name $state0 \
      [list D $next CLK [net_with_room $state0 CLK] RESET_B [net_with_room $state0 RESET_B] SCE [net_with_room $state0 SCE]]]
    add_cell sg13g2_nor2b_1 "${name}_kept_cell" $flop [list A $seed B_N [pin_net $flop Q] Y $kept]
    add_cell sg13g2_mux2_1 "${name}_next_cell" $flop [list A0 $kept A1 [pin_net $config_hold($stream) Q] S $start X $next]
    set held($stream) [pin_net $flop Q]
    set held_n($stream) [pin_net $flop Q_N]
    lappend held_flops($channel) $flop

    # A held symbol is left out of the statistics.
    set stats "g_channel\[$channel\].u_sched.g_stats\[$lane\]"
    foreach gate {fewest longest} {
      set cell [inst_named "$stats.u_${gate}_gate.u_cell"]
      gate_pin $cell GATE sg13g2_a21o_1 "$prefix.g_stats\\\[$lane\\\].hold_${gate}" A1 X \
        [list A2 $held_n($stream) B1 $clear]
    }
    set cell [inst_named "$stats.u_saturations_gate.u_cell"]
    gate_pin $cell GATE sg13g2_and2_1 "$prefix.g_stats\\\[$lane\\\].hold_saturations" A X [list B $held_n($stream)]
  }
}

# LANES
# A held lane's updates write neither the covariance memories, the taps, the
# largest mantissa nor the exponent.
foreach stream {0 1 2 3} {
  set lane "g_lane\[$stream\].u_lane"
  set prefix "g_lane\\\[$stream\\\].u_lane"
  set column "$lane.g_column\[0\].u_column"
  set column_prefix "$prefix.g_column\\\[0\\\].u_column"
  set targets [list \
    "$lane.normalize_second\$*" D $prefix.hold_normalize \
    "$column.tap_valid\[2\]\$*" D $column_prefix.hold_tap \
    "$column.u_gate_maxm.u_cell" GATE $column_prefix.hold_maxm \
    "$column.u_memory.request_write\$*" D $column_prefix.u_memory.hold_write \
    "$column.g_odd.u_memory.request_write\$*" D $column_prefix.g_odd.u_memory.hold_write]
  foreach {pattern pin name} $targets {
    set copy 0
    foreach cell [insts_matching $pattern] {
      if {[stores_complement $cell]} {
        gate_pin $cell $pin sg13g2_or2_1 $name[copy_suffix $copy] A X [list B $held($stream)]
      } else {
        gate_pin $cell $pin sg13g2_and2_1 $name[copy_suffix $copy] A X [list B $held_n($stream)]
      }
      incr copy
    }
  }
}
puts "lane hold ECO: [llength $added] cells added"

# SCAN
# The new flops join chains of their own clocks as groups: the fabric ones
# after a chain 15 flop of the register file, the core's copy and each
# scheduler's flops after the nearest core chain flop.
proc read_chains {path} {
  set chains {}
  set source [open $path r]
  while {[gets $source line] >= 0} {
    if {[regexp {^chain ([0-9]+) (\S+) [0-9]+$} $line -> index clock]} {
      lappend chains [list $clock {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      lassign [lindex $chains end] clock members
      lset chains end [list $clock [lappend members $name]]
    } else {
      error "unread line in $path: $line"
    }
  }
  close $source
  return $chains
}

# Links the group after the chain flop nearest the anchor, never the chain's
# last, and gives each new flop the scan enable of the flop it feeds.
proc link_group {clock group anchor} {
  lassign [$anchor getLocation] x y
  set best ""
  set best_distance 0
  set index 0
  foreach item $::chains {
    lassign $item chain_clock members
    if {$chain_clock eq $clock} {
      for {set position 0} {$position < [llength $members] - 1} {incr position} {
        set inst [$::block findInst [lindex $members $position]]
        set here [distance $inst $x $y]
        if {$best eq "" || $here < $best_distance} {
          set best [list $index $position]
          set best_distance $here
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "no chain of $clock"
  }
  lassign $best index position
  lassign [lindex $::chains $index] chain_clock members
  set next [$::block findInst [lindex $members [expr {$position + 1}]]]
  set previous [pin_net $next SCD]
  foreach flop $group {
    connect $flop SCD $previous
    if {[$flop findITerm SCE] ne "NULL" && [[$flop findITerm SCE] getNet] eq "NULL"} {
      connect $flop SCE [pin_net $next SCE]
    }
    set previous [pin_net $flop Q]
  }
  connect $next SCD $previous
  set members [linsert $members [expr {$position + 1}] {*}[lmap flop $group {$flop getName}]]
  lset ::chains $index [list $chain_clock $members]
  puts "scan: [llength $group] flops on $clock after [lindex $members $position] in chain $index"
}

set chains [read_chains $report_dir/scan_chains.txt]
link_group fab_clk [concat [list $write_hold] [lmap bit {0 1 2 3} {set hold($bit)}] \
  [lmap bit {0 1 2 3} {set bundle($bit)}]] $write_clear
link_group core_clk [lmap bit {0 1 2 3} {set config_hold($bit)}] $config_flop
foreach channel {0 1} {
  link_group core_clk $held_flops($channel) [inst_matching "g_channel\[$channel\].u_sched.state\[0\]\$*"]
}

set report [open $report_dir/hold_scan_chains.txt w]
set index 0
foreach item $chains {
  lassign $item clock members
  puts $report "chain $index $clock [llength $members]"
  foreach name $members {
    puts $report "  $name"
  }
  incr index
}
close $report

# PLACEMENT
# Fill cells are indexed by row. A new cell takes the nearest run of
# adjacent fill cells that is one site wider on each side than the cell, and
# the rest of the run is filled again at the end.
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}
set row_ys [lsort -integer [dict keys $fill_rows]]
set removed_fill {}

proc runs_in_row {y width} {
  set runs {}
  set start ""
  set end ""
  set members {}
  foreach item [dict get $::fill_rows $y] {
    lassign $item x0 x1 inst
    if {$start ne "" && $x0 == $end} {
      set end $x1
      lappend members $inst
    } else {
      if {$start ne "" && $end - $start >= $width} {
        lappend runs [list $start $end $members]
      }
      set start $x0
      set end $x1
      set members [list $inst]
    }
  }
  if {$start ne "" && $end - $start >= $width} {
    lappend runs [list $start $end $members]
  }
  return $runs
}

proc place_near {inst x y} {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] + 2 * $::site_dbu}]
  set best ""
  set best_cost 0
  foreach row_y $::row_ys {
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy >= $best_cost} {
      continue
    }
    foreach run [runs_in_row $row_y $width] {
      lassign $run start end members
      set left [expr {max($start + $::site_dbu, min($x, $end - $width + $::site_dbu))}]
      set cost [expr {$dy + abs($left - $x)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $row_y $left $start $end $members]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no room for [$inst getName]"
  }
  lassign $best row_y left start end members
  set left [expr {$start + (($left - $start) / $::site_dbu) * $::site_dbu}]
  set right [expr {$left + [$master getWidth]}]
  set orient [[lindex $members 0] getOrient]
  set kept {}
  foreach item [dict get $::fill_rows $row_y] {
    lassign $item x0 x1 fill
    if {$x1 > $left - $::site_dbu && $x0 < $right + $::site_dbu} {
      lappend ::removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $item
    }
  }
  dict set ::fill_rows $row_y $kept
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

proc place_added {cells} {
  foreach inst $cells {
    set anchor [dict get $::anchor_of $inst]
    lassign [$anchor getLocation] x y
    place_near $inst $x $y
  }
}
place_added $added

# REPAIR
# Repair sees every 1.0 net and cell as untouchable, so it buffers and sizes
# only the change's own nets and cells. The few loads that the change adds to
# 1.0 nets (resets, scan enables, clocks and port inputs) stay unbuffered.
set_max_transition $repair_slew_limit [current_design]
estimate_parasitics -placement
set_dont_touch [get_nets *]
set_dont_touch [get_cells *]
foreach net [dict keys $new_nets] {
  unset_dont_touch [sta::db_net_to_sta $net]
}
foreach inst $added {
  unset_dont_touch [sta::db_inst_to_sta $inst]
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair $inst 1
}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair $inst]} {
    lappend repaired $inst
    lassign [$inst getLocation] x y
    place_near $inst $x $y
  }
}
puts "lane hold ECO: [llength $repaired] cells added by repair"

# ROUTING
# The wires of every net whose pins changed go, and the router routes those
# nets and the new ones.
set rerouted 0
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/hold_drc.rpt -verbose 1

# FILL
filler_placement -prefix HOLD_FILLER_ $filler_cells
global_connect
foreach inst [$block getInsts] {
  if {[info exists status_of([$inst getName])]} {
    $inst setPlacementStatus $status_of([$inst getName])
  }
}
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TIMING OF THE ECO LAYOUT
lassign [extracted_slacks hold_after] setup_after tns_after hold_after
set antenna_nets [check_antennas -report_file $report_dir/hold_antennas.rpt]
set violations 0
if {[file exists $report_dir/hold_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type:} [exec cat $report_dir/hold_drc.rpt]]]
}
set summary [open $report_dir/hold_summary.txt w]
puts $summary [format "before the ECO: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $setup_before $tns_before $hold_before]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns" $setup_after $tns_after]
puts $summary [format "hold WNS %.3f ns, TNS %.3f ns" $hold_after [sta::total_negative_slack -min]]
puts $summary "cells added [llength $added], by repair [llength $repaired]"
puts $summary "fill cells taken out [llength $removed_fill]"
puts $summary "nets touched [dict size $touched], 1.0 wires taken up $rerouted"
puts $summary "router DRC violations $violations"
puts $summary "router DRC report hold_drc.rpt"
puts $summary "antenna violations $antenna_nets"
close $summary
report_checks -path_delay max -group_path_count 3 -digits 3 > $report_dir/hold_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report_dir/hold_hold_paths.txt

# The worst paths through the change's own nets
set change_nets [lmap net [dict keys $new_nets] {sta::db_net_to_sta $net}]
report_checks -path_delay max -through $change_nets -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $report_dir/hold_change_setup.txt
report_checks -path_delay min -through $change_nets -group_path_count 3 -digits 3 > $report_dir/hold_change_hold.txt
set changed [open $report_dir/hold_cells.txt w]
foreach inst [concat $added $repaired] {
  lassign [$inst getLocation] x y
  puts $changed [format "%-60s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $changed
set fill_list [open $report_dir/hold_fill_removed.txt w]
puts $fill_list [join $removed_fill \n]
close $fill_list
puts [exec cat $report_dir/hold_summary.txt]

# NAMES
# A netlist reader refuses an instance and a net of the same name.
set net_names [lsort [lmap net [$block getNets] {$net getName}]]
foreach inst [concat $added $repaired] {
  if {[lsearch -exact -sorted $net_names [$inst getName]] >= 0} {
    error "instance [$inst getName] shares a net's name"
  }
}

# OUTPUTS
save_stage hold
write_verilog $build_dir/hold.v
write_verilog -include_pwr_gnd $build_dir/hold_power.v
