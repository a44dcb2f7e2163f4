set corner $::env(CAUSE_CORNER)
set kit $::env(CAUSE_KIT)
set window $::env(CAUSE_WINDOW)
set margin $::env(CAUSE_MARGIN)
foreach file [concat $::env(CAUSE_VIEWS) $::env(CAUSE_DB) $::env(CAUSE_SPEF) $::env(CAUSE_SDC)] {
  if {![file exists $file]} {
    error "hold causes: missing $file"
  }
}

# libraries of the corner
foreach vt $::env(CAUSE_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set libraries [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
    if {[llength $libraries] == 0} {
      error "hold causes: no $group $vt library at $corner under $kit"
    }
    read_liberty [lindex $libraries 0]
  }
}
foreach view $::env(CAUSE_VIEWS) {
  read_liberty $view
}
read_db $::env(CAUSE_DB)
set block [ord::get_db_block]

# clock network, traced upstream from each clock pin through buffers and clock gates
proc clock_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return buffer
  }
  return other
}

proc upstream {net} {
  global chains
  if {[dict exists $chains $net]} {
    return [dict get $chains $net]
  }
  set chain [list $net]
  set gated 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set kind [clock_kind $inst]
    if {$kind ne "other"} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [upstream [$iterm getNet]] above above_gated
        set chain [concat $chain $above]
        set gated [expr {$above_gated || $kind eq "gate"}]
      }
    }
  }
  dict set chains $net [list $chain $gated]
  return [list $chain $gated]
}

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk core_clk hclk}} {
      if {[$iterm getNet] ne "NULL"} {
        return $iterm
      }
    }
  }
  return ""
}

# a layout without a built tree has registers hanging on the clock port's own net
set chains {}
set registers 0
set on_tree 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_pin_of $inst]
  if {$clock eq ""} continue
  incr registers
  if {[llength [lindex [upstream [$clock getNet]] 0]] > 2} {
    incr on_tree
  }
}
if {$registers == 0 || $on_tree < 0.9 * $registers} {
  error "hold causes: no clock tree, $on_tree of $registers scan registers sit below two or more clock nets"
}

read_spef $::env(CAUSE_SPEF)

# hold cells as the repair names them, on the data path of one path end
proc path_hold {path_end} {
  set cells {}
  set previous ""
  set first ""
  set last ""
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/} $name -> cell]} {
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
        if {$first eq ""} {
          set first $previous
        }
      }
      set last $arrival
    } else {
      set previous $arrival
    }
  }
  set delay 0.0
  if {$first ne "" && $last ne ""} {
    set delay [expr {$last - $first}]
  }
  return [list $cells $delay]
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# the register, macro or partition that launches or captures at a pin, and its clock pin
proc owner {name} {
  global block
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    return [list port "" ""]
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [[$inst getMaster] getName]
  set kind register
  if {[string match fakeram* $master]} {
    set kind macro
  } elseif {$master eq "mcr_part"} {
    set kind partition
  }
  return [list $kind $inst [clock_pin_of $inst]]
}

# ports are timed from the register that the port budgets reference
proc reference_pin {} {
  foreach name [info globals *outside] {
    set index [lsearch -exact [set ::$name] -reference_pin]
    if {$index >= 0} {
      dict set ::references [lindex [set ::$name] [expr {$index - 1}]] [get_full_name [lindex [set ::$name] [expr {$index + 1}]]]
    }
  }
}

# endpoints within the window in each mode; the worse mode of an endpoint is kept
set rows {}
foreach mode $::env(CAUSE_MODES) {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(CAUSE_SDC)
  set_propagated_clock [all_clocks]
  set memory [get_lib_cells -quiet */fakeram7_128x64]
  if {[llength $memory]} {
    set_timing_derate -early 0.90 -cell_delay $memory
    set_timing_derate -late 1.10 -cell_delay $memory
  }
  set ::references {}
  reference_pin
  set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
  puts "hold causes: $mode, [llength $ends] endpoints within $window ps of the hold limit"
  foreach path_end $ends {
    set end [get_property $path_end endpoint]
    set end_name [get_full_name $end]
    set slack [get_property $path_end slack]
    if {[dict exists $rows $end_name] && [dict get $rows $end_name slack] <= $slack} continue
    set start [get_property $path_end startpoint]
    set clock [get_property $path_end startpoint_clock]
    set clock [expr {$clock eq "" ? "" : [get_property $clock name]}]
    lassign [path_hold $path_end] cells hold_delay
    set crpr [expr {-1e12 * [$path_end crpr]}]
    dict set rows $end_name [dict create mode $mode slack $slack start [get_full_name $start] clock $clock \
      cells $cells hold_delay $hold_delay crpr $crpr \
      reference [expr {[dict exists $::references $clock] ? [dict get $::references $clock] : ""}]]
  }
}
if {[dict size $rows] == 0} {
  error "hold causes: the endpoint list is empty, no endpoint within $window ps of the hold limit"
}

# every scan hop of the last mode, with the hold cells between the launching register and SI
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc earliest {pin} {
  set times {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend times $value
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

set hops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
  set driver [driver_of [$scan_in getNet]]
  set count 0
  while {$driver ne "" && [string match hold* [[$driver getInst] getName]]} {
    incr count
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [driver_of [$iterm getNet]]
      }
    }
    set driver $next
  }
  if {$driver eq "" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} continue
  set capture [clock_pin_of $inst]
  set launch [clock_pin_of [$driver getInst]]
  if {$capture eq "" || $launch eq ""} continue
  set pin [get_pins "[$inst getName]/SI"]
  set slack [get_property $pin slack_min]
  set at_pin [earliest $pin]
  set at_driver [earliest [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  if {![string is double -strict $slack] || $at_pin eq "" || $at_driver eq ""} continue
  lappend hops [list [expr {[$capture getNet] eq [$launch getNet]}] $count $slack [expr {$slack - ($at_pin - $at_driver)}]]
}

# launch and capture clock pins, their branches and the class of each endpoint
proc class_of {start_kind end_kind end_name launch capture} {
  if {$start_kind eq "port"} {
    return "input ports"
  }
  if {$end_kind eq "port"} {
    return "output ports"
  }
  if {$start_kind eq "partition" || $end_kind eq "partition"} {
    return "partition boundary"
  }
  if {$start_kind eq "macro" || $end_kind eq "macro"} {
    return "macro clocks"
  }
  lassign $launch launch_chain launch_gated
  lassign $capture capture_chain capture_gated
  if {[string match */SI $end_name]} {
    if {[lindex $launch_chain 0] eq [lindex $capture_chain 0]} {
      return "scan, one leaf"
    }
    return "scan, different leaves"
  }
  if {$launch_gated && $capture_gated} {
    return "gated against gated"
  }
  if {$launch_gated || $capture_gated} {
    return "gated against free"
  }
  return "free against free"
}

set clock_pins {}
dict for {end_name row} $rows {
  lassign [owner $end_name] end_kind end_inst end_clock
  lassign [owner [dict get $row start]] start_kind start_inst start_clock
  set launch_pin ""
  if {$start_clock ne ""} {
    set launch_pin "[$start_inst getName]/[[$start_clock getMTerm] getName]"
  } elseif {$start_kind eq "port"} {
    set launch_pin [dict get $row reference]
  }
  set capture_pin ""
  if {$end_clock ne ""} {
    set capture_pin "[$end_inst getName]/[[$end_clock getMTerm] getName]"
  } elseif {$end_kind eq "port"} {
    set capture_pin [dict get $row reference]
  }
  set launch {{} 0}
  set capture {{} 0}
  set common ""
  if {$launch_pin ne "" && $capture_pin ne ""} {
    set launch [upstream [[$block findITerm $launch_pin] getNet]]
    set capture [upstream [[$block findITerm $capture_pin] getNet]]
    foreach net [lindex $launch 0] {
      if {[lsearch -exact [lindex $capture 0] $net] >= 0} {
        set common $net
        break
      }
    }
  }
  # the timer gives a port path no common path credit
  set divergence ""
  if {$common ne "" && $start_kind ne "port" && $end_kind ne "port"} {
    foreach iterm [$common getITerms] {
      if {[$iterm isOutputSignal]} {
        set divergence "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  dict set rows $end_name class [class_of $start_kind $end_kind $end_name $launch $capture]
  dict set rows $end_name launch_pin $launch_pin
  dict set rows $end_name capture_pin $capture_pin
  dict set rows $end_name divergence $divergence
  set leaves {}
  foreach side [list $launch $capture] {
    set net [lindex $side 0 0]
    lappend leaves [expr {$net eq "" ? "-" : [$net getName]}]
  }
  dict set rows $end_name leaves $leaves
  foreach pin [list $launch_pin $capture_pin $divergence] {
    if {$pin ne ""} {
      dict set clock_pins $pin {}
    }
  }
}

# one path of each class, with hold cells where the class has any
set examples {}
dict for {end_name row} $rows {
  set class [dict get $row class]
  set key [list [expr {[llength [dict get $row cells]] == 0}] [dict get $row slack]]
  if {![dict exists $examples $class] || [lindex $key 0] < [lindex [dict get $examples $class] 1 0] \
    || ([lindex $key 0] == [lindex [dict get $examples $class] 1 0] \
      && [lindex $key 1] < [lindex [dict get $examples $class] 1 1])} {
    dict set examples $class [list $end_name $key]
  }
}
set paths_file $::env(CAUSE_OUT).paths
file delete $paths_file
dict for {class example} $examples {
  set end_name [lindex $example 0]
  set target [get_pins -quiet $end_name]
  if {[llength $target] == 0} {
    set target [get_ports $end_name]
  }
  set channel [open $paths_file a]
  puts $channel "class $class"
  close $channel
  report_checks -path_delay min -to $target -format full_clock_expanded -digits 2 >> $paths_file
}

# clock arrivals with the constraints' derates, then without any
set derated {}
dict for {pin unused} $clock_pins {
  set object [get_pins $pin]
  dict set derated $pin [list [arrival $object min] [arrival $object max]]
}
unset_timing_derate
set nominal {}
dict for {pin unused} $clock_pins {
  set object [get_pins $pin]
  dict set nominal $pin [list [arrival $object min] [arrival $object max]]
}

proc value {table pin index} {
  if {$pin eq "" || ![dict exists $table $pin]} {
    return ""
  }
  return [lindex [dict get $table $pin] $index]
}

# skew as hold sees it, and the derate in it: early at the launch, late at the capture
proc derate_part {launch capture} {
  global derated nominal
  set values [list [value $nominal $launch 0] [value $derated $launch 0] [value $derated $capture 1] \
    [value $nominal $capture 1]]
  if {"" in $values} {
    return ""
  }
  lassign $values launch_nominal launch_early capture_late capture_nominal
  return [list [expr {$launch_nominal - $launch_early}] [expr {$capture_late - $capture_nominal}]]
}

set class_cells {}
set out [open $::env(CAUSE_OUT).endpoints.partial w]
puts $out "endpoint class mode slack native hold_cells skew crpr noncommon noncommon_derate launch_derate\
  capture_derate startpoint launch_leaf capture_leaf"
dict for {end_name row} $rows {
  set launch_pin [dict get $row launch_pin]
  set capture_pin [dict get $row capture_pin]
  set divergence [dict get $row divergence]
  set line [list $end_name [string map {" " _ "," ""} [dict get $row class]] [dict get $row mode] \
    [dict get $row slack] [expr {[dict get $row slack] - [dict get $row hold_delay]}] [llength [dict get $row cells]]]
  set parts [derate_part $launch_pin $capture_pin]
  if {$parts ne ""} {
    lassign $parts launch_derate capture_derate
    set skew [expr {[value $derated $capture_pin 1] - [value $derated $launch_pin 0]}]
    set noncommon [value $nominal $capture_pin 1]
    set noncommon_derate [expr {$launch_derate + $capture_derate}]
    set common [derate_part $divergence $divergence]
    if {$common ne ""} {
      set noncommon [expr {$noncommon - [value $nominal $divergence 1]}]
      set noncommon_derate [expr {$noncommon_derate - [lindex $common 0] - [lindex $common 1]}]
    }
    lappend line $skew [dict get $row crpr] $noncommon $noncommon_derate $launch_derate $capture_derate
  } else {
    lappend line - [dict get $row crpr] - - - -
  }
  lappend line [dict get $row start] {*}[dict get $row leaves]
  set formatted {}
  foreach field $line {
    lappend formatted [expr {[string is double -strict $field] && ![string is integer -strict $field] \
      ? [format %.2f $field] : $field}]
  }
  puts $out [join $formatted " "]
  foreach cell [dict get $row cells] {
    dict lappend class_cells [lindex $line 1] $cell
  }
}
close $out

# summary by class
proc percentile {values fraction} {
  set values [lsort -real $values]
  if {[llength $values] == 0} {
    return "-"
  }
  return [format %.1f [lindex $values [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]]]
}

set figures {}
set in [open $::env(CAUSE_OUT).endpoints.partial]
gets $in
while {[gets $in line] >= 0} {
  lassign $line end_name class mode slack native cells skew crpr noncommon noncommon_derate launch_derate capture_derate
  set net [expr {[string is double -strict $skew] ? $skew - $crpr : "-"}]
  dict lappend figures $class [list $slack $skew $crpr $net $noncommon $noncommon_derate $launch_derate $capture_derate]
}
close $in

set classes {scan_one_leaf scan_different_leaves input_ports output_ports partition_boundary macro_clocks
  gated_against_free free_against_free gated_against_gated}
set out [open $::env(CAUSE_OUT).txt.partial w]
puts $out "hold causes at $::env(CAUSE_CORNER), modes $::env(CAUSE_MODES), endpoints within $window ps"
puts $out [format "%-22s %6s %6s %11s %11s %11s %11s %11s %11s %11s %11s" class count cells slack skew crpr \
  "skew-crpr" noncommon "nc derate" "launch der" "capture der"]
foreach class $classes {
  set list [expr {[dict exists $figures $class] ? [dict get $figures $class] : {}}]
  set cells [llength [lsort -unique [expr {[dict exists $class_cells $class] ? [dict get $class_cells $class] : {}}]]]
  set columns {}
  foreach index {0 1 2 3 4 5 6 7} {
    set values {}
    foreach row $list {
      if {[string is double -strict [lindex $row $index]]} {
        lappend values [lindex $row $index]
      }
    }
    lappend columns "[percentile $values 0.5]/[percentile $values 0.9]"
  }
  puts $out [format "%-22s %6d %6d %11s %11s %11s %11s %11s %11s %11s %11s" $class [llength $list] $cells {*}$columns]
}
puts $out "figures are median/90th percentile in ps; cells are distinct hold cells on the worst path of each endpoint"

# scan hops of the whole layout
set hold_total 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_total
  }
}
puts $out "hold cells in the layout: $hold_total"
foreach same {1 0} {
  set count 0
  set natives {}
  set cells {0 0 0}
  foreach hop $hops {
    lassign $hop hop_same hop_cells hop_slack hop_native
    if {$hop_same != $same} continue
    incr count
    lappend natives $hop_native
    set bucket [expr {$hop_native < 0 ? 0 : ($hop_native < $margin ? 1 : 2)}]
    lset cells $bucket [expr {[lindex $cells $bucket] + $hop_cells}]
  }
  puts $out [format "scan hops, %s: %d hops, native slack p10 %s p50 %s, hold cells %d where native slack is\
    below 0, %d from 0 to %s ps, %d above" [expr {$same ? "one leaf" : "different leaves"}] $count \
    [percentile $natives 0.1] [percentile $natives 0.5] [lindex $cells 0] [lindex $cells 1] $margin [lindex $cells 2]]
}
close $out
file rename -force $::env(CAUSE_OUT).endpoints.partial $::env(CAUSE_OUT).endpoints
file rename -force $::env(CAUSE_OUT).txt.partial $::env(CAUSE_OUT).txt
puts "hold causes: [dict size $rows] endpoints, [llength $hops] scan hops, $::env(CAUSE_OUT).txt"
