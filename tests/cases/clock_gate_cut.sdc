# the partition's constraints with the clock gate of one group table macro cut
source [file join [file dirname [info script]] .. .. constraints mcr_part.sdc]
set_disable_timing [get_cells u_group_m0.u_clock_gate.u_icg]
