# Commands and options of laypnr beyond OpenROAD's, which the flow scripts
# take through tool_options and route_nets_on_layers in flow/settings.tcl.

# The builder spends skew on timing unless -max_skew bounds it, and copies of
# clock gates would each become a target of the hand balance.
set ::tool_options(clock_tree_synthesis) {-max_skew 0.3 -no_gate_clones}

# On the routed database each changed net is routed again, and a few late
# ends after the clock trim had setup repair size 2,013 cells and add 1,194
# buffers in one round (base revision, +0.3% of cell area). -few_cells keeps
# it to the steps that change a few cells of the failing paths.
set ::tool_options(repair_timing_routed) {-few_cells}

# Hold repair also pads ends that meet its margin narrowly, for coupling and
# variation, which sign-off does not time. In the routed ECO of the fourth
# release 1.4 layouts its first round put in 1,552 (base) and 1,135 (strip)
# hold buffers for 74 and 10 ends under the margin. -hold_missed_only keeps
# each hold repair to the ends under its margin, so that the margins of
# flow/settings.tcl are what repair keeps.
set ::tool_options(repair_hold) {-hold_missed_only}

# Nets of ports under case analysis (scan_en, test_mode) keep all their loads
# unless repair is told to buffer them too.
set ::tool_options(repair_design_ports) {-case_ports}

proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Repair keeps the synthesized logic: no pin swaps, rebuilt cones or dropped
# inverters, so that both revisions keep the same logic.
proc keep_logic {} {
  set_opt_config -keep_logic 1
}
