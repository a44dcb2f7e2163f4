# units are ps and fF, as in the kit's Liberty

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

if {$mode eq "shift"} {
  set core_period 10000
  set bus_period 10000
} else {
  set core_period 1111
  set bus_period 2500
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# scan enable is held in each sign-off mode. The flow leaves it free, so that the shift paths get hold repair,
# and drops its own paths there, because they only switch between the modes.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the partitions are timed by their abstract views, so they take the wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */mcr_part]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */mcr_part]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]

if {$mode eq "shift"} {
  set core_share [expr {0.4 * $core_period}]
  set bus_share [expr {0.4 * $bus_period}]
  set ingress_delay $core_share
  set egress_delay $core_share
  set bus_delay $bus_share
} else {
  set core_share [expr {0.5 * $core_period}]
  set bus_share [expr {0.5 * $bus_period}]
  set ingress_delay 722
  set egress_delay 500
  set bus_delay 1000
}

# ingress interface, west edge
set ingress_inputs [get_ports {ing_valid ing_desc[*]}]
set_input_delay {*}$core_outside -max $ingress_delay $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_delay [get_ports ing_credit]
set_output_delay {*}$core_outside -min 0 [get_ports ing_credit]

# egress links, east edge
set_input_delay {*}$core_outside -max $egress_delay [get_ports {egr_credit[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {egr_credit[*]}]
set egress_outputs [get_ports {egr_valid[*] egr_data[*]}]
set_output_delay {*}$core_outside -max $egress_delay $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# bus slave, south edge
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus_outside -max $bus_delay $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max $bus_delay $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# resets
set_input_delay {*}$core_outside -max $core_share [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$bus_outside -max $bus_share [get_ports hresetn]
set_input_delay {*}$bus_outside -min 0 [get_ports hresetn]

# scan, chains 0 to 17 on core_clk and chain 18 on hclk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $core_share [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $core_share [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$bus_outside -max $bus_share [get_ports {scan_in[18]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$bus_outside -max $bus_share [get_ports {scan_out[18]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[18]}]
set_input_delay {*}$core_outside -max $core_share [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# crossings between core_clk and hclk
# the request and the held data launched with it (index, write, data, table address and data) are read by the
# core only after the request has passed its two-stage synchronizer, and the response is read by the slave only
# after the acknowledge has. Their delay is bounded to one core_clk period and their hold check is dropped.
set bus_to_core [get_cells {u_ahb.request*}]
set core_to_bus [get_cells {u_control.acknowledge* u_control.core_in_reset* u_control.response_rdata* u_control.response_error*}]
set_max_delay $core_period -ignore_clock_latency -from $bus_to_core -to [get_clocks core_clk]
set_false_path -hold -from $bus_to_core -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from $core_to_bus -to [get_clocks hclk]
set_false_path -hold -from $core_to_bus -to [get_clocks hclk]
