# libraries of both corners, the macro's typical view in each
set kit $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $::env(STAGE_VT) {
    foreach library [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${tag}_nldm_*] {
      read_liberty -corner $corner $library
    }
  }
  foreach macro $::env(STAGE_MACROS) {
    read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
  }
}
read_db $::env(STAGE_DB)

# extracted parasitics for each corner before the constraints, whose port
# budgets count from the clock arrivals that the parasitics give
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# worst slack of each check at each corner, then the paths
set mode $::env(SIGNOFF_MODE)
set summary ""
set details ""
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    with_output_to_variable paths [list report_checks -corner $corner -path_delay $delay \
      -group_path_count 1000 -format end -digits 1]
    set worst ""
    set failing 0
    set total 0.0
    foreach {-> slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $paths] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
    }
    append summary [format "%-6s %-5s %-5s worst %8s ps  failing endpoints %5d  total %9.1f ps\n" \
      $mode $corner $check $worst $failing $total]
    with_output_to_variable paths [list report_checks -corner $corner -path_delay $delay \
      -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1]
    append details "# $check at $corner\n" $paths "\n"
  }
}

# clock tree and electrical limits
foreach command {
  {report_clock_skew -setup}
  {report_clock_skew -hold}
  {report_clock_latency}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  with_output_to_variable text $command
  append details "# $command\n" $text "\n"
}

set file [open $::env(STAGE_REPORT) w]
puts $file "mode $mode, extracted parasitics, propagated clocks, 1000 worst endpoints a check"
puts $file $summary
puts $file $details
close $file
