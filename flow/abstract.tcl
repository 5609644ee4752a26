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
read_spef $build/final.spef
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
