# SLVT share of the standard cells in a DEF or netlist
# usage: tclsh slvt_share.tcl LIMIT_PCT FILE
proc fail {message} {
  puts stderr "slvt share: $message"
  exit 1
}

lassign $argv limit file
if {![file readable $file]} {
  fail "cannot read $file"
}
set channel [open $file]
set masters {}

if {[string match *.def $file]} {
  set declared -1
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} break
  }
  set statement ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^END COMPONENTS} $line]} break
    append statement " " $line
    if {![string match *\;* $line]} continue
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $statement -> master]} {
      fail "cannot read component '[string trim $statement]'"
    }
    lappend masters $master
    set statement ""
  }
  if {$declared != [llength $masters]} {
    fail "$file declares $declared components and lists [llength $masters]"
  }
} else {
  set text [read $channel]
  regsub -all {//[^\n]*} $text {} text
  foreach statement [split $text \;] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|input|output|inout|wire|assign|endmodule)\M} $statement]} continue
    if {![regexp {^(\S+)\s+\S+\s*\(} $statement -> master]} {
      fail "cannot read '[string range $statement 0 80]'"
    }
    lappend masters $master
  }
}
close $channel

# physical cells carry no logic and are left out, as are macros and partitions
set cells 0
set slvt 0
set other 0
foreach master $masters {
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> vt]} {
    incr other
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  incr slvt [expr {$vt eq "SL"}]
}
if {$cells == 0} {
  fail "no standard cell in $file"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt share: %d of %d standard cells, %.1f%% (limit %s%%), %d macros or partitions left out" \
  $slvt $cells $share $limit $other]
exit [expr {$share > $limit}]
