source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env FLOW_PICTURE_STAGE place]
set picture [setting_from_env FLOW_PICTURE $report_dir/$stage.png]
set width [setting_from_env FLOW_PICTURE_WIDTH 2000]

foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/$stage.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
file mkdir [file dirname $picture]
save_image -area $area -width $width $picture

# SPARE ISLANDS
# Each island and spare tap gate as a box in the picture's pixels, for the
# picture tool to draw over it (FLOW_PICTURE_SPARES names the file).
set spare_file [setting_from_env FLOW_PICTURE_SPARES ""]
if {$spare_file ne ""} {
  set scale [expr {double($width) / [$die dx]}]
  set height [expr {round([$die dy] * $scale)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> island]} {
      if {![string match spare_gate_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
      }
      set island [$inst getName]
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $island]} {
      lassign [dict get $boxes $island] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $island $corners
  }
  set draw [open $spare_file w]
  dict for {island corners} $boxes {
    lassign $corners x0 y0 x1 y1
    set left [expr {round(($x0 - [$die xMin]) * $scale) - 3}]
    set right [expr {round(($x1 - [$die xMin]) * $scale) + 3}]
    set top [expr {$height - round(($y1 - [$die yMin]) * $scale) - 3}]
    set bottom [expr {$height - round(($y0 - [$die yMin]) * $scale) + 3}]
    puts $draw "rectangle $left,$top $right,$bottom"
  }
  close $draw
  puts "spare boxes: [dict size $boxes]"
}
