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

# Report the worst setup end at SS and hold end at FF, as the router reads them
foreach {delay scene side} {max SS setup min FF hold} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $scene -sort_by_slack -group_path_count 1] 0]
  puts [format "router: worst %s at %s: %.2f ps at %s" $side $scene [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Report them again with the sign-off's timer
# The router's timer reads the clock gates' enable checks about 5 ps later than
# OpenSTA, which the sign-off runs, so the last report comes from OpenSTA on
# the same extraction, one session a corner.
# The two sessions run side by side, each with its own corner.
set ::env(FINAL_DEF) $build/final.def
set ::env(FINAL_SPEF) $build/final.spef
set sessions {}
foreach each {SS FF} {
  set ::env(CORNER) $each
  set log $build/final_sta_$each.log
  lappend sessions $each [open |[list {*}$::env(OPENROAD) flow/final_sta.tcl > $log 2>@1] w]
}
set failed {}
foreach {each channel} $sessions {
  if {[catch {close $channel} message]} {
    lappend failed "final timing at $each failed: $message (log in $build/final_sta_$each.log)"
  }
}
if {[llength $failed] > 0} {
  error [join $failed "\n"]
}
foreach each {SS FF} {
  puts [exec grep "^worst" $build/final_sta_$each.log]
}
