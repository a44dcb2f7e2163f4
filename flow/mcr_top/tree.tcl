# the kit estimates clock wires at 51 ohm/um, well above the M5 and M6 that the tree runs on
set_wire_rc -clock -layer M5
