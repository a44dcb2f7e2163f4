name,figure,value
mcr_part,bench_copy_rate,0.998
mcr_part,bench_copy_rate_24,0.72
mcr_part,bench_copy_rate_63,0.288
mcr_part,bench_copy_rate_mix,1
mcr_part,bench_cycles,20348
mcr_part,bench_hop_cycles,4
mcr_part,cell_area_um2,5174.25
mcr_part,core_area_um2,10527.3
mcr_part,die_area_um2,16430.4
mcr_part,excepted_endpoints,0
mcr_part,exceptions,1
mcr_part,hold_slack_ns,0.016119
mcr_part,period_ns,1.111
mcr_part,power_mw,23.5734
mcr_part,setup_slack_ns,0.112145
mcr_part,synth_cells,22945
mcr_part,timed_endpoints,33444
mcr_part,wire_length_um,243437
mcr_top,bench_copy_rate,0.998
mcr_top,bench_copy_rate_24,0.72
mcr_top,bench_copy_rate_63,0.288
mcr_top,bench_copy_rate_mix,1
mcr_top,bench_cycles,20348
mcr_top,bench_hop_cycles,4
mcr_top,cell_area_um2,6411.98
mcr_top,core_area_um2,191343
mcr_top,die_area_um2,195387
mcr_top,excepted_endpoints,1420
mcr_top,exceptions,5
mcr_top,hold_slack_ns,0.010603
mcr_top,max_delays_ns,11.111
mcr_top,period_ns,1.111
mcr_top,power_mw,194.756
mcr_top,setup_slack_ns,0.061214
mcr_top,synth_cells,23898
mcr_top,timed_endpoints,52456
mcr_top,wire_length_um,619239
