name,figure,value
rx_port,bench_egress_beats_per_kcycle,1000
rx_port,cell_area_um2,5048.46
rx_port,core_area_um2,8592.87
rx_port,die_area_um2,8695.51
rx_port,excepted_endpoints,461
rx_port,exceptions,16
rx_port,hold_slack_ns,0.010942
rx_port,max_delays_ns,1
rx_port,period_ns,1
rx_port,power_mw,10.5101
rx_port,setup_slack_ns,0.0119
rx_port,synth_cells,25353
rx_port,timed_endpoints,29293
rx_port,wire_length_um,187798
rx_strip,bench_egress_beats_per_kcycle,1000
rx_strip,cell_area_um2,20951.7
rx_strip,core_area_um2,148709
rx_strip,die_area_um2,149352
rx_strip,excepted_endpoints,2729
rx_strip,exceptions,24
rx_strip,hold_slack_ns,0.000971
rx_strip,max_delays_ns,1
rx_strip,period_ns,1
rx_strip,power_mw,207.939
rx_strip,setup_slack_ns,0.007842
rx_strip,synth_cells,91874
rx_strip,timed_endpoints,147866
rx_strip,wire_length_um,1.35781e+06
