source [file dirname [info script]]/../common/load_stage.tcl
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set report $::env(STAGE_REPORT)

# outline, partitions and channels
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $report.txt w]
set die [$block getDieArea]
puts $out [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
foreach name {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set edges($name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $name [$inst getOrient] {*}$edges($name)]
}
set channels {}
foreach {west east} {u_part0 u_part1 u_part1 u_part2 u_part2 u_part3 u_part4 u_part5 u_part5 u_part6 u_part6 u_part7} {
  lappend channels [format %.3f [expr {[lindex $edges($east) 0] - [lindex $edges($west) 2]}]]
}
puts $out "channels $channels um"
puts $out [format "spine %.3f um, east column %.3f um" \
  [expr {[lindex $edges(u_part0) 1] - [lindex $edges(u_part4) 3]}] \
  [expr {[[$block getCoreArea] xMax] / double($dbu) - [lindex $edges(u_part3) 2]}]]
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
}
puts $out "cells $cells, scan flops $flops"
close $out

# placed timing at the slow corner
if {$::env(STAGE_TIMING)} {
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report.setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.txt

  # paths between the top's own registers, and those into and out of the partitions
  set own [get_cells -filter "ref_name =~ SDFH*"]
  set partitions [get_cells u_part*]
  report_checks -path_delay max -from $own -to $own -path_group core_clk -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report.own.txt
  report_checks -path_delay max -to $partitions -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report.to_partitions.txt
  report_checks -path_delay max -from $partitions -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report.from_partitions.txt

  set summary [open $report.txt a]
  foreach group {core_clk hclk {path delay}} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 100000 -slack_max 0]
      set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
      if {![llength $worst]} continue
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      puts $summary [format "%-10s %s worst %.1f ps, %d failing endpoints, total %.1f ps" \
        $group $delay [get_property [lindex $worst 0] slack] [llength $paths] $total]
    }
  }
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt
}
