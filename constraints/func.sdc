# CLOCKS
create_clock -name core_clk -period 6.25 [get_ports core_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]

# MODE
# Functional mode: scan shift is off, so every flop loads its D input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fab_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fab_clk]

# SAMPLE STREAMS
set sample_inputs [get_ports {rx0_valid rx0_first rx0_data[*] rx1_valid rx1_first rx1_data[*]}]
set_input_delay {*}$core_arrival -max 2.5 $sample_inputs
set_input_delay {*}$core_arrival -min 0.0 $sample_inputs
set_output_delay {*}$core_arrival -max 2.5 [get_ports {rx0_ready rx1_ready}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {rx0_ready rx1_ready}]

# REFERENCE STREAMS
set reference_inputs [get_ports {ref0_valid ref0_first ref0_data[*] ref1_valid ref1_first ref1_data[*]}]
set_input_delay {*}$core_arrival -max 2.8 $reference_inputs
set_input_delay {*}$core_arrival -min 0.0 $reference_inputs
set_output_delay {*}$core_arrival -max 2.8 [get_ports {ref0_ready ref1_ready}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {ref0_ready ref1_ready}]

# TAP STREAMS
set tap_outputs [get_ports {tap0_valid tap0_data[*] tap1_valid tap1_data[*]}]
set_output_delay {*}$core_arrival -max 3.1 $tap_outputs
set_output_delay {*}$core_arrival -min 0.0 $tap_outputs
set_input_delay {*}$core_arrival -max 3.1 [get_ports {tap0_ready tap1_ready}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {tap0_ready tap1_ready}]

# AHB-LITE AND INTERRUPT
# fab_rst_n is released on a fab_clk edge like the rest of the bus, so it is timed with it.
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready fab_rst_n}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric_arrival -max 5.0 $bus_inputs
set_input_delay {*}$fabric_arrival -min 0.0 $bus_inputs
set_output_delay {*}$fabric_arrival -max 5.0 $bus_outputs
set_output_delay {*}$fabric_arrival -min 0.0 $bus_outputs

# SCAN PORTS
# They keep the share of the period that they have in shift (8.0 of 40 ns). Chain 15 is on fab_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_arrival -max 1.25 $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max 1.25 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$fabric_arrival -max 2.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_arrival -max 2.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_out[15]}]

# CORE RESET
# core_rst_n is asynchronous and reaches only the reset synchronizers, so its release is bounded by one core period.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizers take core_rst_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# SPARE GATES
# The spare gates' enables are tied low, and the timer passes no clock through a gate whose enable is constant
# 0, whatever its test enable. In shift the test enable opens them, and in functional mode they stay closed, so
# that the spare flops hold still. Both modes time them as open: a spare flop and the scan input after it in
# its chain then keep their checks, on paths that in functional mode never switch.
set spare_enables [get_pins -quiet spare_*gate*/GATE]
if {[llength $spare_enables] > 0} {
    set_case_analysis 1 $spare_enables
}

# CLOCK CROSSINGS
# The clocks are asynchronous. Every path between them ends in a synchronizer or in a register that a
# synchronized handshake loads, so each direction is bounded by one core period and has no hold check.
# Fabric to core: configuration request and data, the status acknowledge and the fabric reset.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Core to fabric: status request and data, the configuration acknowledge.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Fabric to core: synchronized, so hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Core to fabric: synchronized, so hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
