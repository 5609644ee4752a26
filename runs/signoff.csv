name,figure,value
urt_port,bench_port_gbps,24.883
urt_port,cell_area_um2,14887.2
urt_port,core_area_um2,40693.4
urt_port,die_area_um2,41570.5
urt_port,excepted_endpoints,312
urt_port,exceptions,19
urt_port,hold_slack_ns,0.009957
urt_port,max_delays_ns,0.709
urt_port,period_ns,0.709
urt_port,power_mw,20.6507
urt_port,setup_slack_ns,0.032764
urt_port,synth_cells,53203
urt_port,timed_endpoints,102934
urt_port,wire_length_um,589610
urt_quad,bench_port_gbps,24.883
urt_quad,cell_area_um2,9011.3
urt_quad,core_area_um2,294597
urt_quad,die_area_um2,299680
urt_quad,excepted_endpoints,70
urt_quad,exceptions,13
urt_quad,hold_slack_ns,0.005633
urt_quad,max_delays_ns,0.709
urt_quad,period_ns,0.709
urt_quad,power_mw,112.697
urt_quad,setup_slack_ns,0.001542
urt_quad,synth_cells,34898
urt_quad,timed_endpoints,48440
urt_quad,wire_length_um,796691
