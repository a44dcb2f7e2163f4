# slack, skew and latency of a stage at both corners, into the stage's report
proc part_report {stage} {
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
  }
  set text ""
  foreach command {
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -max -digits 1}
    {report_tns -min -digits 1}
    {report_clock_skew -setup}
    {report_clock_skew -hold}
    {report_clock_latency}
  } {
    with_output_to_variable out $command
    append text "# $command\n" $out "\n"
  }
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach delay {max min} {
      set command [list report_checks -corner $corner -path_delay $delay -group_path_count 5 -format end -digits 1]
      with_output_to_variable out $command
      append text "# $command\n" $out "\n"
    }
    if {[llength $macro_pins]} {
      set command [list report_checks -corner $corner -path_delay min -to $macro_pins -format full_clock_expanded -digits 1]
      with_output_to_variable out $command
      append text "# hold at the macros, $corner\n" $out "\n"
    }
  }
  set file [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  puts $file $text
  close $file
  puts "part_report: $stage"
}
