set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# partition size from its abstract
set master [[$block findInst u_part0] getMaster]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]

# the column pitch is a whole number of sites and of M5 tracks, so that the partitions' pins, which lie on
# their own M5 tracks, fall on the top's tracks in every column
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set site_dbu [$site getWidth]
set track_dbu [[[ord::get_db_tech] findLayer M5] getPitch]
set column_grid [expr {$site_dbu * $track_dbu / [gcd $site_dbu $track_dbu] / double($dbu)}]
if {[$core xMin] % $track_dbu} {
  error "core edge at $core_left um is off the M5 tracks"
}

# two rows of four, flush with the core's north and south edges, so that no short rows lie outside them
set column_pitch [expr {round(($part_width + $::env(TOP_CHANNEL)) / $column_grid) * $column_grid}]
set channel [expr {$column_pitch - $part_width}]
set north_y [expr {$core_bottom + floor(($core_top - $part_height - $core_bottom) / $row_height + 1e-6) * $row_height}]
set south_y $core_bottom
set spine_bottom [expr {$south_y + $part_height}]
set spine_top $north_y
set spine [expr {$spine_top - $spine_bottom}]
set east_left [expr {$core_left + 3 * $column_pitch + $part_width}]
set east_column [expr {$core_right - $east_left}]

if {$channel > 12.0} {
  error "channel of $channel um is over 12 um"
}
if {$spine < 30.0 || $east_column < 80.0} {
  error "partitions of $part_width x $part_height um leave a spine of $spine um and an east column of $east_column um"
}
