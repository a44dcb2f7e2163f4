# scan chains of a netlist, traced from scan_out back to scan_in through the SI pins
# usage: tclsh scan_trace.tcl TOP "CLOCK..." OUT_DIR NETLIST...
proc fail {message} {
  puts stderr "scan trace: $message"
  exit 1
}

lassign $argv top clocks out_dir
set files [lrange $argv 3 end]
if {[llength $files] == 0} {
  fail "no netlist"
}

# bits of a connection, most significant first
proc bits {module expr} {
  set expr [string trim $expr]
  if {[string index $expr 0] eq "\{"} {
    set result {}
    foreach part [split [string range $expr 1 end-1] ,] {
      lappend result {*}[bits $module $part]
    }
    return $result
  }
  if {[regexp {^(\d+)'b([01xz]+)$} $expr -> width value]} {
    return [lrepeat $width const]
  }
  if {[regexp {^\\(\S+)$} $expr -> name]} {
    return [list $name]
  }
  if {[regexp {^([A-Za-z_][\w$]*)\[(\d+)\]$} $expr -> name index]} {
    return [list "$name\[$index\]"]
  }
  if {[regexp {^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$} $expr -> name msb lsb]} {
    return [bus_bits $name $msb $lsb]
  }
  if {[regexp {^[A-Za-z_][\w$]*$} $expr]} {
    if {[dict exists $::widths $module $expr]} {
      return [bus_bits $expr {*}[dict get $::widths $module $expr]]
    }
    return [list $expr]
  }
  fail "cannot read connection '$expr' in $module"
}

proc bus_bits {name msb lsb} {
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set result {}
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend result "$name\[$i\]"
  }
  return $result
}

# modules of every netlist
set modules {}
foreach file $files {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp {\mmodule\s+(\S+)\s*\([^;]*\);(.*)$} $chunk -> name body]} {
      fail "cannot read a module of $file"
    }
    dict set modules $name 1
    set statements($name) [split $body \;]
  }
}
if {![dict exists $modules $top]} {
  fail "no module $top in $files"
}

# ports and bus widths
foreach name [dict keys $modules] {
  set scan_cells($name) {}
  set inputs($name) {}
  foreach statement $statements($name) {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> kind msb lsb names]} {
      foreach net [split $names ,] {
        set net [string trim $net]
        if {$msb ne ""} {
          dict set ::widths $name $net [list $msb $lsb]
        }
        if {$kind eq "input"} {
          lappend inputs($name) $net
        }
        if {$kind in {input output}} {
          dict set ports $name $net $kind
        }
      }
    }
  }
}

# cells and the driver of each net
set cell_outputs {Y QN Q GCLK CON SN H L rd_out}
foreach name [dict keys $modules] {
  foreach statement $statements($name) {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(input|output|inout|wire)\M} $statement]} continue
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      foreach net [bits $name $left] source [bits $name $right] {
        dict set driver $name $net [list assign $source]
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance pins]} {
      fail "cannot read statement '[string range $statement 0 80]' in $name"
    }
    set instance [string trimleft $instance \\]
    set type($name,$instance) $cell
    foreach {-> pin expr} [regexp -all -inline {\.(\w+)\s*\(((?:[^()\\]|\\\S+)*)\)} $pins] {
      set connected [bits $name $expr]
      set width [llength $connected]
      set index [expr {$width - 1}]
      foreach net $connected {
        set port [expr {$width > 1 ? "$pin\[$index\]" : $pin}]
        incr index -1
        set pin_net($name,$instance,$port) $net
        if {[dict exists $modules $cell]} {
          set output [expr {[dict get $ports $cell [regsub {\[\d+\]$} $port {}]] eq "output"}]
        } else {
          set output [expr {$pin in $::cell_outputs}]
        }
        if {$output && $net ne "const"} {
          dict set driver $name $net [list $instance $port]
        }
      }
    }
    if {[info exists pin_net($name,$instance,SI)]} {
      lappend scan_cells($name) $instance
    }
  }
}

# scan cells in a module and every module below it
proc scan_total {module} {
  set total [llength $::scan_cells($module)]
  foreach key [array names ::type "$module,*"] {
    if {[dict exists $::modules $::type($key)]} {
      incr total [scan_total $::type($key)]
    }
  }
  return $total
}

proc input_net {module instance pin} {
  if {![info exists ::pin_net($module,$instance,$pin)]} {
    fail "$instance in $module has nothing on $pin"
  }
  return $::pin_net($module,$instance,$pin)
}

# follows one chain backwards; returns its input port, stages and inversions
proc trace {module output} {
  set net $output
  set stages 0
  set inversions 0
  set path {}
  while {1} {
    if {$net in $::inputs($module) || ([regexp {^(\w+)\[\d+\]$} $net -> bus] && $bus in $::inputs($module))} {
      return [list $net $stages $inversions $path]
    }
    if {$net eq "const"} {
      fail "chain $output of $module ends at a constant after $stages stages"
    }
    if {![dict exists $::driver $module $net]} {
      fail "chain $output of $module ends at undriven net $net after $stages stages"
    }
    lassign [dict get $::driver $module $net] instance pin
    if {$instance eq "assign"} {
      set net $pin
      continue
    }
    if {[info exists ::visited($module,$instance,$pin)]} {
      fail "chain $output of $module meets $instance/$pin a second time"
    }
    set ::visited($module,$instance,$pin) 1
    set cell $::type($module,$instance)
    if {[info exists ::pin_net($module,$instance,SI)] && $pin in {Q QN}} {
      incr stages
      incr inversions [expr {$pin eq "QN"}]
      set net [input_net $module $instance SI]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [input_net $module $instance A]
    } elseif {[regexp {^INV} $cell]} {
      incr inversions
      set net [input_net $module $instance A]
    } elseif {[dict exists $::modules $cell]} {
      if {![info exists ::traced($cell,$pin)]} {
        set ::traced($cell,$pin) [trace $cell $pin]
      }
      lassign $::traced($cell,$pin) inner inner_stages inner_inversions
      incr stages $inner_stages
      incr inversions $inner_inversions
      lappend path $instance
      set net [input_net $module $instance $inner]
    } else {
      fail "chain $output of $module passes $instance ($cell) at pin $pin"
    }
  }
}

# each scan_out bit back to the scan_in bit of the same index
if {![dict exists $widths $top scan_out]} {
  fail "$top has no scan_out bus"
}
lassign [dict get $widths $top scan_out] msb lsb
set chains [expr {abs($msb - $lsb) + 1}]
set lengths {}
set inverts {}
set covered 0
for {set c 0} {$c < $chains} {incr c} {
  lassign [trace $top "scan_out\[$c\]"] input stages inversions path
  if {$input ne "scan_in\[$c\]"} {
    fail "scan_out\[$c\] comes from $input"
  }
  lappend lengths $stages
  lappend inverts [expr {$inversions % 2}]
  incr covered $stages
  puts [format "chain %2d: %5d stages, %s%s" $c $stages \
    [expr {$inversions % 2 ? "inverting" : "true"}] [expr {[llength $path] ? ", through [join $path {, }]" : ""}]]
}
set total [scan_total $top]
if {$covered != $total} {
  fail "the chains hold $covered of the $total scan cells"
}
puts "scan trace: $chains chains hold all $total scan cells"

# the chains as the testbench sees them, and the design with its other inputs held at 0
file mkdir $out_dir
set channel [open $out_dir/scan_chains.sv w]
puts $channel "package scan_chains_pkg;"
puts $channel "  localparam int CHAINS = $chains;"
puts $channel "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "  localparam bit INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
puts $channel "endpackage"
puts $channel ""
puts $channel "module scan_design (input logic clock, input logic scan_en, input logic \[$chains-1:0\] scan_in, output logic \[$chains-1:0\] scan_out);"
set connections {}
foreach port $inputs($top) {
  if {$port in {scan_en scan_in}} {
    lappend connections ".$port\($port\)"
  } elseif {$port in $clocks} {
    lappend connections ".$port\(clock\)"
  } else {
    lappend connections ".$port\('0\)"
  }
}
foreach clock $clocks {
  if {$clock ni $inputs($top)} {
    fail "$top has no clock input $clock"
  }
}
lappend connections ".scan_out(scan_out)"
puts $channel "  $top u_design ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
