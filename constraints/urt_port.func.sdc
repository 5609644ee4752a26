# Port partition, functional mode

source /opt/signoff/sdc.tcl
source constraints/rx_lanes.sdc

set core_period 709
set rx_period 2572

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Both test inputs are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# rx_clk is asynchronous to core_clk. The lane FIFO's Gray pointers and reset
# handshakes cross through synchronizers, so each crossing is bounded by one
# core period of data delay and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Asynchronous resets
# Both resets are asserted asynchronously and released through a synchronizer,
# so they are bounded like a crossing and have no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set resets [get_ports {core_rst_n rx_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# PHY lanes
constrain_rx_lanes rx_clk [get_ports {rx_data[*] rx_ctl}]

# Core ports
# Both sides of the boundary are registered, and each level takes half the period.
set boundary [expr {0.5 * $core_period}]
set core_inputs [get_ports {po_ready rb_req rb_write rb_tag rb_addr[*] rb_wdata[*] scan_in_core[*]}]
set core_outputs [get_ports -filter "direction == output" {po_* sk_* rb_* scan_out_core[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $boundary $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $boundary $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Lane chain ports
# The lane chain starts on a falling-edge capture flop, so its input counts
# from the falling edge.
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -clock_fall -max [expr {0.5 * $rx_period}] [get_ports scan_in_rx]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports scan_in_rx]
set_output_delay {*}$outside -max [expr {0.5 * $rx_period}] [get_ports scan_out_rx]
set_output_delay {*}$outside -min 0 [get_ports scan_out_rx]
