lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# LIBRARIES
# The macros come last, since the first Liberty file sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELLS
# Scan flops are swapped in after the floorplan, and only sg13g2_slgcp_1 has the test enable that shift needs.
# Delay cells are kept for hold repair. The RTL has no latch or three-state driver, so none may appear.
set_dont_use {
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and polarity, so that the layout can be proved against the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -not_behind_gates

# DESIGN
set_reset_inputs {core_rst_n fab_rst_n}
read_rtl -top chirk_chest $rtl_files
link_design chirk_chest

# Instantiated clock gates stay, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]

# METAL REVISION
# Both tie cells of every metal bit stay, the tie-high with its output open, and each tie-low keeps a net of its
# own into the read data. Without this the open tie-highs are removed and the tie-lows may be shared or folded
# into the logic, and a metal-only change would then need new base layers.
set metal_cells [get_cells -hierarchical -filter {ref_name =~ sg13g2_tie*} {*.u_metal_bit.*}]
set metal_nets [get_nets {u_regs.metal_revision[*]}]
if {[llength $metal_cells] != 16 || [llength $metal_nets] != 8} {
    error "found [llength $metal_cells] metal bit tie cells and [llength $metal_nets] nets, not 16 and 8"
}
set_dont_touch $metal_cells
set_dont_touch $metal_nets

read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages
write_hints $out_dir/stages
write_netlist $out_dir/chirk_chest.synth.v
write_register_record $out_dir/synth_registers.tsv

# REPORTS
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 40 -format end > $out_dir/synth_endpoints.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt

# CELL COUNTS
# Buffers and tie cells are counted apart, as the size check of sign-off leaves them out.
set macros [get_cells -hierarchical -filter {is_macro == 1} *]
set cells [get_cells -hierarchical -filter {is_macro != 1} *]
set buffers [get_cells -hierarchical -filter {is_buffer == 1} *]
set ties [get_cells -hierarchical -filter {ref_name =~ sg13g2_tie*} *]
set clock_gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]
set cell_area 0.0
foreach cell $cells {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
}
set macro_area 0.0
foreach macro $macros {
    set macro_area [expr {$macro_area + [get_property $macro area]}]
}
set counts [open $out_dir/synth_counts.txt w]
puts $counts "cells [llength $cells]"
puts $counts "buffers [llength $buffers]"
puts $counts "ties [llength $ties]"
puts $counts "cells_without_buffers_and_ties [expr {[llength $cells] - [llength $buffers] - [llength $ties]}]"
puts $counts "registers [llength [all_registers -cells]]"
puts $counts "clock_gates [llength $clock_gates]"
puts $counts "macros [llength $macros]"
puts $counts [format "cell_area_um2 %.1f" $cell_area]
puts $counts [format "macro_area_um2 %.1f" $macro_area]
close $counts
