set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PLATFORM_DIR)
set vts $::env(SYNTH_VT)
set macros $::env(SYNTH_MACROS)

set_thread_count $::env(SYNTH_THREADS)

# slow corner, first Vt first; macros last because the first file sets the units
set libraries {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
foreach macro $macros {
  lappend libraries $kit/lib/NLDM/$macro.lib
}
read_liberty {*}$libraries

# wires and cell sizes
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  set tag [string map {VT {}} $vt]
  read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}

# cells barred from mapping
# DFFHQx4 has no scan twin, scan flops and clock gates come only from the
# scan swap and the RTL, and flops of the later Vts would leave the clock tree
# on mixed thresholds
set barred [list {*x1p*_ASAP7*} {*xp*_ASAP7*} {DFFHQx4_*} {SDF*} {ICG*}]
foreach vt [lrange $vts 1 end] {
  set tag [string map {VT {}} $vt]
  foreach kind {DFF* DHL* DLL*} {
    lappend barred ${kind}_ASAP7_75t_$tag
  }
}
set_dont_use $barred

# registers stay as written, under their own names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

set primary [string map {VT {}} [lindex $vts 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$primary H] -low [list TIELOx1_ASAP7_75t_$primary L]

set_reset_inputs $::env(SYNTH_RESETS)
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

file mkdir $out
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 4 > $out/synth_paths.txt
write_netlist $out/synth.v

# cell count and threshold shares
set total 0
array set by_vt {R 0 L 0 SL 0 other 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match fakeram* $name]} continue
  incr total
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    incr by_vt($tag)
  } else {
    incr by_vt(other)
  }
}
set summary [open $out/synth_count.txt w]
puts $summary "cells $total"
foreach tag {R L SL} {
  puts $summary [format "cells_%s %d %.1f%%" $tag $by_vt($tag) [expr {100.0 * $by_vt($tag) / max(1, $total)}]]
}
puts $summary "macros [llength [get_cells -filter {ref_name =~ fakeram*} *]]"
close $summary
