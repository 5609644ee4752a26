name,figure,value
urt_port,bench_port_gbps,24.883
urt_port,cell_area_um2,13373.2
urt_port,core_area_um2,40258.3
urt_port,die_area_um2,41130.8
urt_port,excepted_endpoints,320
urt_port,exceptions,15
urt_port,hold_slack_ns,0.005946
urt_port,max_delays_ns,0.709
urt_port,period_ns,0.709
urt_port,power_mw,34.9982
urt_port,setup_slack_ns,0.024987
urt_port,synth_cells,53807
urt_port,timed_endpoints,99521
urt_port,wire_length_um,533451
urt_quad,bench_port_gbps,24.883
urt_quad,cell_area_um2,7436.4
urt_quad,core_area_um2,291503
urt_quad,die_area_um2,296560
urt_quad,excepted_endpoints,67
urt_quad,exceptions,11
urt_quad,hold_slack_ns,0.00504
urt_quad,max_delays_ns,0.709
urt_quad,period_ns,0.709
urt_quad,power_mw,191.557
urt_quad,setup_slack_ns,0.024664
urt_quad,synth_cells,33297
urt_quad,timed_endpoints,48678
urt_quad,wire_length_um,799365
