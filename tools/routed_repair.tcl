# Timing repair on the routed design, sourced after detailed routing (POST_DETAIL_ROUTE_TCL): the router's own
# repair_routed_timing extracts the routed wires, repairs hold and setup on those parasitics, routes its new
# cells, extracts again and undoes a round that does not gain. The hold repair of the earlier stages works on
# estimated wires, whose delays on short paths are slower than the extracted ones, so paths that it left at its
# margin lose part of it once routed; this stage restores the margin on the wires as routed.
#
# ROUTED_REPAIR_SDC is the level's constraints, read again so that the port budgets follow the routed tree as
# in sign-off; ROUTED_REPAIR_HOLD_MARGIN and ROUTED_REPAIR_SETUP_MARGIN are in ps.

set ::clock_tree_built 1
read_sdc $::env(ROUTED_REPAIR_SDC)
set_propagated_clock [all_clocks]

# the technology LEF gives its cut layers no resistance, so extraction would take the vias as shorts: give them
# the kit's via resistance from its RC settings (kilo-ohms there, ohms here)
set rc [open $::env(SET_RC_TCL)]
set vias 0
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilo]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo * 1000.0}]
    incr vias
  }
}
close $rc
if {$vias == 0} {
  error "routed repair: no via resistance found in $::env(SET_RC_TCL)"
}

# the flow's cell list, as at every earlier stage; it leaves the hold delay cells free
set_dont_use $::env(DONT_USE_CELLS)

puts "routed repair: before"
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

repair_routed_timing \
  -hold_margin $::env(ROUTED_REPAIR_HOLD_MARGIN) \
  -setup_margin $::env(ROUTED_REPAIR_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]

puts "routed repair: after"
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
