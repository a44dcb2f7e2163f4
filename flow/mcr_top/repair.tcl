# setup repair on the placed cells; hold waits for the clock tree
# logic and pin order stay as synthesized, which keeps the equivalence proof of the placed netlist short
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_pin_swap
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
