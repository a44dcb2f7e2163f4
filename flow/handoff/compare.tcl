lassign $argv part folder option
set cases [lrange $argv 3 end]

proc lines {path} {
  if {![file exists $path]} {
    puts "no result $path"
    exit 1
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

proc difference {a b} {
  if {$a eq "none" || $b eq "none"} {
    return [expr {$a eq $b ? 0.0 : "none"}]
  }
  expr {$b - $a}
}

set row "%-18s %-14s %9s %9s %9s %9s %6s %9s %9s %9s %9s %6s"
set labels {database no_credit uniform_derate view}

# worst setup and hold of the project's constraints and of the hand-off
# constraints read alone, on the same database and parasitics
if {$part eq "sdc"} {
  set tolerance $option
  puts [format "%-18s %10s %10s %7s %10s %10s %7s" case setup hand-off diff hold hand-off diff]
  set failed 0
  foreach case $cases {
    foreach read {project handoff} {
      foreach line [lines $folder/${case}_$read.txt] {
        if {[lindex $line 0] in {setup hold}} {
          dict set worst $read [lindex $line 0] [lindex $line 1]
        }
      }
    }
    set values [list $case]
    foreach check {setup hold} {
      set project [dict get $worst project $check]
      set handoff [dict get $worst handoff $check]
      set gap [difference $project $handoff]
      lappend values $project $handoff [format %.3f $gap]
      if {abs($gap) > $tolerance} {
        incr failed
      }
    }
    puts [format "%-18s %10s %10s %7s %10s %10s %7s" {*}$values]
  }
  if {$failed} {
    puts "hand-off constraints: $failed of [expr {2 * [llength $cases]}] worst slacks differ from the project's by more than $tolerance ps"
    exit 1
  }
  puts "hand-off constraints: every worst slack within $tolerance ps of the project's"
  exit 0
}

# port slack of the timing view against the database under the same budgets.
# The database is also timed without what a view cannot carry, first the credit
# for clock paths shared with the reference register, then the macros' own
# derate, and the view is held to that last figure.
if {$part eq "ports"} {
  set tolerance $option
  puts [format $row case ports setup "no credit" uniform view diff hold "no credit" uniform view diff]
  set largest 0.0
  set where ""
  set unmatched {}
  foreach case $cases {
    set slack {}
    foreach read {project view} {
      foreach line [lines $folder/${case}_$read.txt] {
        if {[lindex $line 0] eq "port"} {
          lassign $line -> port direction clock label setup hold
          dict set slack $port $label [list $setup $hold]
          dict set slack $port direction $direction
        }
      }
    }
    set groups {}
    dict for {port values} $slack {
      if {[llength [dict keys $values]] != [llength $labels] + 1} {
        lappend unmatched "$case $port: missing on one side"
        continue
      }
      regexp {^([a-z]+)} $port -> group
      set group "$group [dict get $values direction]"
      foreach index {0 1} check {setup hold} {
        foreach label $labels {
          set value [lindex [dict get $values $label] $index]
          set key [list $group $check $label]
          if {$value ne "none" && (![dict exists $groups {*}$key] || $value < [dict get $groups {*}$key])} {
            dict set groups {*}$key $value
          }
        }
        set gap [difference [lindex [dict get $values uniform_derate] $index] [lindex [dict get $values view] $index]]
        if {$gap eq "none"} {
          lappend unmatched "$case $port $check: timed on one side only"
        } elseif {abs($gap) > abs($largest)} {
          set largest $gap
          set where "$case $port $check"
        }
      }
    }
    dict for {group checks} $groups {
      set values [list $case $group]
      foreach check {setup hold} {
        set figures {}
        foreach label $labels {
          lappend figures [expr {[dict exists $checks $check $label] ? [dict get $checks $check $label] : "none"}]
        }
        set gap [difference [lindex $figures 2] [lindex $figures 3]]
        lappend values {*}$figures [expr {$gap eq "none" ? $gap : [format %.1f $gap]}]
      }
      puts [format $row {*}$values]
    }
  }
  puts "largest difference at a port between the view and the database without credit and with a uniform derate:\
    [format %.3f $largest] ps ($where)"
  foreach item $unmatched {
    puts "not compared: $item"
  }
  if {abs($largest) > $tolerance || [llength $unmatched]} {
    puts "timing views: [llength $unmatched] ports timed on one side only, largest difference\
      [format %.3f $largest] ps against $tolerance ps allowed"
    exit 1
  }
  puts "timing views: every port within $tolerance ps of the database"
  exit 0
}

# sign-off's own port figures beside the same ports in the database and the
# view, to be read and explained, since sign-off extracts the layout afresh
# and takes its port figures by its own method
if {$part eq "signoff"} {
  package require json
  set format "%-18s %-13s %-18s %10s %10s %10s"
  puts [format $format case check port sign-off database view]
  foreach case $cases {
    regexp {^(.+)_([a-z]+)_([a-z]+)$} $case -> level mode corner
    set report $option/$level/report.json
    if {![file exists $report]} {
      puts "no sign-off report $report"
      exit 1
    }
    set file [open $report]
    set items [dict get [json::json2dict [read $file]] checks slack items]
    close $file
    set slack {}
    foreach read {project view} {
      foreach line [lines $folder/${case}_$read.txt] {
        if {[lindex $line 0] eq "port" && [lindex $line 4] in {database view}} {
          dict set slack [lindex $line 1] [lindex $line 4] [lrange $line 5 6]
        }
      }
    }
    foreach item $items {
      set name [dict get $item name]
      if {$name ni [lmap check {setup hold output_setup output_hold} {string cat $check/$mode/[string toupper $corner]}]} continue
      if {![regexp {^(-?[0-9.]+) ns .*, (\S+) to (\S+)$} [dict get $item text] -> figure from to]} {
        puts "unread sign-off item $name: [dict get $item text]"
        exit 1
      }
      set check [lindex [split $name /] 0]
      set port [expr {[string match output_* $check] ? $to : $from}]
      set index [expr {[string match *hold $check] ? 1 : 0}]
      if {![dict exists $slack $port]} {
        puts [format $format $case $check "inside" [format %.1f [expr {$figure * 1000}]] "" ""]
        continue
      }
      puts [format $format $case $check $port [format %.1f [expr {$figure * 1000}]] \
        [lindex [dict get $slack $port database] $index] [lindex [dict get $slack $port view] $index]]
    }
  }
  exit 0
}

puts "unknown part $part"
exit 1
