# Final timing with the sign-off's timer

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Read the cells, macros and blocks of the corner
# The standard cells come first, because the first library sets the units.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach block $::env(BLOCK_LIBS) {
  read_liberty [string map [list CORNER $corner] $block]
}

# Read the routed layout and its extraction
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $lef_dir/$macro.lef
}
foreach block $::env(BLOCK_LEFS) {
  read_lef $block
}
read_def $::env(FINAL_DEF)
read_spef $::env(FINAL_SPEF)

# Read the constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report the worst setup end at SS or hold end at FF
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set side [expr {$corner eq "FF" ? "hold" : "setup"}]
set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
puts [format "worst %s at %s: %.2f ps at %s" $side $corner [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
