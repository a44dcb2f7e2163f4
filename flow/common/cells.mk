# cells barred from every stage: the kit's weak gates (x1p and xp drives), the flop that has no scan twin,
# and the scan flops and clock gates, which only the scan and clock gating steps place. The hold delay cells
# HB1xp67 to HB4xp67 stay free at every stage, so that the tree, global route and routed repairs meet hold
# with a third of the cells that buffers need (one HB2xp67 gives about 30 ps at FF, a BUFx2 about 12).
FLOW_DONT_USE := A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
  *x1p*_ASAP7* SDF* ICG* DFFHQx4*
