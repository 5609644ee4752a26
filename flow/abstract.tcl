# Partition views for the top

source flow/open.tcl
read_db $build/4_place.odb

# Write the outline, pins and blockages
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

# Write the timing view of this corner
# The constraints are read without port drivers, so the model's arcs start at
# the pins.
set ::env(TIMING_VIEW) 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
