# the platform prices clock wires at 51 ohm/um, while the tree is routed on
# the upper layers, so the builder and the repairs after it use M5's figures
set_wire_rc -clock -layer $::env(PART_CLOCK_LAYER)
