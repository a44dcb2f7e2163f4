source [file join [file dirname [info script]] geometry.tcl]

# spreads ports evenly over one stretch of an edge, in the order given (south to north, or west to east)
proc place_along {ports edge from to} {
  set block [ord::get_db_block]
  set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set step [expr {($to - $from) / double([llength $ports])}]
  set layer [expr {$edge eq "south" ? "M5" : "M4"}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ingress on the west edge, within the spine
set ingress [concat [bus ing_desc 0 95] ing_valid ing_credit]
place_along $ingress west [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}]

# egress links on the east edge, link 0 at the north end
set band [expr {($core_top - $core_bottom) / 8.0}]
for {set link 0} {$link < 8} {incr link} {
  set ports [concat [bus egr_data [expr {64 * $link}] [expr {64 * $link + 63}]] "egr_valid\[$link\]" "egr_credit\[$link\]"]
  set top [expr {$core_top - $link * $band}]
  place_along $ports east [expr {$top - $band + 1.0}] [expr {$top - 1.0}]
}

# bus slave on the south edge under the east column, with its clock and reset in the middle of the group
set bus_inputs [concat ahb_hsel [bus ahb_haddr 0 11] [bus ahb_htrans 0 1] ahb_hwrite [bus ahb_hsize 0 2] [bus ahb_hwdata 0 31] ahb_hready]
set bus_outputs [concat ahb_hreadyout ahb_hresp [bus ahb_hrdata 0 31]]
set bus_ports [concat $bus_inputs hclk hresetn $bus_outputs "scan_in\[18\]" "scan_out\[18\]"]
place_along $bus_ports south [expr {$east_left + 2.0}] [expr {$core_right - 2.0}]

# the chains of each partition column in the channel beside it, the clock, reset, scan enable and the top's
# core_clk chains in the middle channel
proc partition_chains {columns} {
  set ports {}
  foreach column $columns {
    foreach partition [list $column [expr {$column + 4}]] {
      lappend ports "scan_in\[[expr {2 * $partition}]\]" "scan_in\[[expr {2 * $partition + 1}]\]"
      lappend ports "scan_out\[[expr {2 * $partition}]\]" "scan_out\[[expr {2 * $partition + 1}]\]"
    }
  }
  return $ports
}
set middle [partition_chains 1]
set channels [list \
  [partition_chains 0] \
  [concat [lrange $middle 0 3] [bus scan_in 16 17] core_rst_n core_clk scan_en [bus scan_out 16 17] [lrange $middle 4 7]] \
  [partition_chains {2 3}]]
for {set index 0} {$index < 3} {incr index} {
  set channel_left [expr {$core_left + $index * $column_pitch + $part_width}]
  set channel_right [expr {$core_left + ($index + 1) * $column_pitch}]
  place_along [lindex $channels $index] south [expr {$channel_left + 1.0}] [expr {$channel_right - 1.0}]
}

# every port has its place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
