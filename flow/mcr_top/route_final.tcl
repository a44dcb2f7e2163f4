# the first cell of each input whose nearest cell lies far from the pin moves to the pin
source [file join [file dirname [info script]] pin_buffers.tcl]

# the repairs leave their cells on routes that were patched in a few passes, so the whole design is routed once
# more, with twice the congestion passes of the first route
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing

# slack on the global routes
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
