name,figure,value
bremen_rx,bench_bypass_latency_cycles,7
bremen_rx,bench_cancel_latency_cycles,2
bremen_rx,bench_cluster_gbps,1150.88
bremen_rx,bench_port_gbps,288
bremen_rx,cell_area_um2,3263.75
bremen_rx,core_area_um2,123732
bremen_rx,die_area_um2,123859
bremen_rx,excepted_endpoints,2034
bremen_rx,exceptions,13
bremen_rx,hold_slack_ns,0.01101
bremen_rx,max_delays_ns,6.888
bremen_rx,period_ns,0.888
bremen_rx,power_mw,238.825
bremen_rx,setup_slack_ns,0.03835
bremen_rx,synth_cells,12054
bremen_rx,timed_endpoints,16990
bremen_rx,wire_length_um,626866
rx_port,bench_bypass_latency_cycles,7
rx_port,bench_cancel_latency_cycles,2
rx_port,bench_cluster_gbps,1150.88
rx_port,bench_port_gbps,288
rx_port,cell_area_um2,3302.5
rx_port,core_area_um2,17577.2
rx_port,die_area_um2,18199.6
rx_port,excepted_endpoints,0
rx_port,exceptions,4
rx_port,hold_slack_ns,0.001085
rx_port,period_ns,0.888
rx_port,power_mw,55.3736
rx_port,setup_slack_ns,0.005632
rx_port,synth_cells,15944
rx_port,timed_endpoints,18188
rx_port,wire_length_um,274815
