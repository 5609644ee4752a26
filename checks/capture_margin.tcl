# Lane capture margin and skew

set reports $::env(CHECK_REPORTS)
set clocks [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "propagated"}]
set targets [expr {[info exists ::env(CHECK_TARGETS)] ? $::env(CHECK_TARGETS) : "checks/targets.tcl"}]
set failures 0

# Print a line and keep it in the session's summary
proc report {line} {
  puts $line
  if {[info exists ::summary_file]} {
    puts $::summary_file $line
    flush $::summary_file
  }
}

# Report one result
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    report "check $name: ok ($detail)"
  } else {
    report "check $name: FAIL ($detail)"
    incr failures
  }
}

# Stop on what cannot be read or measured
proc give_up {name detail} {
  report "check $name: FAIL ($detail)"
  report "capture margin could not run"
  exit 1
}

if {[catch {source $targets} message] || ![info exists limit(lane_spread)]} {
  give_up targets "no lane_spread limit from $targets"
}

source flow/open.tcl
set view $::env(VIEW)
set spef_name [string map [list CORNER $corner] $::env(SPEF_NAME)]
file mkdir $reports
set tag capture_${view}_$corner
set summary_file [open $reports/${tag}_summary.txt w]

# Read the netlists and parasitics of the view
# The flat view links the top over the partition netlist and times the top's
# pins with the top's constraints. The partition view takes the partition
# alone with its own.
if {$view eq "flat"} {
  set top urt_quad
  set netlists [list $::env(QUAD_DIR)/final.v $::env(PORT_DIR)/final.v]
  set parasitics [list {} $::env(QUAD_DIR)/$spef_name]
  foreach port {0 1 2 3} {
    lappend parasitics u_port$port $::env(PORT_DIR)/$spef_name
  }
  set ports {0 1 2 3}
} elseif {$view eq "partition"} {
  set top urt_port
  set netlists [list $::env(PORT_DIR)/final.v]
  set parasitics [list {} $::env(PORT_DIR)/$spef_name]
  set ports {{}}
} else {
  give_up view "unknown view $view"
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ($top eq "urt_quad" ? "constraints/urt_quad_flat.func.sdc" : "constraints/$top.func.sdc")}]
report "capture margin of $top ($view) at $corner, clocks $clocks"

foreach netlist $netlists {
  if {![file readable $netlist]} {
    give_up netlist "no file $netlist"
  }
  if {[catch {read_verilog $netlist} message]} {
    give_up netlist "$netlist: $message"
  }
}
if {[catch {link_design -hier $top} message]} {
  give_up netlist "link: $message"
}
if {$view eq "flat"} {
  foreach port {0 1 2 3} {
    if {![llength [get_cells -quiet u_port$port/*]]} {
      give_up netlist "u_port$port is empty, so urt_port did not link from $::env(PORT_DIR)/final.v"
    }
  }
}
puts "linked [join $netlists " with "]"

# Read the parasitics, which must match the netlists
set spef_warnings 0
foreach {path spef} $parasitics {
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {![file readable $spef]} {
    give_up parasitics "no file $spef"
  }
  if {[catch {with_output_to_variable spef_log {read_spef {*}$options $spef}} message]} {
    give_up parasitics "$spef $options: $message"
  }
  puts -nonewline $spef_log
  incr spef_warnings [regexp -all -line {^\[WARNING} $spef_log]
}
verdict spef [expr {$spef_warnings == 0}] "$spef_warnings warnings while reading [lsort -unique [dict values $parasitics]]"

# Time once before the constraints
# The first timing of a session warns of nets without parasitics, which would
# otherwise be counted against the constraints read next.
with_output_to_variable first_timing {report_wns}

# Read the constraints
if {$clocks eq "propagated"} {
  set clock_tree_built 1
}
if {[catch {with_output_to_variable sdc_log {read_sdc $sdc}} message]} {
  give_up constraints "$sdc: $message"
}
puts -nonewline $sdc_log
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Count the warnings of the constraints
set sdc_warnings [regexp -all -line {^\[WARNING} $sdc_log]
verdict constraints [expr {$sdc_warnings == 0}] "$sdc, $sdc_warnings warnings"

# Time one capture check
# The setup check launches on the other edge and the hold check on the same
# edge as the capture, because the PHY changes data 380 ps after each edge.
# Clock and data count from the pins, after the drivers that the constraints
# put on them. The result is {slack clock data} in ps.
proc capture_check {clock launch lane capture delay} {
  set paths [find_timing_paths -${launch}_from $clock -through $lane -to $capture -path_delay $delay]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set data_path [$path path]
  set clock_path [$path target_clk_path]
  set data [expr {[$data_path arrival] - [[$data_path start_path] arrival]}]
  set latency [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]
  list [get_property $path slack] [sta::time_sta_ui $latency] [sta::time_sta_ui $data]
}

# Measure each lane of each port
set details [open $reports/$tag.txt w]
puts $details [format "%-16s %-4s %9s %9s %9s %9s %9s" input edge setup_ps hold_ps clock_ps data_ps c-d_ps]
set summary {}
foreach port $ports {
  set label [expr {$port eq "" ? "lanes" : "port $port"}]
  set clock [get_clocks rx_clk$port]
  if {![llength $clock]} {
    give_up $label "no clock rx_clk$port"
  }
  set lanes [get_ports "rx_data$port\[*\] rx_ctl$port"]
  if {[llength $lanes] != 33} {
    give_up $label "[llength $lanes] lane inputs, 33 expected"
  }
  puts "measuring the 33 lanes of rx_clk$port"
  set rising [all_registers -rise_clock $clock -edge_triggered -cells]
  set falling [all_registers -fall_clock $clock -edge_triggered -cells]
  foreach lane $lanes {
    set lane_name [get_full_name $lane]
    set flops {}
    foreach pin [get_fanout -flat -from $lane -endpoints_only] {
      set cell [get_property $pin instance]
      if {[lsearch -exact $rising $cell] >= 0} {
        dict lappend flops rise $pin
      } elseif {[lsearch -exact $falling $cell] >= 0} {
        dict lappend flops fall $pin
      }
    }
    foreach edge {rise fall} other {fall rise} {
      if {![dict exists $flops $edge] || [llength [dict get $flops $edge]] != 1} {
        give_up $label "$lane_name does not reach exactly one $edge capture flop"
      }
      set capture [lindex [dict get $flops $edge] 0]
      set setup [capture_check $clock $other $lane $capture max]
      set hold [capture_check $clock $edge $lane $capture min]
      if {![llength $setup] || ![llength $hold]} {
        give_up $label "no [expr {[llength $setup] ? "same-edge hold" : "setup"}] path from $lane_name to [get_full_name $capture]"
      }
      lassign $setup setup_slack setup_clock setup_data
      lassign $hold hold_slack hold_clock hold_data

      # Take clock and data midway between the setup and hold views
      set latency [expr {($setup_clock + $hold_clock) / 2}]
      set data [expr {($setup_data + $hold_data) / 2}]
      set skew [expr {$latency - $data}]
      dict lappend summary [list $port $edge] [list $lane_name $setup_slack $hold_slack $skew]
      puts $details [format "%-16s %-4s %9.1f %9.1f %9.1f %9.1f %9.1f" \
        $lane_name $edge $setup_slack $hold_slack $latency $data $skew]
    }
  }
}
close $details

# Find the lane that sets a figure
# Returns {value lane} for the lowest or highest value in one column.
proc extreme {rows column which} {
  set row [lindex [lsort -real -index $column [expr {$which eq "low" ? "-increasing" : "-decreasing"}] $rows] 0]
  list [lindex $row $column] [lindex $row 0]
}

# Tabulate each port and edge
# The same figures go to a table with the lane that sets each one.
report [format "%-4s %-4s %9s %9s %9s %9s %9s %-6s" port edge setup_ps hold_ps c-d_min c-d_max spread window]
set table [open $reports/${tag}_ports.txt w]
puts $table "# capture margin of $top ($view) at $corner, spread limit $limit(lane_spread) ps"
puts $table [join {port edge setup_ps setup_lane hold_ps hold_lane c-d_min_ps c-d_min_lane c-d_max_ps c-d_max_lane spread_ps window} \t]
set results {}
foreach key [lsort -dictionary [dict keys $summary]] {
  lassign $key port edge
  set rows [dict get $summary $key]
  lassign [extreme $rows 1 low] setup setup_lane
  lassign [extreme $rows 2 low] hold hold_lane
  lassign [extreme $rows 3 low] low low_lane
  lassign [extreme $rows 3 high] high high_lane
  set spread [expr {$high - $low}]
  set met [expr {$setup >= 0 && $hold >= 0}]
  set label [expr {$port eq "" ? "-" : $port}]
  report [format "%-4s %-4s %9.1f %9.1f %9.1f %9.1f %9.1f %-6s" $label $edge \
    $setup $hold $low $high $spread [expr {$met ? "met" : "missed"}]]
  puts $table [join [list $label $edge [format %.1f $setup] $setup_lane [format %.1f $hold] $hold_lane \
    [format %.1f $low] $low_lane [format %.1f $high] $high_lane [format %.1f $spread] [expr {$met ? "met" : "missed"}]] \t]
  lappend results [list $port $edge $setup $hold $spread $met $rows]
}
close $table

# Judge each port and edge, and name the lanes that miss
foreach result $results {
  lassign $result port edge setup hold spread met rows
  foreach row $rows {
    lassign $row lane_name setup_slack hold_slack
    if {$setup_slack < 0 || $hold_slack < 0} {
      report [format "lane %s %s: setup %.1f ps, hold %.1f ps, outside the window" $lane_name $edge $setup_slack $hold_slack]
    }
  }
  set name [expr {$port eq "" ? "lanes $edge" : "port $port $edge"}]
  verdict $name [expr {$met && $spread <= $limit(lane_spread)}] \
    [format "spread %.1f ps of %s, worst setup %.1f ps, worst hold %.1f ps" $spread $limit(lane_spread) $setup $hold]
}
report "lanes in $reports/$tag.txt, ports in $reports/${tag}_ports.txt"

report "capture margin of $top at $corner: $failures failed"
exit [expr {$failures > 0}]
