# Timing repair on the routed layout

source flow/open.tcl
set ::clock_tree_built 1
load_stage 6_route

set top_layer $::env(TOP_LAYER)
set reports $build/reports/7_eco
file mkdir $reports
set_routing_layers -signal M2-$top_layer -clock M5-M6
set route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0]
define_process_corner -ext_model_index 0 X
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# Time the routed layout on extracted wires
remove_fillers
extract_parasitics {*}$extract_args
write_spef $build/7_eco_routed.spef
foreach each $corners {
  read_spef -corner $each $build/7_eco_routed.spef
}

# Trim the axi_clk delay chain to the routed core tree
# The estimates that set the chain at the clock tree stage read the long core
# tree later than extraction does, so the AXI registers end up late against
# the bridge's core registers.
if {[llength [get_ports -quiet axi_clk]]} {
  source flow/clock_balance.tcl
  if {[trim_clock axi_clk core_clk u_reg_bridge.*] != 0} {
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    detailed_route -output_drc $reports/trim_drc.rpt {*}$route_args
    extract_parasitics {*}$extract_args
    write_spef $build/7_eco_routed.spef
    foreach each $corners {
      read_spef -corner $each $build/7_eco_routed.spef
    }
  }
}

# Repair on extracted wires, routing each round's changes
# Hold keeps 6 ps in hand for the partitions, whose hold reads a few ps worse
# in flat timing than alone, and 16 ps at the top, where the sign-off read the
# axi_clk to core_clk paths into the bridge 10 ps worse at FF than this
# extraction. The top keeps 12 ps of setup in hand for the same reason: the
# sign-off's extraction reads 8 to 14% more capacitance on the top's clock
# trunks than this one (and less on most other nets), which costs its worst
# paths about 6.5 ps.
set setup_margin [expr {$level eq "urt_quad" ? 12 : 5}]
repair_routed_timing \
  -setup_margin $setup_margin \
  -hold_margin [expr {$level eq "urt_quad" ? 16 : 6}] \
  -hold_args {-hold_missed_only} \
  -extract_args $extract_args \
  -route_args [concat -output_drc $reports/route_drc.rpt $route_args]
file delete $build/7_eco_routed.spef

# Fill the rows again
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement

save_stage 7_eco
