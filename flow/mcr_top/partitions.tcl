source [file join [file dirname [info script]] geometry.tcl]

set partitions {}
foreach inst [$block getInsts] {
  if {[string match u_part* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}} {
  error "expected u_part0 to u_part7, found $partitions"
}

# the north row has its pins facing the spine at R0, the south row is mirrored to face it too
foreach name $partitions {
  set index [string range $name 6 end]
  set x [expr {$core_left + ($index % 4) * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus LOCKED
}

puts [format "partitions %.3f x %.3f um, channels %.3f um, spine %.3f um, east column %.3f um" \
  $part_width $part_height $channel $spine $east_column]

