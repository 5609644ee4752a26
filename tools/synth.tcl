# Synthesis of one level

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $::env(SYNTH_NETLIST)]

set_thread_count $::env(THREADS)

# Read the slow corner, every threshold, macros last
# The first library sets the units (ps, fF), and the macro views are in ns.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  lappend libs $lib_dir/$macro.lib
}
read_liberty {*}$libs

# Keep cells out that the layout swaps or cannot use
# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come in after the floorplan,
# and the small drives crowd the pins.
set_dont_use {*DFFHQx4_* *DFFLQx4_* SDF* *xp*_ASAP7* *x1p*_ASAP7*}

# Read the layers for the wire estimate
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef -library $lef_dir/$macro.lef
}

# Read the design
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)

# Keep the reset synchronizer whole
# Its scan_mode mux must stay one gate, or logic merged across it keeps a path
# from the reset pin that case analysis cannot cut.
set_keep_hierarchy -ports urt_reset_sync

# Keep registers as written
# Sign-off pairs registers by name with the RTL, and equivalence needs every
# register to keep its polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain and build
# The stages and hints guide the equivalence check and leave the netlist as it is.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set stages [file dirname $::env(SYNTH_NETLIST)]/synth_stages
file delete -force $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

# Write the netlist and reports
write_netlist -flat -paths $::env(SYNTH_NETLIST)
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $reports/paths.txt
