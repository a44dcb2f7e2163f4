source $::env(PART_HOOKS)/../common/scan_order.tcl

# port budgets count from the mean clock arrival, so the constraints are read
# again with the tree in place before timing is repaired
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PART_HOOKS)/report.tcl
part_report 4_cts_before_repair

# timing repair at both corners, then legalization
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
part_report 4_cts
