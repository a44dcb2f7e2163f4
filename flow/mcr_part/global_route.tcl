# signals on M2 to M6, the clock tree from M4 up
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(PART_LAYER_ADJUSTMENT)

# the repair after global routing has margins of its own
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
