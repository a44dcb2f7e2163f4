source [file dirname [info script]]/load.tcl

# the hand-off constraints are read alone, while the project's take the mode
# from the environment and count their port budgets from the built tree
set project [expr {$::env(CHECK_READ) eq "project"}]
if {$project} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$project} {
  set_propagated_clock [all_clocks]
}

set result [open $::env(CHECK_OUT) w]
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts $result [list $check [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# slack at every port, then without what a timing view cannot carry: the
# credit for clock paths shared with the register that the budgets count from,
# and a derate of the macros' own beside the one that the view gets as a whole
if {$project && $::env(CHECK_PORTS)} {
  foreach clock [all_clocks] {
    set pin [lindex [at_mean_arrival $clock] end]
    puts $result [list reference [get_name $clock] [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  source [file dirname [info script]]/port_slack.tcl
  write_port_slack $result database

  set ::sta_crpr_enabled 0
  write_port_slack $result no_credit

  set macros {}
  foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
      dict set macros [get_full_name [get_lib_cells -of_objects $cell]] 1
    }
  }
  set_timing_derate -cell_delay -early [expr {1 - $::env(CHECK_DERATE)}] [get_lib_cells [dict keys $macros]]
  set_timing_derate -cell_delay -late [expr {1 + $::env(CHECK_DERATE)}] [get_lib_cells [dict keys $macros]]
  write_port_slack $result uniform_derate
}
close $result
