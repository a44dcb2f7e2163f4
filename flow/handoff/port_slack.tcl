# worst slack and the clock of the port's own delay, which is the launching
# clock of an input and the capturing clock of an output
proc worst {delay option port} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack $option $port]
  if {![llength $paths]} {
    return {none none}
  }
  set path [lindex $paths 0]
  set side [dict get {-from startpoint_clock -to endpoint_clock} $option]
  list [format %.3f [get_property $path slack]] [get_name [get_property $path $side]]
}

# one line for each port but the clocks: name, direction, clock, label, setup and hold slack
proc write_port_slack {result label} {
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[get_full_name [get_property $clock sources]]
  }
  foreach {direction ports option} [list input [all_inputs] -from output [all_outputs] -to] {
    foreach port $ports {
      if {[get_full_name $port] in $sources} continue
      lassign [worst max $option $port] setup clock
      lassign [worst min $option $port] hold
      puts $result [list port [get_full_name $port] $direction $clock $label $setup $hold]
    }
  }
}
