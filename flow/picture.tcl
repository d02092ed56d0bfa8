source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env FLOW_PICTURE_STAGE place]
set picture [setting_from_env FLOW_PICTURE $report_dir/$stage.png]

foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/$stage.def

file mkdir [file dirname $picture]
save_image -width [setting_from_env FLOW_PICTURE_WIDTH 2000] $picture
