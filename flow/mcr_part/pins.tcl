# every port on the south edge between the macro columns, west to east by interface
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set interfaces {
  {desc_valid desc_group desc_handle desc_tc desc_credit}
  {prog_valid prog_op prog_addr prog_wdata prog_done prog_rdata}
  {err_parity core_rst_n core_clk scan_en scan_in scan_out}
  {copy_credit copy_valid copy_data}
}

# ports by name, bus bits in rising order
set bits {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend bits $base [list $index $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}
set groups {}
set placed {}
foreach interface $interfaces {
  set group {}
  foreach base $interface {
    if {![dict exists $bits $base]} {
      error "pins: no port $base"
    }
    foreach bit [lsort -integer -index 0 [dict get $bits $base]] {
      lappend group [lindex $bit 1]
    }
    lappend placed $base
  }
  lappend groups $group
}
foreach base [dict keys $bits] {
  if {$base ni $placed} {
    error "pins: port $base belongs to no interface"
  }
}

# the span between the macro columns and their keep-outs
set macro_width 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    break
  }
}
set keep_out $::env(MACRO_ROWS_HALO_X)
set west [expr {double([$core xMin]) / $dbu + $macro_width + $keep_out}]
set east [expr {double([$core xMax]) / $dbu - $macro_width - $keep_out}]

# evenly spaced on M5 tracks, an empty slot between interfaces
set count [expr {[llength [join $groups]] + [llength $groups] - 1}]
set pitch [expr {($east - $west) / $count}]
set track 0.048
set offset 0.012
set slot 0.5
foreach group $groups {
  foreach name $group {
    set x [expr {$west + $slot * $pitch}]
    set x [expr {$offset + round(($x - $offset) / $track) * $track}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set slot [expr {$slot + 1}]
  }
  set slot [expr {$slot + 1}]
}
puts [format "pins: %d ports from x %.2f to %.2f um, pitch %.3f um" [llength [join $groups]] $west $east $pitch]
