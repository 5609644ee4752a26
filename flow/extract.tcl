# Extraction as the sign-off does it

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Read the technology, cells, macros and blocks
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
read_def $::env(EXTRACT_DEF)

# Set the cut resistances
# The technology file gives the cuts none. These are the platform's values,
# which the sign-off sets too.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extraction: wrote $::env(EXTRACT_SPEF)"
