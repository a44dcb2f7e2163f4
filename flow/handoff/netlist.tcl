source [file dirname [info script]]/load.tcl

# every instance with its supply pins, fill and taps included, for the chip's LVS
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)

# ports whose first or last register is a macro, so that the timing views'
# arcs of those ports rest on the macro's own view; clock pins are left out
set reach [open $::env(HANDOFF_REACH) w]
foreach port [all_inputs] {
  set masters {}
  foreach pin [get_fanout -from $port -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] && ![get_property $pin is_register_clock]} {
      dict incr masters [get_property [get_property $cell liberty_cell] name]
    }
  }
  dict for {master count} $masters {
    puts $reach [list [get_full_name $port] input $master $count]
  }
}
foreach port [all_outputs] {
  set masters {}
  foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
    if {[get_property $cell is_macro]} {
      dict incr masters [get_property [get_property $cell liberty_cell] name]
    }
  }
  dict for {master count} $masters {
    puts $reach [list [get_full_name $port] output $master $count]
  }
}
close $reach
