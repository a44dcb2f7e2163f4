source $::env(PART_HOOKS)/report.tcl
part_report 5_1_grt
