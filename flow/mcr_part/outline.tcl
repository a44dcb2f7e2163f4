# core outline from the synthesized cells and macros at the target utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization $::env(PART_UTILIZATION)

set area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_height [expr {double([$master getHeight]) / $dbu}]
    incr macro_count
  }
}

# two columns of macros set the core height, and the width follows
set stack_height [expr {$macro_count / 2 * $macro_height}]
set core_width [expr {$area / $utilization / $stack_height}]

# 0.432 um is a whole number of sites and of M5 tracks, and the 2.16 um margin
# is a whole number of rows and of M4 tracks, so macro pins land on track
set step 0.432
set margin 2.16
set core_width [expr {ceil($core_width / $step) * $step}]
if {[info exists ::env(PART_CORE_WIDTH)]} {
  set core_width $::env(PART_CORE_WIDTH)
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$stack_height + 2 * $margin}]

# stacked macros stand two M4 tracks apart: abutted, the lowest pin of a
# macro lies 48 nm from the wide M4 obstruction of the macro below, which
# needs 72 nm, and apart, the two obstructions need 72 nm between them; the
# gaps come out of the north margin, so the outline stays as it was frozen
set gap $::env(PART_MACRO_GAP)
set row_height 0.27
set core_height [expr {$stack_height + ($macro_count / 2 - 1) * $gap}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]

# kept in the database for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area $area
odb::dbDoubleProperty_create $block floorplan_utilization $utilization

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: %.1f um2 of cells and macros, core %.3f x %.3f um, die %.3f x %.3f um" \
  $area $core_width $core_height $die_width $die_height]
