set platform $::env(PLATFORM_DIR)
set corner $::env(PART_CORNER)
set out $::env(PART_OUT)
set corner_tag [dict get {ss SS tt TT ff FF} $corner]

# one corner per session, so that each view keeps its own clock-to-output
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(PART_DB)

# the constraints carry no driving cell, which the model would count into every arc
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# a placed database has no clock tree yet, and its unbuffered clock net would give every arc a latency
# of a nanosecond or more, so the clock stays ideal until the tree builder's buffers are there
if {[llength [get_cells -quiet clkbuf*]]} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name mcr_part_$corner -cell_name mcr_part $out/mcr_part_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/mcr_part.lef
}
