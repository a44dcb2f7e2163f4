# the placed partition against its floorplan and scan targets
source [file dirname [info script]]/../flow/common/load_stage.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# flow settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
result [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M6"}] \
  "signal layers M2 to M6 in the flow settings"

# utilization at the floorplan, from the area recorded when the outline was made;
# a frozen core is held to the figure of the netlist that last changed after the freeze
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set recorded [odb::dbDoubleProperty_find $block floorplan_cell_area]
set outline_target [[odb::dbDoubleProperty_find $block floorplan_utilization] getValue]
set target [dict get [dict merge [dict create PART_FLOORPLAN_UTILIZATION $outline_target] $settings] \
  PART_FLOORPLAN_UTILIZATION]
set floorplan [expr {[$recorded getValue] / $core_area}]
result [expr {abs($floorplan - $target) < 0.01}] \
  [format "utilization at the floorplan %.1f%% (target %.1f%%, outline made at %.0f%%)" \
    [expr {100 * $floorplan}] [expr {100 * $target}] [expr {100 * $outline_target}]]

# cells now, and their threshold shares
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "note: placed utilization %.1f%% of a core of %.3f x %.3f um" \
  [expr {100 * $area / $core_area}] [um [$core dx]] [um [$core dy]]]
result [expr {$slvt <= 0.35 * $cells}] [format "SLVT %d of %d cells (%.1f%%, at most 35%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# macros: two columns flush with the core edges, pins inward, group macros
# at the south end, the two macros of a bank adjacent
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {u_(group_m\d|node_b\d_(?:lo|hi))} [$inst getName] -> role
  dict set macros $role $inst
}
result [expr {[dict size $macros] == 12}] "12 macros found by role"
set height [[[lindex [dict values $macros] 0] getMaster] getHeight]
dict for {side roles} {
  west {group_m0 group_m1 node_b0_lo node_b0_hi node_b1_lo node_b1_hi}
  east {group_m2 group_m3 node_b2_lo node_b2_hi node_b3_lo node_b3_hi}
} {
  set slot 0
  foreach role $roles {
    set inst [dict get $macros $role]
    set box [$inst getBBox]
    if {$side eq "west"} {
      set flush [expr {[$box xMin] == [$core xMin]}]
      set orient MY
    } else {
      set flush [expr {[$box xMax] == [$core xMax]}]
      set orient R0
    }
    set y [expr {[$core yMin] + $slot * ($height + round([dict get $settings PART_MACRO_GAP] * $dbu))}]
    result [expr {$flush && [$inst getOrient] eq $orient && [$box yMin] == $y}] \
      "$role at the $side edge, slot $slot from the south, [$inst getOrient] (wanted $orient)"
    incr slot
  }
}

# keep-outs: no row within the halo of a macro, and room in front of each pin edge
set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set crowded 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst [dict values $macros] {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      incr crowded
    }
  }
}
result [expr {$crowded == 0}] "no row within [um $halo] um of a macro ($crowded found)"
set fronted 0
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $halo : [$box xMin] - $halo}]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area yMin] == [$box yMin] && ([$area xMin] == $pin_x || [$area xMax] == $pin_x)} {
      incr fronted
      break
    }
  }
}
result [expr {$fronted == 12}] "room for hold buffers in front of $fronted of 12 macros"

# ports: all on the south edge on M5, west to east by interface
set interfaces {
  {desc_valid desc_group desc_handle desc_tc desc_credit}
  {prog_valid prog_op prog_addr prog_wdata prog_done prog_rdata}
  {err_parity core_rst_n core_clk scan_en scan_in scan_out}
  {copy_credit copy_valid copy_data}
}
set off_edge 0
set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regexp {^(\w+)} $name -> base
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne "M5"} {
        incr off_edge
      }
      set x [$box xMin]
      for {set group 0} {$group < [llength $interfaces]} {incr group} {
        if {$base in [lindex $interfaces $group]} break
      }
      dict lappend spans $group $x
    }
  }
}
result [expr {$off_edge == 0}] "every port on M5 at the south edge ($off_edge elsewhere)"
set ordered 1
for {set group 1} {$group < [llength $interfaces]} {incr group} {
  set before [tcl::mathfunc::max {*}[dict get $spans [expr {$group - 1}]]]
  set after [tcl::mathfunc::min {*}[dict get $spans $group]]
  if {$before >= $after} {
    set ordered 0
  }
}
result $ordered "ports grouped west to east by interface"

# supply: straps on M5 and M6 only, pins on M6
set layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      # pdngen adds patches of M3 for spacing around its vias
      if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set layers pin_[[$box getTechLayer] getName] 1
      }
    }
  }
}
set layers [lsort [dict keys $layers]]
result [expr {$layers eq {M1 M2 M5 M6 pin_M6}}] "supply on M1, M2, M5 and M6 with pins on M6 ($layers)"

# scan chains: from each scan_in through the SI pins, past buffers, to its scan_out
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$term getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set in_chains 0
set chain 0
while {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$input getNet]
  set length 0
  set last ""
  set ended ""
  while {$net ne "NULL"} {
    set next {}
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        set ended [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] != 1} break
    set last [lindex $next 0]
    incr length
    set net [[$last findITerm QN] getNet]
  }
  set first_stage [regexp {(^|[./])meta(\$|$)} [expr {$last eq "" ? "" : [$last getName]}]]
  result [expr {$ended eq "scan_out\[$chain\]" && !$first_stage}] \
    "chain $chain: $length flops from scan_in\[$chain\] to $ended, last [expr {$last eq "" ? "none" : [$last getName]}]"
  incr in_chains $length
  incr chain
}
result [expr {$chain == 2 && $in_chains == $scan_flops}] "$in_chains of $scan_flops scan flops in $chain chains"

if {$failures} {
  error "floorplan check: $failures failed"
}
puts "floorplan check: all passed"
