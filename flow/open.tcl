# Libraries and technology

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Read the technology, cells and macros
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

# Read one corner, slow unless asked
# The standard cells come first, because the first library sets the units.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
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

# Bar cells that repair must not choose
# Scan flops are placed only by the swap, and DFFHQx4 has no scan twin.
set_dont_use {*DFFHQx4_* *DFFLQx4_* SDF* ICG* *xp*_ASAP7* *x1p*_ASAP7*}

# Save a stage as a database and as DEF
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  puts "saved $build/$name.odb and .def"
}

# Load a saved stage with its constraints and wire values
proc load_stage {name} {
  global build platform
  read_db $build/$name.odb
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
}
