source [file join [file dirname [info script]] settings.tcl]

load_stage scan_stitch

keep_spares

# PORT BUFFERS
# Every switching port sees a buffer of its own, so that the chip's drivers and
# loads do not depend on the logic behind the port.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# The functional constraints hold scan_en by case analysis, and repair leaves
# such ports unbuffered unless told otherwise. The enable needs its tree.
estimate_parasitics -placement
repair_design {*}[tool_options repair_design_ports]

# SETUP REPAIR
# Global placement ran inside the regions with the netlist untouched, so the
# buffering and sizing for timing are done here, where cells stay put.
repair_timing -setup

release_spares

# LEGALIZATION
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
