# one corner in this session, so that the view keeps its own clock-to-output
set kit $::env(PLATFORM_DIR)
set corner $::env(STAGE_CORNER)
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt $::env(STAGE_VT) {
  foreach library [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${tag}_nldm_*] {
    read_liberty $library
  }
}
foreach macro $::env(STAGE_MACROS) {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $::env(STAGE_DB)

# routed parasitics and the built tree, so that every arc carries the real
# clock latency; the constraints name no driving cell, which the model would
# count into every arc
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name mcr_part_$corner -cell_name mcr_part $::env(STAGE_OUT)/mcr_part_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)/mcr_part.lef
}

# mean clock latency of the registers and macros from the clock pin, late, which the top balances its own
# registers against
set latencies [lmap pin [all_registers -clock core_clk -clock_pins] {get_property $pin arrival_max_rise}]
set latency [open $::env(STAGE_OUT)/mcr_part_$corner.latency w]
puts $latency [format "%.2f" [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]]
close $latency
