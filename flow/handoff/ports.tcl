set kit $::env(HANDOFF_KIT)
set tag [dict get {ss SS tt TT ff FF} $::env(HANDOFF_CORNER)]
set level $::env(HANDOFF_LEVEL)
set mode $::env(CHECK_MODE)

# cells for the drivers, then the level's timing view
foreach vt $::env(HANDOFF_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]] 0]
  }
}
read_liberty $::env(CHECK_VIEW)

# a top module that holds the view, with a port of the same name on each of its pins
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects [get_lib_cells */$level]] {
  set name [get_name $pin]
  set width 0
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> name bit]} {
    set width [expr {$bit + 1}]
  }
  if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
    dict set widths $name $width
  }
  dict set directions $name [get_property $pin direction]
}
set netlist [file rootname $::env(CHECK_OUT)].v
set file [open $netlist w]
puts $file "module ${level}_harness ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $file "  [dict get $directions $name] $range$name;"
}
puts $file "  $level u_$level ([join [lmap name [dict keys $widths] {string cat .$name ($name)}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design ${level}_harness

# clock arrivals at the register that the budgets count from, and the clock of
# each port, as the session on the database found them
set references {}
set port_clocks {}
set file [open $::env(CHECK_DATABASE)]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    reference {
      dict set references [lindex $line 1] [lrange $line 3 4]
    }
    port {
      dict set port_clocks [lindex $line 1] [lindex $line 3]
    }
  }
}
close $file

# clocks with the specification's periods and uncertainties for this mode
source $::env(CHECK_BUDGETS)
set periods {}
foreach entry $budget_clocks {
  lassign $entry name modes period hold setup
  if {$mode ni $modes || [dict exists $periods $name] || ![llength [get_ports -quiet $name]]} continue
  create_clock -name $name -period $period [get_ports $name]
  set_clock_uncertainty -setup $setup [get_clocks $name]
  set_clock_uncertainty -hold $hold [get_clocks $name]
  dict set periods $name $period
}
set_propagated_clock [all_clocks]

# the view's delay arcs carry no derate, so the specification's is set here as
# in the constraints
set_timing_derate -early [expr {1 - $::env(CHECK_DERATE)}]
set_timing_derate -late [expr {1 + $::env(CHECK_DERATE)}]

# drivers, loads and budgets of the first entry that names the port in this
# mode, with the outside registers clocked as the reference register is
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set entry ""
  foreach candidate $budget_ports {
    if {$mode in [lindex $candidate 1] && [string match [lindex $candidate 0] $name]} {
      set entry $candidate
      break
    }
  }
  if {$entry eq ""} {
    error "no budget names port $name in mode $mode"
  }
  lassign $entry -> -> input output driver load
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set_driving_cell -lib_cell $driver $port
  } else {
    set_load $load $port
  }
  if {![dict exists $port_clocks $name] || [dict get $port_clocks $name] eq "none"} continue

  set clock [dict get $port_clocks $name]
  lassign [dict get $references $clock] early late
  lassign [expr {$direction eq "input" ? $input : $output}] unit low high
  if {$unit eq "pct"} {
    set low [expr {$low / 100.0 * [dict get $periods $clock]}]
    set high [expr {$high / 100.0 * [dict get $periods $clock]}]
  }
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$high + $late}] $port
    set_input_delay -clock $clock -min [expr {$low + $early}] $port
  } else {
    set_output_delay -clock $clock -max [expr {$high - $early}] $port
    set_output_delay -clock $clock -min [expr {$low - $late}] $port
  }
}

source [file dirname [info script]]/port_slack.tcl
set result [open $::env(CHECK_OUT) w]
write_port_slack $result view
close $result
