# ports of a laid-out level by edge, with their layer and the span of their positions along the edge
# usage: PLATFORM_DIR=KIT PORT_LEFS="LEF..." PORT_DEF=DEF openroad -exit -no_init scripts/port_table.tcl
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach lef $::env(PORT_LEFS) {
  read_lef $lef
}
read_def $::env(PORT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the egress bits of one link go together, every other bus by its name
proc group_of {name} {
  if {[regexp {^egr_data\[(\d+)\]$} $name -> bit]} {
    return "link [expr {$bit / 64}]"
  }
  if {[regexp {^egr_(valid|credit)\[(\d+)\]$} $name -> kind link]} {
    return "link $link"
  }
  regsub {\[\d+\]$} $name {} base
  return $base
}

proc edge_of {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

# one record per port: group, edge, layer, position along the edge, direction
set records {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    error "port $name has no pin shape"
  }
  set box [lindex $boxes 0]
  set edge [edge_of $box]
  if {$edge in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  lappend records [list [group_of $name] $edge [[$box getTechLayer] getName] $position \
    [string tolower [$bterm getIoType]] $name]
}

# runs of one group on one edge and layer, split where neighbours stand more than this far apart
set split_um 20.0

set records [lsort -real -index 3 $records]

set runs {}
foreach record $records {
  lassign $record group edge layer position
  set key [list $group $edge $layer]
  if {[dict exists $runs $key]} {
    set run [lindex [dict get $runs $key] end]
    if {$position - [lindex $run end 3] <= $split_um} {
      dict set runs $key [lreplace [dict get $runs $key] end end [lappend run $record]]
      continue
    }
  }
  dict lappend runs $key [list $record]
}

# ports of a run, as bus ranges where they are bits
proc names {run} {
  set bits {}
  set plain {}
  foreach record $run {
    set name [lindex $record 5]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
    } else {
      lappend plain $name
    }
  }
  set result $plain
  dict for {base list} $bits {
    set list [lsort -integer $list]
    set ranges {}
    set first [lindex $list 0]
    set last $first
    foreach bit [lrange $list 1 end] {
      if {$bit == $last + 1} {
        set last $bit
        continue
      }
      lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
      set first $bit
      set last $bit
    }
    lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
    lappend result "$base\[[join [lreverse $ranges] ,]\]"
  }
  return [join $result " "]
}

puts [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "%-6s %-5s %5s %-7s %9s %9s  %s" edge layer ports dir from_um to_um ports]
set rows {}
dict for {key list} $runs {
  lassign $key group edge layer
  foreach run $list {
    set directions [lsort -unique [lmap record $run {lindex $record 4}]]
    set direction [expr {[llength $directions] == 1 ? [lindex $directions 0] : "both"}]
    lappend rows [list $edge $layer [llength $run] $direction [lindex $run 0 3] [lindex $run end 3] [names $run]]
  }
}
# by edge, then along it (lsort keeps the order of equal keys)
set edge_order {west north east south inside}
set rows [lsort -real -index 4 $rows]
set rows [lsort -integer -command {apply {{a b} {
  expr {[lsearch $::edge_order [lindex $a 0]] - [lsearch $::edge_order [lindex $b 0]]}
}}} $rows]
foreach row $rows {
  puts [format "%-6s %-5s %5d %-7s %9.3f %9.3f  %s" {*}$row]
}
