set kit $::env(FLAT_KIT)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)

# cells of every threshold that either level uses, and the memory
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]] 0]
  }
}
read_liberty $kit/lib/NLDM/fakeram7_128x64.lib

# both netlists, so that mcr_part links to the partition's own cells and not to its timing view
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mcr_top

set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}

# the top's constraints as sign-off reads them, on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the memory has a typical view only, so it takes twice the cell derate, as in the partition's constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# slack
set summary [open $out.txt w]
puts $summary "mode $mode, corner $corner"
foreach delay {max min} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set failing [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  set check [dict get {max setup min hold} $delay]
  puts $summary [format "%-5s worst %7.1f ps, total %9.1f ps, %d failing endpoints, worst ends at %s" $check \
    [get_property [lindex $worst 0] slack] $total [llength $failing] \
    [get_full_name [get_property [lindex $worst 0] endpoint]]]
}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out.hold.txt

# clock arrival at register clock pins, by clock, over all registers and over those on port paths
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend values $arrival
    }
  }
  return $values
}

proc spread {values} {
  set count [llength $values]
  if {$count == 0} {
    return "none"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  format "%d pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, largest distance from mean %.1f ps" \
    $count $low $high $mean [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]
}

set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {core_clk hclk}} continue
  if {$mode eq "func" && [string match scan_* $name]} continue
  lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
  if {$mode eq "func" && [string match scan_* [get_full_name $port]]} continue
  lappend outputs $port
}
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {$name ne ""} {
    dict set port_cells $name 1
  }
}

foreach clock {core_clk hclk} {
  set all_pins [all_registers -clock $clock -clock_pins]
  set port_pins {}
  set top_pins {}
  foreach pin $all_pins {
    set name [get_full_name $pin]
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $port_cells $cell]} {
      lappend port_pins $pin
    }
    if {![string match u_part* $name]} {
      lappend top_pins $pin
    }
  }
  puts $summary "$clock, all registers: [spread [arrivals $all_pins]]"
  puts $summary "$clock, top registers: [spread [arrivals $top_pins]]"
  puts $summary "$clock, port registers: [spread [arrivals $port_pins]]"
}
close $summary
