# tables of a level from the lists that stage_cells.tcl and clock_arrivals.tcl write
# usage: tclsh clock_report.tcl LEVEL LISTS STAGES CORNERS TIMINGS OUTPUT
proc fail {message} {
  puts stderr "clock report: $message"
  exit 1
}

if {[llength $argv] != 6} {
  fail "usage: clock_report.tcl LEVEL LISTS STAGES CORNERS TIMINGS OUTPUT"
}
lassign $argv level folder stages corners timings output

proc open_list {file} {
  if {![file readable $file]} {
    fail "missing $file"
  }
  return [open $file]
}

proc unparsed {file number line} {
  fail "unparsed line $number of $file: [string range $line 0 119]"
}

# a stage list: stage DATABASE, then cell NAME MASTER ROLE, then end COUNT
proc read_cells {file} {
  set channel [open_list $file]
  set cells {}
  set database ""
  set ended 0
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {$ended || [catch {llength $line} size]} {
      unparsed $file $number $line
    }
    set word [lindex $line 0]
    if {$number == 1} {
      if {$word ne "stage" || $size != 2} {
        unparsed $file $number $line
      }
      set database [lindex $line 1]
    } elseif {$word eq "cell" && $size == 4} {
      dict set cells [lindex $line 1] [lrange $line 2 3]
    } elseif {$word eq "end" && $size == 2 && [lindex $line 1] == [dict size $cells]} {
      set ended 1
    } else {
      unparsed $file $number $line
    }
  }
  close $channel
  if {!$ended} {
    fail "$file ends before its end line"
  }
  return [list $database $cells]
}

# an arrival list: arrivals CORNER, then group CLOCK PINS COUNT with one pin NAME VALUE line a pin, then end
proc read_arrivals {file corner} {
  set channel [open_list $file]
  set groups {}
  set key ""
  set expected 0
  set ended 0
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {$ended || [catch {llength $line} size]} {
      unparsed $file $number $line
    }
    set word [lindex $line 0]
    if {$number == 1} {
      if {$line ne [list arrivals $corner]} {
        unparsed $file $number $line
      }
    } elseif {$word eq "group" && $size == 4 && $expected == 0 && [string is integer -strict [lindex $line 3]]} {
      set key [lrange $line 1 2]
      set expected [lindex $line 3]
      if {$expected == 0 || [dict exists $groups $key]} {
        unparsed $file $number $line
      }
      dict set groups $key {}
    } elseif {$word eq "pin" && $size == 3 && $expected > 0 && [string is double -strict [lindex $line 2]]} {
      dict lappend groups $key [lindex $line 2]
      incr expected -1
    } elseif {$line eq "end" && $expected == 0} {
      set ended 1
    } else {
      unparsed $file $number $line
    }
  }
  close $channel
  if {!$ended} {
    fail "$file ends before its end line"
  }
  return $groups
}

proc commas {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,} value
  return $value
}

# a plain text table: text columns to the left, numbers to the right
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set lines {}
  foreach row [linsert $rows 0 $header] {
    set column 0
    set fields {}
    foreach cell $row {
      set width [lindex $widths $column]
      if {[regexp {^[-+]?[0-9][0-9,.]*$} $cell]} {
        lappend fields [format "%${width}s" $cell]
      } else {
        lappend fields [format "%-${width}s" $cell]
      }
      incr column
    }
    lappend lines "  [string trimright [join $fields {  }]]"
  }
  return [join $lines \n]
}

# rules for added cells, first match wins
set rules {
  physical           {name FILLER_*, TAP_* or PHY_*}
  {clock tree}       {name clkbuf*, clkinv*, clkload*, delaybuf* or *_clock_tap_* (the partition taps), and a buffer or inverter on the clock network traced from the clock ports}
  hold               {name hold*}
  {clock repair}     {a name of the next two rules, and on the clock network}
  {setup and design} {name rebuffer*, split*, clone*, gate_clone*, remap*, load_slew*, max_cap*, max_length*, fanout* or wire*}
  {port buffers}     {name input*, output* or scan_out_buffer*}
  {tie cells}        {cell type TIEHI* or TIELO*}
}
set tree_prefixes {clkbuf clkinv clkload delaybuf}
set repair_prefixes {rebuffer split gate_clone clone remap load_slew max_cap max_length fanout wire}
set port_prefixes {input output scan_out_buffer}

proc prefix_of {name prefixes} {
  foreach prefix $prefixes {
    if {[string match $prefix* $name]} {
      return $prefix
    }
  }
  return ""
}

proc classify {name master role} {
  global tree_prefixes repair_prefixes port_prefixes
  set prefix [prefix_of $name {FILLER_ TAP_ PHY_}]
  if {$prefix ne ""} {
    return [list physical $prefix]
  }
  set prefix [prefix_of $name $tree_prefixes]
  if {$prefix eq "" && [string match *_clock_tap_* $name]} {
    set prefix clock_tap
  }
  if {$prefix ne ""} {
    if {$role ni {buffer inverter}} {
      fail "clock tree cell $name ($master) is not a buffer or inverter on the clock network"
    }
    return [list {clock tree} $prefix]
  }
  set prefix [prefix_of $name hold]
  if {$prefix ne ""} {
    return [list hold $prefix]
  }
  foreach {group prefixes} [list {setup and design} $repair_prefixes {port buffers} $port_prefixes] {
    set prefix [prefix_of $name $prefixes]
    if {$prefix eq ""} continue
    if {$role ne "-"} {
      return [list {clock repair} $prefix]
    }
    return [list $group $prefix]
  }
  set prefix [prefix_of $master {TIEHI TIELO}]
  if {$prefix ne ""} {
    return [list {tie cells} $prefix]
  }
  fail "no rule classifies the added cell $name ($master)"
}

# stage lists, each against every earlier stage
set lists {}
foreach stage $stages {
  dict set lists $stage [read_cells $folder/$stage.cells]
}
set earlier {}
foreach stage $stages {
  set cells [lindex [dict get $lists $stage] 1]
  foreach before $earlier {
    set old [lindex [dict get $lists $before] 1]
    set missing 0
    dict for {name value} $old {
      if {![dict exists $cells $name]} {
        incr missing
      }
    }
    if {2 * $missing > [dict size $old]} {
      fail "stage $stage lacks $missing of the [dict size $old] cells of stage $before: the stages are out of order or from different builds"
    }
  }
  lappend earlier $stage
}

# added, removed and resized against the stage before
set later [lrange $stages 1 end]
set counts {}
set changes {}
set previous [lindex $stages 0]
foreach stage $later {
  set old [lindex [dict get $lists $previous] 1]
  set cells [lindex [dict get $lists $stage] 1]
  foreach change {added removed resized} {
    dict set changes [list $change $stage] 0
  }
  dict for {name value} $cells {
    lassign $value master role
    if {[dict exists $old $name]} {
      if {[lindex [dict get $old $name] 0] ne $master} {
        dict incr changes [list resized $stage]
      }
      continue
    }
    lassign [classify $name $master $role] group prefix
    dict incr counts [list prefix $group $prefix $stage]
    dict incr counts [list type $group $master $stage]
    dict incr changes [list added $stage]
  }
  dict for {name value} $old {
    if {![dict exists $cells $name]} {
      dict incr changes [list removed $stage]
    }
  }
  set previous $stage
}

set text {}
set csv [list "level,table,group,item,column,value"]
lappend text $level [string repeat = [string length $level]] ""

# stage databases
set rows {}
foreach stage $stages {
  lassign [dict get $lists $stage] database cells
  lappend rows [list $stage [commas [dict size $cells]] $database]
  lappend csv "$level,cells,,$stage,count,[dict size $cells]"
}
lappend text "Stage databases, in order" [table {stage cells database} $rows] ""

# added cells by rule, with name prefix and with cell type, then the changes of each stage
foreach change {added removed resized} {
  foreach stage $later {
    lappend csv "$level,$change,,,$stage,[dict get $changes [list $change $stage]]"
  }
}
foreach {kind heading} {prefix {name prefix} type {cell type}} {
  set rows {}
  foreach {group rule} $rules {
    set items {}
    foreach entry [dict keys $counts] {
      if {[lrange $entry 0 1] eq [list $kind $group]} {
        lappend items [lindex $entry 2]
      }
    }
    foreach item [lsort -unique $items] {
      set row [list $group $item]
      set total 0
      foreach stage $later {
        set count 0
        if {[dict exists $counts [list $kind $group $item $stage]]} {
          set count [dict get $counts [list $kind $group $item $stage]]
        }
        lappend row [commas $count]
        incr total $count
        lappend csv "$level,added_$kind,$group,$item,$stage,$count"
      }
      lappend rows [lappend row [commas $total]]
    }
  }
  foreach {change label} {added {all added} removed removed resized resized} {
    set row [list $label ""]
    set total 0
    foreach stage $later {
      set count [dict get $changes [list $change $stage]]
      lappend row [commas $count]
      incr total $count
    }
    lappend rows [lappend row [commas $total]]
  }
  lappend text "Cells added, by rule and $heading" [table [concat rule [list $heading] $later total] $rows] ""
}

set rows {}
foreach {group rule} $rules {
  lappend rows [list $group $rule]
}
lappend text "Rules, first match wins" [table {rule {matches a cell that a stage added}} $rows] ""

# clock network of the last stage
set final [lindex $stages end]
set network {}
dict for {name value} [lindex [dict get $lists $final] 1] {
  lassign $value master role
  if {$role ne "-"} {
    dict incr network [list $role $master]
  }
}
if {[dict size $network] == 0} {
  fail "stage $final has no clock network"
}
set rows {}
foreach role {buffer inverter gate logic} {
  set total 0
  foreach entry [lsort [dict keys $network]] {
    if {[lindex $entry 0] ne $role} continue
    set count [dict get $network $entry]
    lappend rows [list $role [lindex $entry 1] [commas $count]]
    lappend csv "$level,network,$role,[lindex $entry 1],$final,$count"
    incr total $count
  }
  if {$total > 0} {
    lappend rows [list "$role total" "" [commas $total]]
  }
}
lappend text "Clock network of stage $final, traced from the clock ports" [table {role {cell type} cells} $rows] ""

# clock arrival statistics; percentiles take the nearest rank
proc statistics {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set first [lindex $values [expr {max(0, int(ceil(0.01 * $count)) - 1)}]]
  set last [lindex $values [expr {int(ceil(0.99 * $count)) - 1}]]
  return [list $count $low $mean $high [expr {$high - $low}] $first $last [expr {$last - $first}]]
}

set measures {pins min mean max skew p1 p99 spread}
set rows {}
foreach timing $timings {
  set readings {}
  foreach corner $corners {
    dict set readings $corner [read_arrivals $folder/${timing}_$corner.arrivals $corner]
  }
  set keys [dict keys [dict get $readings [lindex $corners 0]]]
  foreach corner $corners {
    if {[lsort [dict keys [dict get $readings $corner]]] ne [lsort $keys]} {
      fail "${timing}_$corner.arrivals holds other groups of clock pins than ${timing}_[lindex $corners 0].arrivals"
    }
  }
  foreach key [lsort -dictionary $keys] {
    lassign $key clock group
    foreach corner $corners {
      set figures [statistics [dict get $readings $corner $key]]
      set row [list $timing $clock $group $corner [commas [lindex $figures 0]]]
      foreach measure $measures figure $figures {
        if {$measure ne "pins"} {
          set figure [format %.1f $figure]
          lappend row $figure
        }
        lappend csv "$level,arrival,$timing $clock $group,$corner,$measure,$figure"
      }
      lappend rows $row
    }
  }
}
lappend text "Clock arrival at the clock pins, late rising edge, ps" \
  [table [concat timing clock group corner $measures] $rows] ""

set out [open $output.txt w]
puts -nonewline $out [join $text \n]
close $out
set out [open $output.csv w]
puts $out [join $csv \n]
close $out
