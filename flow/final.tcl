# Extraction, final reports and hand-off files

source flow/open.tcl
set ::clock_tree_built 1
load_stage 7_eco

# Write the netlist and the layout
# Extraction drops the router's patches, so the layout is written first.
write_verilog $build/final.v
write_def $build/final.def
write_db $build/final.odb

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# Time every corner on the extracted wires
foreach each $corners {
  read_spef -corner $each $build/final.spef
}
set report_stage final
source flow/report_timing.tcl
report_clock_skew
report_clock_min_period
