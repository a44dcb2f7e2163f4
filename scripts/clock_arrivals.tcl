# late arrival of the rising clock edge at every register, macro, block and
# clock gate clock pin, at one corner; each corner needs a session of its own
set corner $::env(REPORT_CORNER)
set kit $::env(REPORT_KIT)
set inputs [concat $::env(REPORT_LIBS) $::env(REPORT_SPEF) $::env(REPORT_SDC)]
set database $::env(REPORT_DB)
if {$database ne ""} {
  lappend inputs $database
} else {
  lappend inputs {*}$::env(REPORT_NETLISTS) $::env(REPORT_BLOCK_SPEF)
}
foreach file $inputs {
  if {![file exists $file]} {
    error "clock report: missing $file"
  }
}

# libraries of the corner
foreach vt $::env(REPORT_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set libraries [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
    if {[llength $libraries] == 0} {
      error "clock report: no $group $vt library at $corner under $kit"
    }
    read_liberty [lindex $libraries 0]
  }
}
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}

# the routed level, or both levels' netlists with each block copy's own parasitics
set blocks {}
if {$database ne ""} {
  read_db $database
  read_spef $::env(REPORT_SPEF)
} else {
  foreach netlist $::env(REPORT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(REPORT_DESIGN)
  read_spef $::env(REPORT_SPEF)
  set blocks $::env(REPORT_BLOCKS)
  foreach block $blocks {
    read_spef -path $block $::env(REPORT_BLOCK_SPEF)
  }
}

# constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# the memory has a typical view only, so it takes twice the cell derate, as in the partition's constraints
set memory [get_lib_cells -quiet */fakeram7_128x64]
if {[llength $memory] > 0} {
  set_timing_derate -early 0.90 -cell_delay $memory
  set_timing_derate -late 1.10 -cell_delay $memory
}

proc arrival {clock pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
    error "clock report: clock $clock has no propagated arrival at [get_full_name $pin]"
  }
  return $value
}

# pins under a block copy are grouped by that copy
proc group_name {pin kind} {
  global blocks
  set top [lindex [split [get_full_name $pin] /] 0]
  if {$top in $blocks} {
    return "$top $kind"
  }
  return $kind
}

# registers, macros and blocks, by clock
set groups {}
set clocked {}
foreach clock $::env(REPORT_CLOCKS) {
  set found [get_clocks -quiet $clock]
  if {[llength $found] == 0} {
    error "clock report: the constraints define no clock $clock"
  }
  if {![get_property $found is_propagated]} {
    error "clock report: clock $clock is not propagated"
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_property $pin instance] liberty_cell]
    if {[get_property $cell is_memory]} {
      set kind macros
    } elseif {[get_property $cell is_macro]} {
      set kind partitions
    } else {
      set kind registers
    }
    dict set clocked [get_full_name $pin] 1
    dict lappend groups [list $clock [group_name $pin $kind]] [list [get_full_name $pin] [arrival $clock $pin]]
  }
}

# a register that no clock reaches has no arrival to report
set unclocked {}
set registers [all_registers -clock_pins]
foreach pin $registers {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  error "clock report: no propagated clock arrival at [llength $unclocked] of [llength $registers] register clock pins,\
    such as [lindex [lsort $unclocked] 0]"
}

# clock gates, by the clock at their clock pin
foreach cell [get_lib_cells *] {
  if {![get_property $cell is_clock_gate]} continue
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name == [get_property $cell name]" *] {
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0} {
        error "clock report: no clock reaches the clock gate pin [get_full_name $pin]"
      }
      foreach clock $clocks {
        set name [get_property $clock name]
        if {$name ni $::env(REPORT_CLOCKS)} continue
        dict lappend groups [list $name [group_name $pin {clock gates}]] [list [get_full_name $pin] [arrival $name $pin]]
      }
    }
  }
}

set out [open $::env(REPORT_OUT).partial w]
puts $out [list arrivals $corner]
foreach key [lsort [dict keys $groups]] {
  set pins [lsort -index 0 [dict get $groups $key]]
  puts $out [list group {*}$key [llength $pins]]
  foreach pin $pins {
    puts $out [list pin {*}$pin]
  }
}
puts $out end
close $out
file rename -force $::env(REPORT_OUT).partial $::env(REPORT_OUT)
puts "clock report: [dict size $groups] groups of clock pins at $corner"
