# slack at every endpoint of a routed level under each stage's parasitics, against the extraction that
# sign-off makes, one corner a session: hold at the fast corner, setup at the slow one
#
# GAP_DB, GAP_SDC, GAP_SPEF (sign-off's parasitics of the same layout), GAP_CORNER (SS or FF), GAP_KIT,
# GAP_VIEWS (Liberty of macros and partitions), GAP_CLOCK_LAYER and GAP_OUT come from the caller.
set corner $::env(GAP_CORNER)
set check [dict get {SS max FF min} $corner]
set kit $::env(GAP_KIT)

foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]] 0]
  }
}
foreach view $::env(GAP_VIEWS) {
  read_liberty $view
}
read_db $::env(GAP_DB)

# the flow's constraints, scan enable free, on the built tree
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]
if {[llength [get_lib_cells -quiet */fakeram7_128x64]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
}

set endpoints [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] \
  [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] -filter "direction == input"] [all_outputs]]

proc slacks {endpoints check} {
  set result {}
  foreach pin $endpoints {
    set slack [get_property $pin slack_$check]
    if {$slack ne "" && $slack ne "INF" && $slack ne "-INF" && abs($slack) < 1e6} {
      dict set result [get_full_name $pin] $slack
    }
  }
  if {[dict size $result] == 0} {
    error "parasitic gap: no constrained endpoint"
  }
  return $result
}

# placement estimate, as at the clock tree stage
source $kit/setRC.tcl
set_wire_rc -clock -layer $::env(GAP_CLOCK_LAYER)
estimate_parasitics -placement
set placement [slacks $endpoints $check]

# global route estimate
global_route -allow_congestion
estimate_parasitics -global_routing
set global_route [slacks $endpoints $check]

# extraction with the kit's via resistance, as the routed repair sees it
set rc [open $::env(SET_RC_TCL)]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilo]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo * 1000.0}]
  }
}
close $rc
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set extracted [slacks $endpoints $check]

# sign-off's own extraction
read_spef $::env(GAP_SPEF)
set signoff [slacks $endpoints $check]

set out [open $::env(GAP_OUT) w]
puts $out "endpoint signoff placement global_route extracted"
dict for {pin slack} $signoff {
  set row [list $pin $slack]
  foreach model [list $placement $global_route $extracted] {
    lappend row [expr {[dict exists $model $pin] ? [dict get $model $pin] : "NA"}]
  }
  puts $out [join $row " "]
}
close $out
puts "parasitic gap: [dict size $signoff] endpoints at $corner ($check)"
