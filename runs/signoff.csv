name,figure,value
rx_port,bench_egress_beats_per_kcycle,1000
rx_port,cell_area_um2,5346.02
rx_port,core_area_um2,8893.8
rx_port,die_area_um2,9001.69
rx_port,excepted_endpoints,308
rx_port,exceptions,14
rx_port,hold_slack_ns,0.003085
rx_port,max_delays_ns,1
rx_port,period_ns,1
rx_port,power_mw,11.7175
rx_port,setup_slack_ns,0.026264
rx_port,synth_cells,25433
rx_port,timed_endpoints,29394
rx_port,wire_length_um,181722
