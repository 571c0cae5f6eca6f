name,figure,value
hqm,bench_egress_cycles_per_header,2
hqm,bench_idle_latency_cycles,13
hqm,bench_ingress_cycles_per_header,2
hqm,cell_area_um2,8355.93
hqm,core_area_um2,234549
hqm,die_area_um2,241705
hqm,excepted_endpoints,0
hqm,exceptions,2
hqm,hold_slack_ns,0.012793
hqm,period_ns,1.111
hqm,power_mw,290.381
hqm,setup_slack_ns,0.025683
hqm,synth_cells,24074
hqm,timed_endpoints,46110
hqm,wire_length_um,1665095
hqm_port,bench_egress_cycles_per_header,2
hqm_port,bench_idle_latency_cycles,13
hqm_port,bench_ingress_cycles_per_header,2
hqm_port,cell_area_um2,4206.01
hqm_port,core_area_um2,19184
hqm_port,die_area_um2,19787.3
hqm_port,excepted_endpoints,0
hqm_port,exceptions,2
hqm_port,hold_slack_ns,0.0123
hqm_port,period_ns,1.111
hqm_port,power_mw,32.5587
hqm_port,setup_slack_ns,0.11311
hqm_port,synth_cells,18410
hqm_port,timed_endpoints,30152
hqm_port,wire_length_um,184421
