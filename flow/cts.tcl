# Clock trees

source flow/open.tcl
load_stage 4_place

# Route clocks on M5 and M6
# The estimate follows the layer that the trunks take, not the platform's
# average, which is nearly three times as resistive as M5.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M5-M6
set_wire_rc -clock -layer M5

# Build the trees from LVT buffers
# The skew bound keeps the builder from spending skew on data paths, and
# leaves room under the 60 ps share for routing. Leaves aim at a 60 ps slew at
# SS, which is about 40 ps at TT, against the 60 ps limit there. Against the
# libraries' own 37.5 ps aim, that takes one level and about 35 ps out of the
# partition's tree.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30 \
  -apply_ndr half \
  -max_slew 60

# Hang the capture flops on a branch of their own
if {$level eq "urt_port"} {
  source flow/rx_branch.tcl
}

# Match axi_clk to core_clk at the top
# The 2:1 paths between the two clocks are timed as synchronous, so the AXI
# registers must see their edge when the bridge's core registers see theirs.
if {[llength [get_ports -quiet axi_clk]]} {
  source flow/clock_balance.tcl
  estimate_parasitics -placement
  balance_clock axi_clk core_clk u_reg_bridge.* 10.0
}

# Read the constraints again behind the tree
# The port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

# Repair setup, then hold at both corners
# Hold repair pads only the ends that miss its margin. Padding every end that
# meets it narrowly put a buffer on most of the short scan links.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
check_placement

save_stage 5_cts

estimate_parasitics -placement
set report_stage 5_cts
source flow/report_timing.tcl
report_clock_skew
