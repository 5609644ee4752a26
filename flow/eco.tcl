# Timing repair on the routed layout

source flow/open.tcl
set ::clock_tree_built 1
load_stage 6_route

set top_layer $::env(TOP_LAYER)
set reports $build/reports/7_eco
file mkdir $reports
set_routing_layers -signal M2-$top_layer -clock M5-M6

# Open the routes for incremental repair
# The global-route estimate reads up to 40 ps kinder than extraction on the
# long spine and bridge wires, so setup repair aims that much further, and
# hold repair keeps 15 ps in hand for the same reason.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Route the changed nets in detail
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -verbose 1

# Fill the rows again
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement

save_stage 7_eco
