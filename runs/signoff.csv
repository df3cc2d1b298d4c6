name,figure,value
eth_port,bench_port_gbps_min,98.13
eth_port,cell_area_um2,5863.27
eth_port,core_area_um2,12431.5
eth_port,die_area_um2,13471.9
eth_port,excepted_endpoints,1260
eth_port,exceptions,17
eth_port,hold_slack_ns,0.003225
eth_port,max_delays_ns,1
eth_port,multicycles,-1
eth_port,period_ns,1
eth_port,power_mw,26.6662
eth_port,setup_slack_ns,0.004358
eth_port,synth_cells,29229
eth_port,timed_endpoints,34818
eth_port,wire_length_um,188878
