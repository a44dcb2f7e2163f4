# clock arrival at the registers behind each interface of the top, and the slack of its port paths, at one corner
# usage: PLATFORM_DIR=KIT PORT_CORNER=SS|FF PORT_NETLIST=V PORT_SPEF=SPEF PORT_SDC=SDC \
#   PORT_PART_LEF=LEF PORT_PART_LIB=LIB openroad -exit -no_init scripts/port_clocks.tcl
set kit $::env(PLATFORM_DIR)
set corner $::env(PORT_CORNER)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $::env(PORT_PART_LEF)
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]] 0]
  }
}
read_liberty $::env(PORT_PART_LIB)
read_verilog $::env(PORT_NETLIST)
link_design mcr_top
read_spef $::env(PORT_SPEF)

# functional mode, with the constraints as sign-off reads them on the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

proc bits {name low high} {
  set result {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend result "$name\[$bit\]"
  }
  return $result
}

# interface name, its inputs and its outputs
set interfaces [list \
  [list ingress {ing_valid ing_desc[*]} {ing_credit}] \
  [list core_reset {core_rst_n} {}] \
  [list bus {ahb_*} {ahb_*}] \
  [list bus_reset {hresetn} {}]]
for {set link 0} {$link < 8} {incr link} {
  lappend interfaces [list "link $link" [list "egr_credit\[$link\]"] \
    [concat "egr_valid\[$link\]" [bits egr_data [expr {64 * $link}] [expr {64 * $link + 63}]]]]
}

# scan chains, for the clock at their ends only, since scan_en holds them in functional mode
set chains [list [list scan_part [bits scan_in 0 15] [bits scan_out 0 15]] \
  [list scan_top [bits scan_in 16 17] [bits scan_out 16 17]] [list scan_bus {scan_in[18]} {scan_out[18]}]]

# arrival between the early and the late derate, as the mean that the budgets count from is taken
proc arrival_spread {pins} {
  set values {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early]} {
      lappend values [expr {($late + $early) / 2.0}]
    }
  }
  if {[llength $values] == 0} {
    return [list 0 - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return -
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

# register clock pins by cell, with their clock
set register_clocks {}
foreach clock {core_clk hclk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    dict set register_clocks [string range $name 0 [expr {[string last / $name] - 1}]] [list $pin $clock]
  }
}

puts "corner $corner, mode func; clock arrival at the registers behind the ports and worst slack of the port paths, in ps"
foreach clock {core_clk hclk} {
  puts [format "%s: the port budgets count from a mean arrival of %.1f ps" $clock [mean_clock_arrival $clock]]
}
puts [format "%-11s %-8s %9s %8s %8s %8s %8s %8s %8s %8s" interface clock registers earliest latest mean \
  in_setup in_hold out_setup out_hold]
foreach interface [concat $interfaces $chains] {
  lassign $interface name input_names output_names
  set inputs [get_ports -quiet -filter "direction == input" $input_names]
  set outputs [get_ports -quiet -filter "direction == output" $output_names]

  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  set clock_pins {}
  set clocks {}
  foreach cell $cells {
    set cell_name [get_full_name $cell]
    if {[dict exists $register_clocks $cell_name]} {
      lassign [dict get $register_clocks $cell_name] pin clock
      dict set clock_pins $cell_name $pin
      lappend clocks $clock
    }
  }
  set clock_pins [dict values $clock_pins]
  lassign [arrival_spread $clock_pins] count earliest latest mean
  set in_setup [expr {[llength $inputs] ? [worst max -from $inputs] : "-"}]
  set in_hold [expr {[llength $inputs] ? [worst min -from $inputs] : "-"}]
  set out_setup [expr {[llength $outputs] ? [worst max -to $outputs] : "-"}]
  set out_hold [expr {[llength $outputs] ? [worst min -to $outputs] : "-"}]
  puts [format "%-11s %-8s %9s %8s %8s %8s %8s %8s %8s %8s" [string map {" " _} $name] \
    [join [lsort -unique $clocks] ,] $count {*}[lmap value [list $earliest $latest $mean] {
      expr {$value eq "-" ? "-" : [format %.1f $value]}}] $in_setup $in_hold $out_setup $out_hold]
}
