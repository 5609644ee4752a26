# Quad top, scan shift

source /opt/signoff/sdc.tcl

set shift_period 4000
set crossing_bound 709
set ports {0 1 2 3}

# Clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]
foreach port $ports {
  create_clock -name rx_clk$port -period $shift_period [get_ports rx_clk$port]
}

set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 28 [get_clocks axi_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift mode holds the scan enable and the test mode high. The tester holds
# the PHY lanes still while it shifts, so the capture flops see no lane edge.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports {rx_data*[*] rx_ctl*}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The sketch SRAM views are typical only, so their cells take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" s_axi_*]

# Transition limit
# Most of the kit's cells carry no slew limit of their own, and the SRAM
# views' default is not applied to their pins, so the design sets one for
# every net (derived in the plan). The clock trees aim well below it.
set_max_transition 150 [current_design]

# Tester timing
# Inputs and outputs take a quarter of the shift period on each side, against
# the clock of their chain. The core and AXI reset pins keep theirs so that
# every input has a delay, but it times no path. With scan_mode high the synchronizers'
# asynchronous clear is held off, so the pins reach no register and each reset
# comes from retiming flops on a chain.
proc tester_timing {clock budget inputs outputs} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

set tester [expr {0.25 * $shift_period}]
foreach port $ports {
  set outside [at_mean_arrival rx_clk$port]
  set_output_delay {*}$outside -max $tester [get_ports "scan_out_rx\[$port\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out_rx\[$port\]"]
}

# Lane resets
# The partition's timing view checks rx_rst_n at its rx_clk and its core_clk
# synchronizer, with no condition on scan_mode, so a tester budget against
# rx_clkP would also reach a core_clk register. Each is bounded as in the
# functional mode instead: asserted asynchronously, released through the
# synchronizers, with no hold check.
foreach port $ports {
  set_input_delay 0 -clock rx_clk$port [get_ports rx_rst_n$port]
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rx_rst_n*]
set_false_path -hold -from [get_ports rx_rst_n*]

# The lane chains start on a falling-edge capture flop, so the tester drives
# their inputs against the falling edge.
foreach port $ports {
  set outside [at_mean_arrival rx_clk$port]
  set_input_delay {*}$outside -clock_fall -max $tester [get_ports "scan_in_rx\[$port\]"]
  set_input_delay {*}$outside -clock_fall -min 0 [get_ports "scan_in_rx\[$port\]"]
}
tester_timing axi_clk $tester \
  [get_ports -filter "direction == input" {s_axi_* axi_rst_n scan_in_axi}] \
  [get_ports -filter "direction == output" {s_axi_* scan_out_axi}]
tester_timing core_clk $tester \
  [get_ports -filter "direction == input" {core_rst_n fs_* scan_in_core*}] \
  [get_ports -filter "direction == output" {fs_* scan_out_core*}]
