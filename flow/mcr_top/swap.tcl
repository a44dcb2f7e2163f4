source [file dirname [info script]]/../common/scan_swap.tcl

# the swap makes new instances, so the crossing exceptions are read again to name them
read_sdc $::env(TOP_SDC)
