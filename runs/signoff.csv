name,figure,value
dce_port,bench_latency_cycles,15.55
dce_port,bench_port_gbps,106.138
dce_port,cell_area_um2,6235.98
dce_port,core_area_um2,9262.56
dce_port,die_area_um2,9708.24
dce_port,excepted_endpoints,724
dce_port,exceptions,29
dce_port,hold_slack_ns,0.007986
dce_port,max_delays_ns,0.6
dce_port,period_ns,0.94117
dce_port,power_mw,15.1784
dce_port,setup_slack_ns,0.026722
dce_port,synth_cells,27039
dce_port,timed_endpoints,53274
dce_port,wire_length_um,192777
