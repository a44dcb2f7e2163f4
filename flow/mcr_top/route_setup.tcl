# the spine carries every east-west wire on M4 and M6 alone, since M7 over the partitions runs north-south, so
# the upper layers keep less in reserve than the kit's quarter, where the cells' pins need none of it. M6 keeps
# the least, to draw the long spine wires up from M4, which the repairs crowd at the spine's east end.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M5 0.12
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10

# settings of the router's own are kept with the tools, and passed in by name
if {[info exists ::env(PNR_ROUTE_SETTINGS)] && $::env(PNR_ROUTE_SETTINGS) ne ""} {
  source $::env(PNR_ROUTE_SETTINGS)
}

# the repair after global routing has margins of its own
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
