# a placed stage: constraints that match nothing, unconstrained endpoints,
# illegal macros, unconnected supplies, then timing at the slow corner
source [file dirname [info script]]/load_stage.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# constraints in both modes, with every query that finds nothing recorded
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::original_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
foreach mode $::env(STAGE_MODES) {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(STAGE_SDC)
  foreach query $::unmatched {
    lappend faults "$mode: constraint matches nothing: $query"
  }
  set ::unmatched {}
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::original_$query $query
}

# the main mode decides the rest
set ::env(SIGNOFF_MODE) [lindex $::env(STAGE_MODES) 0]
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock }
foreach line [split $setup_report \n] {
  if {[string trim $line] ne ""} {
    lappend faults "check_setup: $line"
  }
}

# macros: placed and fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on a net of its kind, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} why]} {
    lappend faults "supply $net: $why"
  }
}

# timing with ideal clocks
set report $::env(STAGE_REPORT)
set out [open $report w]
puts $out "mode [lindex $::env(STAGE_MODES) 0], slow corner, ideal clocks, placement parasitics"
close $out
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

if {[llength $faults]} {
  foreach fault $faults {
    puts "stage check: $fault"
  }
  error "stage check: [llength $faults] faults"
}
puts "stage check: clean"
