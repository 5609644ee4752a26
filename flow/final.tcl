# Extraction, final reports and hand-off files

source flow/open.tcl
set ::clock_tree_built 1
load_stage 7_eco

# Write the netlist and the layout
write_verilog $build/final.v
write_db $build/final.odb

# Extract the routed wires as the sign-off does, and time every corner on them
extract_layout final

set report_stage final
source flow/report_timing.tcl
report_clock_skew
report_clock_min_period

# Report the worst setup end at SS and hold end at FF
foreach {delay scene side} {max SS setup min FF hold} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $scene -sort_by_slack -group_path_count 1] 0]
  puts [format "worst %s at %s: %.2f ps at %s" $side $scene [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
