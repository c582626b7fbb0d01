name,figure,value
vcp_tile,bench_acs_step_cycles,8
vcp_tile,bench_cycles,64227
vcp_tile,bench_decoded_mbps,112.51
vcp_tile,bench_idle_end_ns,70136.9
vcp_tile,bench_idle_start_ns,67359.4
vcp_tile,bench_load_end_ns,65613.4
vcp_tile,bench_load_start_ns,49686.1
vcp_tile,cell_area_um2,5487.88
vcp_tile,core_area_um2,8258.11
vcp_tile,die_area_um2,8538.63
vcp_tile,excepted_endpoints,0
vcp_tile,exceptions,4
vcp_tile,hold_slack_ns,-0.009922
vcp_tile,period_ns,1.111
vcp_tile,power_mw,1.2671
vcp_tile,setup_slack_ns,-0.009667
vcp_tile,synth_cells,32200
vcp_tile,timed_endpoints,20352
vcp_tile,wire_length_um,223931
