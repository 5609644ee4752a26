# Port partition, scan shift

source /opt/signoff/sdc.tcl

set shift_period 4000
set crossing_bound 709

# Clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name rx_clk -period $shift_period [get_ports rx_clk]

set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift mode holds the scan enable and the test mode high. The tester holds
# the PHY lanes still while it shifts, so the capture flops see no lane edge.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports {rx_data[*] rx_ctl}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file views are typical only, so their cells take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# Drivers and loads
# A timing view is written without drivers, because the model would count the
# clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Transition limit
# Most of the kit's cells carry no slew limit of their own, and the SRAM
# views' default is not applied to their pins, so the design sets one for
# every net (derived in the plan). The clock trees aim well below it.
set_max_transition 150 [current_design]

# Clock crossings
# The chains never mix clocks, and the two clocks stay asynchronous on the
# tester, so crossings keep their functional bound of one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Tester timing
# Inputs and outputs take a quarter of the shift period on each side. The
# reset pins keep theirs so that every input has a delay, but it times no
# path. With scan_mode high the synchronizers' asynchronous clear is held off,
# so the pins reach no register and each reset comes from retiming flops on a
# chain.
set tester [expr {0.25 * $shift_period}]
set rx_inputs [get_ports rx_rst_n]
set rx_outputs [get_ports scan_out_rx]
set core_inputs [get_ports -filter "direction == input" {core_rst_n po_* rb_* scan_in_core*}]
set core_outputs [get_ports -filter "direction == output" {po_* sk_* rb_* scan_out_core*}]

set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max $tester $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs
set_output_delay {*}$outside -max $tester $rx_outputs
set_output_delay {*}$outside -min 0 $rx_outputs

# The lane chain starts on a falling-edge capture flop, so the tester drives
# its input against the falling edge.
set_input_delay {*}$outside -clock_fall -max $tester [get_ports scan_in_rx]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports scan_in_rx]

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $tester $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $tester $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
