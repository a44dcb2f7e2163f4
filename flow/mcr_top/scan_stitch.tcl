set block [ord::get_db_block]

# the clock port that reaches a register, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on clock net [$net getName]"
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$driver getName] ($master_name)"
    }
  }
}

proc centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# the top's own scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}

# a synchronizer's two stages stay together, first stage then second, so that no chain ends on a first stage
# and the first stage feeds only its own second stage
proc second_stage {first flops} {
  set prefix [string range $first 0 [string last .meta $first]]q
  foreach name $flops {
    if {$name eq $prefix || [string first "$prefix\$" $name] == 0} {
      return $name
    }
  }
  error "synchronizer stage $first has no second stage"
}
set paired {}
foreach name $flops {
  if {[regexp {\.meta(\$.*)?$} $name]} {
    dict set paired $name [second_stage $name $flops]
  }
}

# units of one register or one synchronizer, by clock
set units {core_clk {} hclk {}}
set seconds [dict values $paired]
foreach name $flops {
  if {$name in $seconds} continue
  set inst [$block findInst $name]
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni {core_clk hclk}} {
    error "$name is clocked from $clock"
  }
  set members [list $inst]
  if {[dict exists $paired $name]} {
    lappend members [$block findInst [dict get $paired $name]]
  }
  dict lappend units $clock [list {*}[centre $inst] $members]
}

# orders units in a serpentine over vertical strips, west to east or east to west
proc serpentine {units strip eastward} {
  set order {}
  set strips {}
  foreach unit $units {
    dict lappend strips [expr {int(floor([lindex $unit 0] / $strip))}] $unit
  }
  set keys [lsort -integer [dict keys $strips]]
  if {!$eastward} {
    set keys [lreverse $keys]
  }
  set upward 1
  foreach key $keys {
    set sorted [lsort -real -index 1 [dict get $strips $key]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}

# a chain runs from the end of its registers nearer its ports to the far end over the northern half, and
# back over the southern half, so that both ends lie near the ports
proc loop {units chain} {
  set box [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set xs [lmap unit $units {lindex $unit 0}]
  set outward [expr {[tcl::mathfunc::max {*}$xs] - $port_x > $port_x - [tcl::mathfunc::min {*}$xs]}]
  set by_height [lsort -real -index 1 $units]
  set half [expr {[llength $by_height] / 2}]
  set south [lrange $by_height 0 [expr {$half - 1}]]
  set north [lrange $by_height $half end]
  concat [serpentine $north 6.0 $outward] [serpentine $south 6.0 [expr {!$outward}]]
}

# the net that a port reaches, past a port buffer
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# joins the last register to a scan output, in place of the constant that the netlist ties to it
proc drive_port {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set driver [driver_of [$port getNet]]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set constant [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set constant [$port getNet]
    $port disconnect
    $port connect $net
  }

  # a tie cell left without loads goes too
  set tie [driver_of $constant]
  if {[llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0 && $tie ne ""} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $constant
  }
}

proc stitch {chain units} {
  set previous [port_net "scan_in\[$chain\]"]
  set count 0
  foreach unit $units {
    foreach inst [lindex $unit 2] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr count
    }
  }
  drive_port "scan_out\[$chain\]" $previous
  puts "scan chain $chain: $count registers"
}

# two core_clk chains split at the median x, one hclk chain
set core_units [lsort -real -index 0 [dict get $units core_clk]]
set half [expr {[llength $core_units] / 2}]
stitch 16 [loop [lrange $core_units 0 [expr {$half - 1}]] 16]
stitch 17 [loop [lrange $core_units $half end] 17]
stitch 18 [loop [dict get $units hclk] 18]
