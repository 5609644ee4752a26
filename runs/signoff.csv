name,figure,value
urt_port,bench_port_gbps,24.883
urt_port,cell_area_um2,16460.4
urt_port,core_area_um2,45391.6
urt_port,die_area_um2,46317.7
urt_port,excepted_endpoints,320
urt_port,exceptions,15
urt_port,hold_slack_ns,0.005987
urt_port,max_delays_ns,0.709
urt_port,period_ns,0.709
urt_port,power_mw,34.9819
urt_port,setup_slack_ns,0.043443
urt_port,synth_cells,62208
urt_port,timed_endpoints,126257
urt_port,wire_length_um,643979
urt_quad,bench_port_gbps,24.883
urt_quad,cell_area_um2,7604.77
urt_quad,core_area_um2,327125
urt_quad,die_area_um2,332480
urt_quad,excepted_endpoints,59
urt_quad,exceptions,9
urt_quad,hold_slack_ns,0.005139
urt_quad,max_delays_ns,0.709
urt_quad,period_ns,0.709
urt_quad,power_mw,197.856
urt_quad,setup_slack_ns,0.023341
urt_quad,synth_cells,36455
urt_quad,timed_endpoints,48576
urt_quad,wire_length_um,877701
