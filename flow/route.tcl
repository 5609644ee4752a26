# Global and detailed routing

source flow/open.tcl
set ::clock_tree_built 1
load_stage 5_cts

set top_layer $::env(TOP_LAYER)
set reports $build/reports/6_route
file mkdir $reports

# Route globally with room kept on the lower layers
# M2 and M3 carry the cells' pin access, so they give up more of their tracks.
set_routing_layers -signal M2-$top_layer -clock M5-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top_layer 0.2
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5 {*}$::hold_repair_options
detailed_placement
check_placement
global_route -congestion_report_file $reports/congestion_repaired.rpt

# Cure antennas before the detailed route
repair_antennas

# Route in detail
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -verbose 1

# Fill the rows
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement

save_stage 6_route
