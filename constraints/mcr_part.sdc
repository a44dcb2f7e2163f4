set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1111 shift 10000} $mode]

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macro has a typical view only, so it carries twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# test mode
# sign-off holds scan_en at its level in each mode; the flow leaves it free so
# that the shift paths get hold repair and scan_en gets a buffer tree
if {[info exists ::env(SIGNOFF_MODE)]} {
  set scan_level [dict get {func 0 shift 1} $mode]
  # scan_en is 0 in functional operation and 1 while the chains shift
  set_case_analysis $scan_level [get_ports scan_en]
}

# drivers and loads at the partition edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets: 60% of the period outside, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * $period}]

# reset
set_input_delay {*}$outside -max $budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# descriptor intake
set descriptor_in [get_ports {desc_valid desc_group[*] desc_handle[*] desc_tc[*]}]
set_input_delay {*}$outside -max $budget $descriptor_in
set_input_delay {*}$outside -min 0 $descriptor_in
set_output_delay {*}$outside -max $budget [get_ports desc_credit]
set_output_delay {*}$outside -min 0 [get_ports desc_credit]

# copy output
set copy_out [get_ports {copy_valid copy_data[*]}]
set_output_delay {*}$outside -max $budget $copy_out
set_output_delay {*}$outside -min 0 $copy_out
set_input_delay {*}$outside -max $budget [get_ports copy_credit]
set_input_delay {*}$outside -min 0 [get_ports copy_credit]

# table programming
set program_in [get_ports {prog_valid prog_op[*] prog_addr[*] prog_wdata[*]}]
set_input_delay {*}$outside -max $budget $program_in
set_input_delay {*}$outside -min 0 $program_in
set program_out [get_ports {prog_done prog_rdata[*]}]
set_output_delay {*}$outside -max $budget $program_out
set_output_delay {*}$outside -min 0 $program_out

# parity error
set_output_delay {*}$outside -max $budget [get_ports err_parity]
set_output_delay {*}$outside -min 0 [get_ports err_parity]

# scan
set scan_in_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
