# scan chains stitched by location after the first global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.16 * $dbu)}]

# scan flops and their centers
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y]
}
set chain_count [llength [lsearch -all -regexp [lmap b [$block getBTerms] {$b getName}] {^scan_in(\[\d+\])?$}]]
if {$chain_count == 0 || [llength $flops] < 2 * $chain_count} {
  error "scan stitch: [llength $flops] flops for $chain_count chains"
}

# rows of bands, alternating in x, south to north or back
proc serpentine {flops band northward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$northward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# one strip of the core per chain, west to east; each chain runs north on
# its outer half and back south on its inner half, so it ends near its pins
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set strip [lrange $flops [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set first [lrange $strip 0 [expr {$half - 1}]]
  set second [lrange $strip $half end]
  if {$c >= $chain_count / 2} {
    lassign [list $second $first] first second
  }
  set order [concat [serpentine $first $band 1] [serpentine $second $band 0]]
  lappend chains [lmap flop $order {lindex $flop 0}]
}

# a chain never ends on the first stage of a synchronizer
proc first_stage {inst} {
  regexp {(^|[./])meta(\$|$)} [$inst getName]
}
set chains [lmap chain $chains {
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && [first_stage [lindex $chain $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan stitch: a chain of synchronizer stages alone"
  }
  concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}]

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# every scan output gets a buffer of its own, since the port buffers went in
# before the chains existed
lassign $::env(SCAN_OUT_BUFFER) buffer_cell buffer_in buffer_out
set buffer_master [[ord::get_db] findMaster $buffer_cell]

set stitched 0
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set input [$block findBTerm "scan_in\[$c\]"]
  set output [$block findBTerm "scan_out\[$c\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$c\]"]
    $input connect $net
  }
  foreach inst $chain {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [output_net $inst]
  }

  # the port keeps its net, which a tie held low until now; the tie goes,
  # because a net of the port's name with a driver of its own reads as a
  # second driver of the port once the layout is written out
  set port_net [$output getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$c\]"]
    $output connect $port_net
  }
  foreach tie [lmap iterm [$port_net getITerms] {$iterm getInst}] {
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
  [$buffer findITerm $buffer_in] connect $net
  [$buffer findITerm $buffer_out] connect $port_net
  set pin_box [$output getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + $band}]
  $buffer setPlacementStatus PLACED
  incr stitched [llength $chain]
  puts "scan stitch: chain $c holds [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

global_connect
puts "scan stitch: $stitched flops in $chain_count chains"
