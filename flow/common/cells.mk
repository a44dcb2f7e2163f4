# cells barred from the flow: the kit's weak gates (x1p and xp drives), the flop that has no scan twin, and
# the scan flops and clock gates, which only the scan and clock gating steps place. The hold delay cells
# HB1xp67 to HB4xp67 are barred at placement, whose repairs are for setup and design rules, and free at the
# tree, global route and routed stages, which repair hold: one HB2xp67 gives about 30 ps at FF where a BUFx2
# gives about 12, so hold is met with a fraction of the cells.
FLOW_DONT_USE := A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
  *x1p*_ASAP7* SDF* ICG* DFFHQx4*
PLACE_DONT_USE := $(FLOW_DONT_USE) HB*xp*_ASAP7*
HOLD_DONT_USE := $(FLOW_DONT_USE)
