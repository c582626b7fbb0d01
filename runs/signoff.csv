name,figure,value
vcp_tile,bench_acs_step_cycles,8
vcp_tile,bench_cycles,64227
vcp_tile,bench_decoded_mbps,112.51
vcp_tile,bench_idle_end_ns,70136.9
vcp_tile,bench_idle_start_ns,67359.4
vcp_tile,bench_load_end_ns,65613.4
vcp_tile,bench_load_start_ns,49686.1
vcp_tile,cell_area_um2,5659.12
vcp_tile,core_area_um2,8676.24
vcp_tile,die_area_um2,8967.28
vcp_tile,excepted_endpoints,0
vcp_tile,exceptions,4
vcp_tile,hold_slack_ns,0.002765
vcp_tile,period_ns,1.111
vcp_tile,power_mw,1.20403
vcp_tile,setup_slack_ns,0.005078
vcp_tile,synth_cells,33152
vcp_tile,timed_endpoints,22416
vcp_tile,wire_length_um,208403
vcp_top,bench_acs_step_cycles,8
vcp_top,bench_cycles,64227
vcp_top,bench_decoded_mbps,112.51
vcp_top,bench_idle_end_ns,70136.9
vcp_top,bench_idle_start_ns,67359.4
vcp_top,bench_load_end_ns,65613.4
vcp_top,bench_load_start_ns,49686.1
vcp_top,cell_area_um2,4812.64
vcp_top,core_area_um2,106142
vcp_top,die_area_um2,106142
vcp_top,excepted_endpoints,238
vcp_top,exceptions,16
vcp_top,hold_slack_ns,0.002718
vcp_top,max_delays_ns,16.111
vcp_top,period_ns,1.111
vcp_top,power_mw,130.654
vcp_top,setup_slack_ns,0.007646
vcp_top,synth_cells,22934
vcp_top,timed_endpoints,25947
vcp_top,wire_length_um,779561
