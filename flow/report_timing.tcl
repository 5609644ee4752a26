# Timing report

set reports $build/reports/$report_stage
file mkdir $reports

# Summarize one path group, late or early
proc group_summary {group delay} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
  if {![llength $worst]} {
    return {- 0.0 0}
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set count 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
    incr count
  }
  return [list $wns $tns $count]
}

# Crossings and resets bounded by set_max_delay fall in the group "path delay",
# recovery checks in "asynchronous".
proc slack_text {wns} {
  expr {$wns eq "-" ? "-" : [format %.1f $wns]}
}
set groups [concat [lmap clock [all_clocks] {get_name $clock}] {asynchronous {path delay}}]
set summary [open $reports/timing_summary.txt w]
puts $summary [format "%-12s %10s %12s %10s %10s %10s" group wns_ps tns_ps failing hold_ps hold_fail]
foreach group $groups {
  lassign [group_summary $group max] wns tns count
  lassign [group_summary $group min] hold_wns hold_tns hold_count
  puts $summary [format "%-12s %10s %12.1f %10d %10s %10d" [string map {{ } _} $group] \
    [slack_text $wns] $tns $count [slack_text $hold_wns] $hold_count]
}
close $summary
puts [exec cat $reports/timing_summary.txt]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_ends.txt
report_tns -digits 1
report_wns -digits 1
report_design_area
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout} -digits 1 > $reports/hold_paths.txt
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set_case_analysis 0 [get_ports scan_mode]
