# Clock trees

source flow/open.tcl
load_stage 4_place

# Route clocks on M5 and M6
# The estimate follows the layer that the trunks take, not the platform's
# average, which is nearly three times as resistive as M5.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M5-M6
set_wire_rc -clock -layer M5

# Size the clock gates for the tree
# The design instantiates the kit's smallest regular-threshold gate, which
# spends about 40 ps driving its branch. A three-times super-low-threshold
# gate drives the branch's first level itself, and the tree no longer pads
# every free branch to the gated ones' late arrival.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates sized to ICGx3_ASAP7_75t_SL: $gates"
detailed_placement

# Build the trees from SLVT buffers
# The skew bound keeps the builder from spending skew on data paths, and
# leaves room under the 60 ps share for routing. Leaves aim at a 60 ps slew at
# SS, which is about 40 ps at TT, against the 60 ps limit there. Against the
# libraries' own 37.5 ps aim, that takes one level and about 35 ps out of the
# partition's tree. Super-low-threshold buffers take about 40 ps more out of
# it than low-threshold ones, for a few thousand cells of the share. The top
# builds without the four-times buffer, which the builder chose for the trunk
# to the partitions, about 110 um a stage, and which cost 55 ps there.
set tree_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
if {$level eq "urt_port"} {
  set tree_buffers [linsert $tree_buffers 0 BUFx4_ASAP7_75t_SL]
}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list $tree_buffers \
  -max_skew 30 \
  -apply_ndr half \
  -max_slew 60

# Apply the router's own settings again
# Setting the clock's wire values ends any other estimate model that they
# chose. They come back only once the tree is built: read during the build,
# the rules' estimates made the top's trunk repeaters two sizes smaller and
# cost it a level and 50 ps of insertion.
if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
  source $::env(ROUTER_SETTINGS)
}

# Hang the capture flops on a branch of their own
if {$level eq "urt_port"} {
  source flow/rx_branch.tcl
}

# Match axi_clk to core_clk at the top
# The 2:1 paths between the two clocks are timed as synchronous, so the AXI
# registers must see their edge when the bridge's core registers see theirs,
# at the fast corner as at the slow one. axi_clk therefore follows the core
# tree's trunk to the bridge, and delay buffers make up only the rest.
if {[llength [get_ports -quiet axi_clk]]} {
  source flow/clock_balance.tcl
  estimate_parasitics -placement
  track_clock axi_clk core_clk u_reg_bridge.*
  detailed_placement
  estimate_parasitics -placement
  balance_clock axi_clk core_clk u_reg_bridge.* 10.0
  report_tracking axi_clk core_clk u_reg_bridge.*
}

# Read the constraints again behind the tree
# The port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

# Repair setup, then hold at both corners
# Hold repair pads only the ends that miss its margin (tools/repair_options.tcl).
# Padding every end that meets it narrowly put a buffer on most of the short
# scan links.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5 {*}$::hold_repair_options
detailed_placement
check_placement

save_stage 5_cts

estimate_parasitics -placement
set report_stage 5_cts
source flow/report_timing.tcl
report_clock_skew
