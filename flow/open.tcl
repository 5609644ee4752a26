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

# Read the corners, the slow one unless asked
# The standard cells come first, because the first library sets the units.
# Stages that repair hold load the slow and fast corners together.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach each $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $each] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_[format $group $vt $each]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
  foreach block $::env(BLOCK_LIBS) {
    read_liberty {*}$scope [string map [list CORNER $each] $block]
  }
}

# Bar cells that repair must not choose
# Scan flops are placed only by the swap, and DFFHQx4 has no scan twin. At
# the top, repair may size the rising-edge scan flops, because there many of
# them drive a long hop of the spine or the sketch, and the swap's one-times
# flop then needs a buffer of seven sites where a larger flop takes one more.
# The partition keeps them as swapped, so that its 66 capture flops stay alike.
set barred {*DFFHQx4_* *DFFLQx4_* SDFL* ICG* *xp*_ASAP7* *x1p*_ASAP7*}
if {$level ne "urt_quad"} {
  lappend barred SDFH*
}
set_dont_use $barred

# Save a stage as a database and as DEF
# Cells added since the grid was built get their supply pins joined first.
proc save_stage {name} {
  global build
  global_connect
  write_db $build/$name.odb
  write_def $build/$name.def
  puts "saved $build/$name.odb and .def"
}

# Extract the routed layout as the sign-off does, and time every corner on it
# The router's own extraction reads the dense lower layers higher and the
# wide-spaced clock trunks lower than the sign-off's, so the layout goes to
# the sign-off's extraction engine as DEF, which is the only form that it reads.
proc extract_layout {name} {
  global build corners
  write_def $build/$name.def
  set ::env(EXTRACT_DEF) $build/$name.def
  set ::env(EXTRACT_SPEF) $build/$name.spef
  if {[catch {exec {*}$::env(OPENROAD) flow/extract.tcl > $build/$name.extract.log 2>@1} message]} {
    error "extraction of $name failed: $message (log in $build/$name.extract.log)"
  }
  if {[llength $corners] > 1} {
    foreach each $corners {
      read_spef -corner $each $build/$name.spef
    }
  } else {
    read_spef $build/$name.spef
  }
}

# Repair slews, loads and fanout with the test mode input free
# The sign-off reads the transition of nets under case analysis too, where
# this timer leaves it at what the cells alone give, and the scan_mode tree
# reached 160 ps there while the flow read 82 ps. The routed repair therefore
# sees scan_mode switch, and the constraints' value comes back after it. The
# earlier stages keep the plain repair: run at placement too, it moved the
# top's placement so that the clock tree reached the partition pins 90 ps
# later.
proc repair_limits {} {
  unset_case_analysis [get_ports scan_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_mode]
}

# Load a saved stage with its constraints and wire values
# Behind the clock tree, the port budgets count from the registers' mean clock
# arrival, which the constraints find once ::clock_tree_built is set.
proc load_stage {name} {
  global build platform
  read_db $build/$name.odb
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  read_sdc $::env(SDC)
  source $platform/setRC.tcl

  # Apply the router's own settings of this level
  if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
    source $::env(ROUTER_SETTINGS)
  }
  set ::hold_repair_options {}
  if {[info exists ::env(REPAIR_OPTIONS)] && $::env(REPAIR_OPTIONS) ne ""} {
    source $::env(REPAIR_OPTIONS)
  }

  # Leave the scan enable free
  # The functional constraints hold scan_en low, which would hide the shift
  # paths from hold repair and keep the enable's fanout from being buffered.
  unset_case_analysis [get_ports scan_en]
}
