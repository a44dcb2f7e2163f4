# scan chains reordered along the built clock tree, before hold repair
#
# A shift path from one register to the next needs no hold delay when both sit on one leaf of the tree,
# because their clock paths are common up to the leaf buffer. Each chain keeps its registers, its ports and
# its synchronizer pairs; its order becomes the tree's leaves in depth-first order, nearest branch first,
# and the registers of a leaf nearest first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the scan-in pins and scan-out port drivers that a net reaches, through plain buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[scan_flop $inst]} {
        if {$pin eq "SI"} {
          lappend found [list si $iterm]
        }
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set load_net [$output getNet]
            # a buffer that only drives the scan-out port is the chain's tail
            set ports [lmap bterm [$load_net getBTerms] {$bterm getName}]
            if {[llength [$load_net getITerms]] == 1 && [llength $ports] == 1 && [string match scan_out* [lindex $ports 0]]} {
              lappend found [list tail $iterm]
            } else {
              lappend nets $load_net
            }
          }
        }
      }
    }
  }
  return $found
}

# a chain from its scan-in port: registers in order, the net that feeds the first, and the pin or port that
# takes the last register's output
proc walk_chain {index} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$index\]"]
  if {$input eq "NULL"} {
    set input [$block findBTerm scan_in]
  }
  set head [$input getNet]
  set loads [scan_loads $head]
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "si"} {
    return {}
  }
  set first [lindex $loads 0 1]
  set head [$first getNet]
  set chain {}
  set inst [$first getInst]
  while {1} {
    lappend chain $inst
    if {[llength $chain] > 100000} {
      error "scan order: chain $index does not end"
    }
    set loads [scan_loads [[$inst findITerm QN] getNet]]
    set next [lsearch -all -inline -index 0 $loads si]
    set ends [concat [lsearch -all -inline -index 0 $loads port] [lsearch -all -inline -index 0 $loads tail]]
    if {[llength $next] == 1 && [llength $ends] == 0} {
      set inst [[lindex $next 0 1] getInst]
    } elseif {[llength $next] == 0 && [llength $ends] == 1} {
      return [list $chain $head [lindex $ends 0]]
    } else {
      error "scan order: [$inst getName] in chain $index reaches [llength $next] scan inputs and [llength $ends] scan outputs"
    }
  }
}

# the clock net above a tree cell or clock gate
proc parent_net {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    set input [$inst findITerm A]
  } else {
    return ""
  }
  if {[$input getNet] eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

# chains that start at a register of this level
set chains {}
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL" || ($index == 0 && [$block findBTerm scan_in] ne "NULL")} {
  set chain [walk_chain $index]
  if {[llength $chain]} {
    dict set chains $index $chain
  }
  incr index
}
if {[dict size $chains] == 0} {
  error "scan order: no chain starts at a register"
}

# leaves of the tree and their branches up to the roots
set leaf_units {}
set ::scan_children {}
set roots {}
set ::scan_sinks {}
dict for {index chain} $chains {
  foreach inst [lindex $chain 0] {
    set net [[$inst findITerm CLK] getNet]
    dict lappend ::scan_sinks [$net getName] [centre $inst]
    set child $net
    while {[set parent [parent_net $child]] ne ""} {
      if {[dict exists $::scan_children [$parent getName]] && [$child getName] in [dict get $::scan_children [$parent getName]]} {
        set child ""
        break
      }
      dict lappend ::scan_children [$parent getName] [$child getName]
      set child $parent
    }
    if {$child ne "" && [$child getName] ni $roots} {
      lappend roots [$child getName]
    }
  }
}

# a branch's position is the mean of the registers below it
proc position {net} {
  if {[dict exists $::scan_positions $net]} {
    return [dict get $::scan_positions $net]
  }
  set points {}
  if {[dict exists $::scan_sinks $net]} {
    lappend points {*}[dict get $::scan_sinks $net]
  }
  if {[dict exists $::scan_children $net]} {
    foreach child [dict get $::scan_children $net] {
      lappend points [position $child]
    }
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set result [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  dict set ::scan_positions $net $result
  return $result
}

# depth first, the nearest branch next; a net with registers of its own is a leaf
proc visit {net} {
  if {[dict exists $::scan_sinks $net]} {
    lappend ::scan_leaf_order $net
    set ::scan_cursor [position $net]
  }
  if {![dict exists $::scan_children $net]} return
  set remaining [dict get $::scan_children $net]
  while {[llength $remaining]} {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $remaining]} {incr i} {
      set d [distance $::scan_cursor [position [lindex $remaining $i]]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set next [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    visit $next
  }
}
set ::scan_positions {}
set ::scan_leaf_order {}
foreach root [lsort $roots] {
  set ::scan_cursor [position $root]
  visit $root
}
set ::scan_leaf_rank {}
set rank 0
foreach net $::scan_leaf_order {
  dict set ::scan_leaf_rank $net [incr rank]
}

# a synchronizer's first stage keeps its second stage right behind it
proc units_of {chain} {
  set units {}
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set inst [lindex $chain $i]
    set next [lindex $chain [expr {$i + 1}]]
    if {[regexp {^(.*)\.meta\$} [$inst getName] -> prefix] && $next ne "" && [string match "$prefix.q*" [$next getName]]} {
      lappend units [list $inst $next]
      incr i
    } elseif {[regexp {\.meta\$} [$inst getName]]} {
      error "scan order: synchronizer stage [$inst getName] is not followed by its second stage"
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc nearest {units point} {
  set best 0
  set best_distance Inf
  for {set i 0} {$i < [llength $units]} {incr i} {
    set d [distance $point [centre [lindex $units $i 0]]]
    if {$d < $best_distance} {
      set best $i
      set best_distance $d
    }
  }
  return $best
}

# where a chain's scan-in arrives and where its scan-out leaves
proc term_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return [centre [$term getInst]]
}
proc head_point {net} {
  foreach bterm [$net getBTerms] {
    return [term_point $bterm]
  }
  return [term_point [net_driver $net]]
}

# the registers nearest the chain's ports stay at its ends, so that the port paths stay short in every mode;
# between them, registers of each leaf nearest first, from where the chain stands
proc order_chain {chain head tail} {
  set units [units_of $chain]
  set index [nearest $units [term_point [lindex $tail 1]]]
  set last [lindex $units $index]
  set units [lreplace $units $index $index]
  set index [nearest $units [head_point $head]]
  set first [lindex $units $index]
  set units [lreplace $units $index $index]

  set by_leaf {}
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend by_leaf [dict get $::scan_leaf_rank [$leaf getName]] $unit
  }
  set order $first
  set cursor [centre [lindex $first end]]
  foreach rank [lsort -integer [dict keys $by_leaf]] {
    set remaining [dict get $by_leaf $rank]
    while {[llength $remaining]} {
      set best 0
      set best_distance Inf
      for {set i 0} {$i < [llength $remaining]} {incr i} {
        set d [distance $cursor [centre [lindex $remaining $i 0]]]
        if {$d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
      set unit [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      lappend order {*}$unit
      set cursor [centre [lindex $unit end]]
    }
  }
  return [concat $order $last]
}

proc leaf_changes {chain} {
  set count 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[[[lindex $chain $i] findITerm CLK] getNet] ne [[[lindex $chain [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# new links: each scan input to the register before it, the tail to the last register
dict for {index chain} $chains {
  lassign $chain registers head tail
  set order [order_chain $registers $head $tail]
  if {[llength $order] != [llength $registers]} {
    error "scan order: chain $index lost registers"
  }
  set before [leaf_changes $registers]
  set net $head
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [output_net [lindex $inst 0]]
  }
  lassign $tail kind term
  $term disconnect
  $term connect $net
  puts "scan order: chain $index, [llength $order] registers, leaf changes $before -> [leaf_changes $order]"
}
