source [file dirname [info script]]/load.tcl

# every instance with its supply pins, fill and taps included, for the chip's LVS
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)

# ports whose first or last register is a macro, so that the timing views'
# arcs of those ports rest on the macro's own view
set reach [open $::env(HANDOFF_REACH) w]
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    if {$direction eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    set masters {}
    foreach cell $cells {
      if {[get_property $cell is_macro]} {
        dict incr masters [get_property [get_property $cell liberty_cell] name]
      }
    }
    dict for {master count} $masters {
      puts $reach [list [get_full_name $port] $direction $master $count]
    }
  }
}
close $reach
