# Quad top, functional mode

source /opt/signoff/sdc.tcl
source constraints/rx_lanes.sdc

set core_period 709
set axi_period 1418
set rx_period 2572
set ports {0 1 2 3}

# Clocks
# axi_clk is core_clk divided by two outside the block, with rising edges
# aligned, so paths between the two are timed as they stand.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
foreach port $ports {
  create_clock -name rx_clk$port -period $rx_period [get_ports rx_clk$port]
}

set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 28 [get_clocks axi_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Both test inputs are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Asynchronous resets
# Every reset is asserted asynchronously and released through a synchronizer
# in the logic that it clears, so it is bounded like a crossing and has no
# hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
foreach port $ports {
  set_input_delay 0 -clock rx_clk$port [get_ports rx_rst_n$port]
}
set resets [get_ports {core_rst_n axi_rst_n rx_rst_n*}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# PHY lanes
foreach port $ports {
  constrain_rx_lanes rx_clk$port [get_ports "rx_data${port}\[*\] rx_ctl$port"]
}

# Frame stream
# The packet buffer sits next to the west edge.
set stream_inputs [get_ports -filter "direction == input" fs_*]
set stream_outputs [get_ports -filter "direction == output" fs_*]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 250 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 250 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Register port
# The fabric is far away and takes most of the AXI period.
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 780 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 780 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Scan ports
# Each scan port is timed on its chain's clock with no budget inside the
# period, so that its hold is checked and repaired like any other path. Setup
# is cut: the chains shift only with scan_en high, which the shift mode times
# at 250 MHz, and most scan outputs come from a partition's last flop across
# the whole quad. The lane chains start on a falling-edge capture flop.
proc scan_port_timing {clock inputs outputs {edge {}}} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside {*}$edge -max 0 $inputs
  set_input_delay {*}$outside {*}$edge -min 0 $inputs
  set_output_delay {*}$outside -max 0 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

scan_port_timing core_clk [get_ports scan_in_core*] [get_ports scan_out_core*]
scan_port_timing axi_clk [get_ports scan_in_axi] [get_ports scan_out_axi]
foreach port $ports {
  scan_port_timing rx_clk$port [get_ports "scan_in_rx\[$port\]"] [get_ports "scan_out_rx\[$port\]"] -clock_fall
}

# Cut scan input setup: the chains shift only in the shift mode, which times it
set_false_path -setup -from [get_ports scan_in_*]

# Cut scan output setup: the shift mode times it at 250 MHz from each chain's end
set_false_path -setup -to [get_ports scan_out_*]
