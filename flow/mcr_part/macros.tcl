# two columns of six macros, flush with the west and east core edges, pins
# facing inward, group macros at the south (port) end and banks above them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set columns {
  west {group_m0 group_m1 node_b0_lo node_b0_hi node_b1_lo node_b1_hi}
  east {group_m2 group_m3 node_b2_lo node_b2_hi node_b3_lo node_b3_hi}
}

# macros by the role in their instance name
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_(group_m\d|node_b\d_(?:lo|hi))(\.|/|$)} [$inst getName] -> role]} {
    error "macros: [$inst getName] has no place in the columns"
  }
  if {[dict exists $macros $role]} {
    error "macros: two instances for $role"
  }
  dict set macros $role $inst
}

# the kit's macros carry their pins on the west edge, so the west column is mirrored
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
dict for {side roles} $columns {
  set y $core_south
  foreach role $roles {
    if {![dict exists $macros $role]} {
      error "macros: no instance for $role"
    }
    set inst [dict get $macros $role]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {$side eq "west"} {
      place_macro -macro_name [$inst getName] -location [list $core_west $y] -orientation MY -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_east - $width}] $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height + $::env(PART_MACRO_GAP)}]
  }
}

# room for hold buffers in front of the macro pins: global placement keeps
# out, while repair and legalization may still use it
set depth $::env(PART_PIN_ROOM)
set keep_out $::env(MACRO_ROWS_HALO_X)
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set south [expr {double([$box yMin]) / $dbu}]
  set north [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set start [expr {double([$box xMax]) / $dbu + $keep_out}]
    create_blockage -region [list $start $south [expr {$start + $depth}] $north] -soft
  } else {
    set end [expr {double([$box xMin]) / $dbu - $keep_out}]
    create_blockage -region [list [expr {$end - $depth}] $south $end $north] -soft
  }
}
puts "macros: [dict size $macros] placed in two columns"
