source [file join [file dirname [info script]] settings.tcl]

set view_stage [setting_from_env FLOW_VIEW_STAGE final]
set view_dir [setting_from_env FLOW_VIEW_DIR $build_dir/views]
set view_mode [setting_from_env FLOW_VIEW_MODE func]
file mkdir $view_dir

set ::clock_tree_built 1
load_stage $view_stage

# The layout views come with the functional mode, and each other mode writes
# its constraints alone.
if {$view_mode eq "func"} {
  # ABSTRACT
  # Every layer up to TopMetal1 is blocked over the whole block, since the chip
  # routes across it on TopMetal2 alone. Signal pins keep their Metal2 and
  # Metal3 shapes at the edges, and the supplies their TopMetal1 straps.
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  # NETLIST
  # Fill cells have no function and no pins, so the chip's netlist leaves them out.
  write_verilog -remove_cells $filler_cells $view_dir/$design.v
}

# CONSTRAINTS
# The mode as timed with the tree built: clocks propagated, and the port
# delays against the mean clock arrival written as plain values.
write_sdc -digits 4 $view_dir/${design}_$view_mode.sdc
