# a tap of buffers in front of each partition's clock pin, so that the partition's registers are clocked
# with the top's
#
# The tree builder balances a partition's pin so that the latest register in the partition's view meets the
# top's registers, which leaves the bulk of the partition's registers early. Port budgets count from the
# mean arrival over every register, so in flat timing that mean falls below the top's and the inputs'
# hold reads worse than at the top alone. Each partition's pin is moved behind a short chain of buffers that
# brings its registers' mean latency, from the partition's own timing, to the top registers' mean at SS and
# at FF. Arrivals are read late: at SS directly, at FF from the early arrival and the derates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $::env(TOP_VIEWS)
set tap_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set late_over_early [expr {1.05 / 0.95}]
set tolerance 3.0
set most_cells 4

foreach corner {ss ff} {
  set file [open $views/mcr_part_$corner.latency]
  set ::tap_latency($corner) [string trim [read $file]]
  close $file
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc late_arrivals {pin} {
  list [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_min_rise] * $::tap_late_over_early}]
}
set ::tap_late_over_early $late_over_early

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set partition_names [lmap inst $partitions {$inst getName}]
set top_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string range $name 0 [expr {[string first / $name] - 1}]] ni $partition_names} {
    lappend top_pins $pin
  }
}
proc top_means {pins} {
  set slow {}
  set fast {}
  foreach pin $pins {
    lassign [late_arrivals $pin] late_slow late_fast
    lappend slow $late_slow
    lappend fast $late_fast
  }
  list [mean_of $slow] [mean_of $fast]
}
lassign [top_means $top_pins] ::tap_top_ss ::tap_top_ff

# what each partition's registers lack of the top's mean, at SS and at FF
proc shortfall {pin} {
  lassign [late_arrivals [get_pins $pin]] pin_ss pin_ff
  list [expr {$::tap_top_ss - $pin_ss - $::tap_latency(ss)}] [expr {$::tap_top_ff - $pin_ff - $::tap_latency(ff)}]
}
proc worse {pair} {
  tcl::mathfunc::max {*}[lmap value $pair {expr {abs($value)}}]
}

foreach partition [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
  set name [$partition getName]
  set clock_pin [$partition findITerm core_clk]
  set before [shortfall $name/core_clk]
  set cells {}
  while {[llength $cells] < $most_cells && [worse [shortfall $name/core_clk]] > $tolerance} {
    set current [shortfall $name/core_clk]
    if {[lindex $current 0] < 0 && [lindex $current 1] < 0} break

    # one more buffer between the pin and its net, the size that leaves the least shortfall
    set net [$clock_pin getNet]
    set index [llength $cells]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tap_cells 0]] "${name}_clock_tap_$index"]
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set outline [$partition getBBox]
    set y [expr {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax] ? [$outline yMin] - round(3 * $dbu) : [$outline yMax] + round(3 * $dbu)}]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block "${name}_clock_tap_net_$index"]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    $clock_pin disconnect
    $clock_pin connect $tap_net

    set best ""
    foreach cell $tap_cells {
      $tap swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set left [worse [shortfall $name/core_clk]]
      if {$best eq "" || $left < [lindex $best 1]} {
        set best [list $cell $left]
      }
    }
    $tap swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    if {[lindex $best 1] >= [worse $current]} {
      $clock_pin disconnect
      $clock_pin connect $net
      [$tap findITerm A] disconnect
      [$tap findITerm Y] disconnect
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $tap_net
      estimate_parasitics -placement
      break
    }
    lappend cells [lindex $best 0]
  }
  set after [shortfall $name/core_clk]
  puts [format "partition taps: %s short %+.1f ps at SS and %+.1f at FF, %s, then %+.1f and %+.1f" $name \
    {*}$before [expr {[llength $cells] ? [join $cells " "] : "no tap"}] {*}$after]
}
