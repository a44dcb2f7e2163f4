source [file dirname [info script]]/load.tcl
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)

# the constraints name no driving cell, which the model would count into every
# arc, and the built tree gives every arc its clock latency
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
