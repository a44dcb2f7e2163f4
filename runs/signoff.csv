name,figure,value
mcr_part,bench_copy_rate,0.998
mcr_part,bench_copy_rate_24,0.828
mcr_part,bench_copy_rate_63,0.337
mcr_part,bench_cycles,20350
mcr_part,bench_hop_cycles,4
mcr_part,cell_area_um2,4711.73
mcr_part,core_area_um2,10527.3
mcr_part,die_area_um2,16430.4
mcr_part,excepted_endpoints,0
mcr_part,exceptions,1
mcr_part,hold_slack_ns,0.014021
mcr_part,period_ns,1.111
mcr_part,power_mw,23.3727
mcr_part,setup_slack_ns,0.079153
mcr_part,synth_cells,21303
mcr_part,timed_endpoints,27088
mcr_part,wire_length_um,223719
