name,figure,value
urt_port,bench_port_gbps,24.883
urt_port,cell_area_um2,14385.5
urt_port,core_area_um2,40693.4
urt_port,die_area_um2,41570.5
urt_port,excepted_endpoints,312
urt_port,exceptions,19
urt_port,hold_slack_ns,0.006732
urt_port,max_delays_ns,0.709
urt_port,period_ns,0.709
urt_port,power_mw,18.305
urt_port,setup_slack_ns,0.020375
urt_port,synth_cells,53030
urt_port,timed_endpoints,102934
urt_port,wire_length_um,583826
urt_quad,bench_port_gbps,24.883
urt_quad,cell_area_um2,8718.71
urt_quad,core_area_um2,294597
urt_quad,die_area_um2,299680
urt_quad,excepted_endpoints,24
urt_quad,exceptions,13
urt_quad,hold_slack_ns,-0.027889
urt_quad,max_delays_ns,0.709
urt_quad,period_ns,0.709
urt_quad,power_mw,103.13
urt_quad,setup_slack_ns,0.004024
urt_quad,synth_cells,35379
urt_quad,timed_endpoints,48440
urt_quad,wire_length_um,808855
