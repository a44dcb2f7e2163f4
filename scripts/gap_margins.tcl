# stage less sign-off slack on the endpoints near each limit, from the files of parasitic_gap.tcl
# usage: tclsh gap_margins.tcl DIRECTORY LEVEL...
lassign $argv directory
set levels [lrange $argv 1 end]

proc percentile {values fraction} {
  set values [lsort -real $values]
  return [format %+.1f [lindex $values [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]]]
}

puts [format "%-10s %-6s %-13s %8s %7s %7s" level check stage endpoints p95 p99]
foreach level $levels {
  foreach {corner check window} {FF hold 40 SS setup 150} {
    set file [file join $directory gap_${level}_$corner.txt]
    if {![file exists $file]} {
      error "gap margins: missing $file"
    }
    set in [open $file]
    gets $in header
    set gaps {placement {} global_route {} extracted {}}
    while {[gets $in line] >= 0} {
      lassign $line endpoint signoff placement global_route extracted
      if {$signoff >= $window} continue
      foreach stage {placement global_route extracted} {
        set slack [set $stage]
        if {$slack ne "NA"} {
          dict lappend gaps $stage [expr {$slack - $signoff}]
        }
      }
    }
    close $in
    dict for {stage values} $gaps {
      if {[llength $values] == 0} {
        error "gap margins: no endpoint of $file within $window ps of the $check limit"
      }
      puts [format "%-10s %-6s %-13s %8d %7s %7s" $level $check $stage [llength $values] \
        [percentile $values 0.95] [percentile $values 0.99]]
    }
  }
}
