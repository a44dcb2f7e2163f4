source [file dirname [info script]]/load.tcl

# the project's constraints in one mode, with the port budgets counted from the
# clock arrivals of this corner, written back with every value resolved
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_OUT)
