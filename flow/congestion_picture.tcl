source [file join [file dirname [info script]] settings.tcl]

set picture [setting_from_env FLOW_PICTURE $report_dir/congestion.png]

foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/global_route.def

# The placed cells of the routed stage are routed again globally with the
# flow's adjustments, to draw where the tracks run short.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion

# Heat maps are drawn only with the viewer open, so the drawing runs inside it.
proc draw_congestion {} {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Nets/*" visible false
  save_image -width [setting_from_env FLOW_PICTURE_WIDTH 2000] $::picture
}

file mkdir [file dirname $picture]
gui::show draw_congestion false
