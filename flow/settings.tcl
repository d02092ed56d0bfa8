# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set design chirk_chest

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set revision [setting_from_env FLOW_REVISION base]
set build_dir [setting_from_env FLOW_BUILD_DIR $project_dir/build/flow/$revision]
set base_build_dir [setting_from_env FLOW_BASE_BUILD_DIR $project_dir/build/flow/base]
set netlist_file [setting_from_env FLOW_NETLIST $build_dir/$design.synth.v]
set sdc_file [setting_from_env FLOW_SDC $project_dir/constraints/func.sdc]
set report_dir $build_dir/reports
set threads [setting_from_env FLOW_THREADS 8]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sample_master RM_IHPSG13_1P_256x64_c2_bm_bist
set single_port_master RM_IHPSG13_1P_256x32_c2_bm_bist
set covariance_master RM_IHPSG13_2P_256x32_c2_bm_bist
set memory_masters [list $sample_master $single_port_master $covariance_master]

set lef_files [list $tech_lef $cell_lef]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $memory_masters {
  lappend lef_files $sram_dir/lef/$master.lef
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

set site CoreSite
set row_height 3.78
set site_width 0.48
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high_port sg13g2_tiehi/L_HI
set tie_low_port sg13g2_tielo/L_LO

# FLOORPLAN
# The outline holds the cell area of the first routed layout (RTL freeze) and
# the macros at the base utilization. Each region grows its synthesized cell
# area by the same factor. The strip revision keeps that outline less the
# east strip.
set aspect_ratio 1.6
set routed_cell_area 2579705.0
set target_utilization 0.59
set core_margin 15.0
set macro_edge_clearance 20.0
set strip_fraction 0.07
set strip_macro_clearance 10.0
set lane_macro_gap 20.0
set front_pin_band 60.0
set sample_side_band 60.0
set macro_halo 4.0
set pin_edge_depth 20.0
set pin_edge_density 60
set register_file_width 300.0
set register_file_gap 10.0

# Instances are found by master and by these patterns on their names.
set lane_pattern {^(.*?lane[^.]*[0-9][^.]*)\.}
set reference_pattern {ref}
set register_file_prefix u_regs.

# PINS
# Each revision's pins are read from its table of the release 1.1 layout.
set pin_table $project_dir/constraints/pins_release_1.1_$revision.tsv
set pin_hor_layer Metal3

# MEMORIES
# Every memory stands in a pair whose two memories face each other with their
# north edges (R0 below, MX above), and the pin edges face out. The kit's
# memory layouts draw NWell up to that edge and Metal2 within 0.03 um of it,
# so two memories back to back break NW.b (0.62 um) and M2.b (0.21 um). The
# two keep this gap between their edges: each stands half of it further out
# than the shared edge of an abutted pair. Sign-off's DRC takes the memories
# as black boxes, so it sees the two NWells as different nets, which must
# leave 1.8 um between them (NW.b1).
set memory_pair_gap 2.0
# Each revision's memories are placed from its table of the release 1.4
# layout, whose supply straps keep every release 1.1 supply pin shape. The
# floorplan still computes each memory's spot from the regions, and stops
# when the table lies more than this from it.
set memory_table $project_dir/constraints/memories_release_1.4_$revision.tsv
set memory_table_tolerance 10.0
set pin_ver_layer Metal2

# GRID
set rail_layer Metal1
set strap_layer TopMetal1
set memory_pin_layer Metal4
set memory_strap_layer Metal5
set rail_width 0.44
set top_strap_width 3.0
set top_strap_pitch 100.8
set top_strap_offset 20.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# ROUTING LAYERS
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# PLACEMENT
set place_density 0.62
set place_pad 1
set place_seed 1

# CLOCK TREE
# No clock gate or gate clone outside the memory wrappers has registers
# further apart than this, in x or in y, in the placement that its tree is
# built on (the clock tree stage cuts its clones so, and the clock spans
# check holds both revisions to it).
set clone_reach 600.0

# ROUTING
# Hold margins beyond the specification's 0.05 ns of uncertainty, which
# repair keeps and never pads beyond (tool layer, repair_hold). Ahead of the
# routed ECO, repair keeps 0.1 ns at the memories' inputs, whose hold needs
# more once parasitics are extracted, and 0.05 ns elsewhere, since the ECO
# repairs hold again on the extraction. The ECO keeps 0.1 ns at every end,
# because sign-off's own extraction read the base's worst hold path 0.041 ns
# under the flow's.
set hold_margin 0.05
set memory_hold_margin 0.1
set eco_hold_margin 0.1

# A clock pin's own uncertainty takes the place of its clock's, so each
# memory clock pin gets the clock's hold uncertainty from the constraints
# plus what the memories need beyond the others.
proc guard_memory_hold {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no memory clock pin for the hold guard"
  }
  set source [open $::sdc_file r]
  set uncertainty ""
  while {[gets $source line] >= 0} {
    regexp {^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $line -> uncertainty
  }
  close $source
  if {$uncertainty eq ""} {
    error "no hold uncertainty of all clocks in $::sdc_file"
  }
  set_clock_uncertainty -hold [expr {$uncertainty + $::memory_hold_margin - $::hold_margin}] $pins
  puts "hold guard of [format %.3f [expr {$::memory_hold_margin - $::hold_margin}]] ns on [llength $pins] memory clock pins"
}
# Sign-off's own extraction read from 0.0 to 0.06 ns away from the ECO's on
# the same layout, so the ECO keeps 0.05 ns of setup in hand.
set eco_setup_margin 0.05
# Weak drivers on long nets reach slews of 1.5 ns, well inside the library's
# 2.5 ns, and sign-off times such paths up to 0.04 ns later than the flow.
# Routed repair therefore holds data slews to 1.0 ns.
set repair_slew_limit 1.0
set antenna_cell sg13g2_antennanp
set rcx_rules $platform_dir/rcx_patterns.rules
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# SCAN
# Chains 0 to 14 take core_clk registers and chain 15 those of fab_clk.
set scan_clocks {core_clk 15 fab_clk 1}
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band_height 30.24
# First stages of the synchronizer wrappers, whose data may come from a port.
set first_stage_pattern {\.(stage\\\[0\\\]|first)(\\\[[0-9]+\\\])*(\$.*)?$}

# SPARE CELLS
# Islands stand on alternate points of a 150 um grid, so that no cell is more
# than 150 um from one, and on a 75 um grid in the register file region,
# which must hold at least 5 fab_clk and 2 core_clk islands.
set spare_clocks {core_clk fab_clk}
set spare_pitch 150.0
set spare_cover_reach 140.0
set spare_register_region registers
set spare_register_pitch 75.0
set spare_register_least {fab_clk 5 core_clk 2}
set spare_macro_margin 8.0
set spare_edge_margin 0.0
set spare_cover_rounds 60
set spare_island_gap 1.0
set spare_search_step 2.0
set spare_search_reach 100
set metal_bit_pattern {^u_regs\..*metal}
set metal_bit_count 8

# TOOL LAYER
# Options and commands of the place-and-route tool beyond OpenROAD's stand in
# the tool layer's hook file, named by FLOW_HOOKS. Without it the flow runs on
# OpenROAD's own.
proc tool_options {command} {
  if {[info exists ::tool_options($command)]} {
    return $::tool_options($command)
  }
  return {}
}

proc route_nets_on_layers {nets layers} {
  puts "WARNING: no layer rule for [llength $nets] nets without the tool layer"
}

# The second revision is held to the base revision's logic, so repair in
# both only sizes, buffers and clones cells and never rebuilds logic. The
# tool layer sets that on each loaded design.
proc keep_logic {} {
  puts "WARNING: repair may rebuild logic without the tool layer"
}

set hook_file [setting_from_env FLOW_HOOKS ""]
if {$hook_file ne ""} {
  source $hook_file
}

# STAGE FILES
# SPARE PROTECTION
# Spare clock gates and flops are reconnected by the clock tree stage, so
# they are not dont_touch in the database. Repair, buffering and removal
# leave them alone by name, marked around each repair only.
proc spare_clock_cells {} {
  return [concat [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" spare_*] \
                 [get_cells -quiet -filter "ref_name == sg13g2_sdfrbp_1" spare_*]]
}

proc keep_spares {} {
  set cells [spare_clock_cells]
  if {[llength $cells] > 0} {
    set_dont_touch $cells
  }
}

proc release_spares {} {
  set cells [spare_clock_cells]
  if {[llength $cells] > 0} {
    unset_dont_touch $cells
  }
}

proc stage_odb {name} {
  return $::build_dir/$name.odb
}

# Stages up to the clock tree time the slow corner alone. From the tree on,
# hold is repaired at the fast corner too, so both are loaded.
proc read_kit {{corners slow}} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  record_cut_resistance
  if {$corners eq "slow"} {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# EXTRACTION
# The platform's wire estimates (setRC.tcl) write their via figures into the
# cut layers of the technology, a thousandth of the LEF's ohms per cut, and a
# saved database keeps them. Extraction must see the LEF's resistance, as
# sign-off's does, so it is recorded from the LEF and set for each extraction.
proc record_cut_resistance {} {
  set ::cut_resistance {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set ::cut_resistance [$layer getName] [$layer getResistance]
    }
  }
}

proc extract_routed {} {
  set estimates {}
  dict for {name ohms} $::cut_resistance {
    set layer [[ord::get_db_tech] findLayer $name]
    dict set estimates $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::rcx_rules
  dict for {name ohms} $estimates {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}

proc load_stage {name {corners slow}} {
  read_kit $corners
  read_db [stage_odb $name]
  keep_logic
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The kit's extraction rules are nominal. Sign-off times the slow corner with
# their capacitance times 1.12 and the fast one times 0.88, so a copy of the
# SPEF carries that factor in its capacitance unit.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc write_corner_spef {nominal corner target} {
  set factor [dict get $::corner_capacitance $corner]
  set source [open $nominal r]
  set scaled [open $target.tmp w]
  set found 0
  while {!$found && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set found 1
    }
    puts $scaled $line
  }
  if {!$found} {
    error "no *C_UNIT line in $nominal"
  }
  fcopy $source $scaled
  close $source
  close $scaled
  file rename -force $target.tmp $target
}

proc save_stage {name} {
  file mkdir $::build_dir
  write_db [stage_odb $name]
  write_def $::build_dir/$name.def
}

set_thread_count $threads
