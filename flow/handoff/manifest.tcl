lassign $argv level build source reach manifest
set files [lrange $argv 5 end]

foreach path $files {
  if {![file exists $path] || [file size $path] == 0} {
    puts stderr "hand-off of $level: [file tail $path] is missing or empty"
    exit 1
  }
}

# operating point of each corner, as its timing view states it
set conditions {}
foreach path $files {
  if {[regexp {_(ss|tt|ff)\.lib$} $path -> corner]} {
    set text [read [set file [open $path]] 4000]
    close $file
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts
    regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> degrees
    dict set conditions $corner "[string toupper $corner] ([format %.2f $volts] V, [format %g $degrees] C)"
  }
}

proc content {level name conditions} {
  switch -regexp -matchvar match -- $name {
    {\.gds$} {
      if {$level eq "mcr_top"} {
        return "layout stream with the eight partitions merged, memories as empty cells"
      }
      return "layout stream, memories as empty cells because the kit has no layout of them"
    }
    {\.odb$} { return "routed database of the layout tool, a schema that OpenROAD 26Q2 does not read" }
    {\.def$} { return "routed layout, DEF 5.8, the same as the database" }
    {_pg\.v$} { return "netlist with supply pins and every instance, fill and taps included, for LVS" }
    {\.v$} { return "netlist without fill, tap and other physical-only cells" }
    {\.spef$} { return "extracted parasitics, for every corner (one RC model)" }
    {\.lef$} { return "abstract with signal and supply pins" }
    {_(ss|tt|ff)\.lib$} {
      return "timing view at [dict get $conditions [lindex $match 1]]"
    }
    {_(func|shift)_(ss|tt|ff)\.sdc$} {
      return "constraints of mode [lindex $match 1], port budgets from the [string toupper [lindex $match 2]] clock arrivals"
    }
  }
  error "no description for $name"
}

set commit [exec git -C $source rev-parse HEAD]
set changes [exec git -C $source status --porcelain --untracked-files=no]
set state [expr {$changes eq "" ? "clean checkout" : "checkout with uncommitted changes"}]
set final [file join $build $level final.gds]
set stamp {%Y-%m-%d %H:%M UTC}

set out [open $manifest.partial w]
puts $out "Animas-MCR hand-off, $level"
puts $out ""
puts $out "commit     $commit ($state at [file normalize $source])"
puts $out "build      [file normalize $build]/$level ([file normalize $build/$level])"
puts $out "layout     final step finished [clock format [file mtime $final] -format $stamp -gmt 1]"
puts $out "hand-off   [clock format [clock seconds] -format $stamp -gmt 1]"
puts $out "units      ps and fF in the constraints, as in the kit's Liberty"
puts $out ""
puts $out [format "%-24s %10s  %-64s  %s" file bytes sha256 contents]
foreach path $files {
  set name [file tail $path]
  set sum [lindex [exec sha256sum $path] 0]
  puts $out [format "%-24s %10d  %-64s  %s" $name [file size $path] $sum [content $level $name $conditions]]
}

# figures that rest on the memory's typical-only view
set lines {}
set file [open $reach]
while {[gets $file line] >= 0} {
  lassign $line port direction master count
  lappend lines "$port ($direction, $count [expr {$count == 1 ? "pin" : "pins"}] of $master)"
}
close $file
puts $out ""
puts $out "Estimates"
puts $out ""
puts $out "fakeram7_128x64 has a typical Liberty view only, which is read at every corner with a 10% derate"
puts $out "in place of 5%. Every timing figure of a memory arc is therefore an estimate:"
if {$level eq "mcr_part"} {
  puts $out "- timing of the database under these constraints on paths into and out of the memories,"
  puts $out "  the hop's read path among them"
  puts $out "- in the timing views, the clock tree delays of core_clk, whose sinks include the memories'"
  puts $out "  clock pins, and the minimum period, which follows the worst path inside the partition"
} else {
  puts $out "- the partitions' timing views, which hold the estimates that the partition's list gives,"
  puts $out "  and every figure of the top that is timed through them"
  puts $out "- in the top's timing views, the clock tree delays, whose sinks include the partitions'"
  puts $out "  clock pins"
  puts $out "The partitions' timing views that the top was built and timed with are those of the"
  puts $out "partition's hand-off, with the same checksums."
}
puts $out ""
puts $out "Ports whose first or last register is a macro, clock pins aside:"
set text [expr {[llength $lines] ? [join $lines {, }] : {none}}]
while {[string length $text] > 96} {
  set cut [string last " " $text 96]
  puts $out "  [string range $text 0 [expr {$cut - 1}]]"
  set text [string range $text [expr {$cut + 1}] end]
}
puts $out "  $text"
close $out
file rename -force $manifest.partial $manifest
