source [file join [file dirname [info script]] settings.tcl]

set view_stage [setting_from_env FLOW_VIEW_STAGE final]
set view_dir [setting_from_env FLOW_VIEW_DIR $build_dir/views]
set corner [setting_from_env FLOW_VIEW_CORNER slow]
file mkdir $view_dir

# CORNER
# Each corner is written in a session of its own. With several corners
# loaded, every timing model takes the slow corner's clock to output, which
# would hide hold misses at the chip level.
set conditions [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set supply [join [lrange [split $conditions _] 0 1] _]
set corner_libs [list $platform_dir/lib/sg13g2_stdcell_$conditions.lib]
foreach master $memory_masters {
  set memory_lib [glob $sram_dir/lib/${master}_${supply}_*.lib]
  if {[llength $memory_lib] != 1} {
    error "expected one $supply view of $master, found: $memory_lib"
  }
  lappend corner_libs {*}$memory_lib
}

foreach lef $lef_files {
  read_lef $lef
}
record_cut_resistance
foreach lib $corner_libs {
  read_liberty $lib
}
read_db [stage_odb $view_stage]

# PARASITICS
# The kit has one set of extraction rules, taken as nominal, and each corner's
# SPEF carries the capacitance factor that sign-off gives that corner.
extract_routed
set nominal_spef $view_dir/${design}_$corner.nominal.spef
set spef $view_dir/${design}_$corner.spef
write_spef $nominal_spef
write_corner_spef $nominal_spef $corner $spef
file delete $nominal_spef

# CONSTRAINTS
# The timing model adds a port's driving cell to every arc from that port,
# so the constraints are read without set_driving_cell.
set model_sdc $view_dir/${design}_$corner.model.sdc
set source [open $sdc_file r]
set filtered [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered

# The port delays follow the mean clock arrival, which needs the parasitics,
# and a load set after them is timed wrongly until they are read again.
read_spef $spef
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $spef

# TIMING MODEL
write_timing_model -library_name ${design}_$conditions $view_dir/${design}_$corner.lib
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
