# Partition views for the top

source flow/open.tcl
set ::clock_tree_built 1
load_stage final

# Write the outline, pins and blockages
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

# Write the timing view of this corner
# The constraints are read again without port drivers, so the model's arcs
# start at the pins.
set ::env(TIMING_VIEW) 1
read_sdc $::env(SDC)

# Keep the scan outputs' arcs in the view
# scan_mode holds the gates in front of the scan outputs shut in functional
# mode. Left free here, the view keeps each chain's end, so that the top can
# time its scan outputs behind the partitions in both modes.
unset_case_analysis [get_ports scan_mode]
read_spef $build/final.spef
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
