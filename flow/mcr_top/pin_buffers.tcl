# The first cell of each data input at the input's pin.
#
# Placement puts an input's first cell (its port buffer, or a delay cell that hold repair hung on the port's
# net) where its loads pull it, which can be tens of microns from the pin. The timing view that the hand-off
# writes carries the port's net as the pin's capacitance alone, while the database times the driver into the
# net's extracted RC, so the two read a long net's stage apart. With the first cell at the pin, the port's net
# is a few microns long, and the long wire lies inside the level, where both read it alike. Moving the cell
# adds no cell delay, where a new buffer would add its own to the ingress inputs, whose budget leaves no room
# in front of the capture flops. A port whose net has several loads gets a buffer at the pin instead.
#
# Runs after the last repair before the final global route, so that no later repair of the placed cells moves
# the cell from its pin; detailed placement then gives it a legal site next to the pin.

# ports whose nearest cell lies farther than this from the pin, pin centre to cell origin, in um
set pin_cell_distance 15.0
set pin_buffer_master BUFx4_ASAP7_75t_R

# the cell's origin at the pin, inside the core
proc place_at_pin {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
}

proc first_cells_at_pins {distance master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "pin cells: no cell $master_name"
  }
  # the clocks' ports lead into their trees, whose first buffers the tree builder placed
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {![llength $clock_ports]} {
    error "pin cells: no clock is defined"
  }
  set moved 0
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest <= $distance * $dbu} continue

    if {[llength $iterms] == 1} {
      place_at_pin [[lindex $iterms 0] getInst] $pin_x $pin_y
      incr moved
      continue
    }

    # a buffer takes every load of the port's net onto a net of its own
    set name [regsub -all {[][]} [$bterm getName] _]
    set inner [odb::dbNet_create $block pin_net_$name]
    if {$inner eq "NULL"} {
      error "pin cells: net pin_net_$name exists"
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master pin_buffer_$name]
    if {$buffer eq "NULL"} {
      error "pin cells: instance pin_buffer_$name exists"
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    place_at_pin $buffer $pin_x $pin_y
    incr added
  }
  if {$added} {
    global_connect
  }
  puts "pin cells: $moved inputs' first cells moved to their pins and $added inputs buffered there, of those\
    whose nearest cell lay over $distance um away; clock ports left out: [lsort $clock_ports]"
}

first_cells_at_pins $pin_cell_distance $pin_buffer_master
detailed_placement
check_placement
