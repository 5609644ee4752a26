name,figure,value
urt_port,bench_port_gbps,24.883
urt_port,cell_area_um2,13718
urt_port,core_area_um2,40693.4
urt_port,die_area_um2,41570.5
urt_port,excepted_endpoints,312
urt_port,exceptions,15
urt_port,hold_slack_ns,0.006032
urt_port,max_delays_ns,0.709
urt_port,period_ns,0.709
urt_port,power_mw,33.5518
urt_port,setup_slack_ns,0.019901
urt_port,synth_cells,53778
urt_port,timed_endpoints,102929
urt_port,wire_length_um,544324
urt_quad,bench_port_gbps,24.883
urt_quad,cell_area_um2,7408.89
urt_quad,core_area_um2,294597
urt_quad,die_area_um2,299680
urt_quad,excepted_endpoints,59
urt_quad,exceptions,9
urt_quad,hold_slack_ns,0.005175
urt_quad,max_delays_ns,0.709
urt_quad,period_ns,0.709
urt_quad,power_mw,191.856
urt_quad,setup_slack_ns,0.034046
urt_quad,synth_cells,35566
urt_quad,timed_endpoints,48440
urt_quad,wire_length_um,826706
