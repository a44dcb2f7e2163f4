source [file join [file dirname [info script]] partition_taps.tcl]
source [file join [file dirname [info script]] ../common/scan_order.tcl]

# port budgets follow the tree once it is built, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup and hold repair on the tree, then legal places for the new cells
repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
