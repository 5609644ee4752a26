# Clock tree insertion and skew

set reports $::env(CHECK_REPORTS)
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
  report "clock tree check could not run"
  exit 1
}

if {[catch {source $targets} message]} {
  give_up targets "$targets: $message"
}
foreach key {partition_insertion top_insertion total_insertion partition_skew quad_skew axi_match} {
  if {![info exists limit($key)]} {
    give_up targets "no $key limit in $targets"
  }
}

source flow/open.tcl
set view $::env(VIEW)
set spef_name [string map [list CORNER $corner] $::env(SPEF_NAME)]
file mkdir $reports
set tag clocks_${view}_$corner
set summary_file [open $reports/${tag}_summary.txt w]

# Read the netlists and parasitics of the view
if {$view eq "flat"} {
  set top urt_quad
  set netlists [list $::env(QUAD_DIR)/final.v $::env(PORT_DIR)/final.v]
  set parasitics [list {} $::env(QUAD_DIR)/$spef_name]
  foreach port {0 1 2 3} {
    lappend parasitics u_port$port $::env(PORT_DIR)/$spef_name
  }
} elseif {$view eq "partition"} {
  set top urt_port
  set netlists [list $::env(PORT_DIR)/final.v]
  set parasitics [list {} $::env(PORT_DIR)/$spef_name]
} else {
  give_up view "unknown view $view"
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ($top eq "urt_quad" ? "constraints/urt_quad_flat.func.sdc" : "constraints/$top.func.sdc")}]
report "clock tree of $top ($view) at $corner"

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

# Read the constraints with propagated clocks
set clock_tree_built 1
if {[catch {with_output_to_variable sdc_log {read_sdc $sdc}} message]} {
  give_up constraints "$sdc: $message"
}
puts -nonewline $sdc_log
set_propagated_clock [all_clocks]
puts "read $sdc"

# Measure the late latency of each sink of a clock
# Registers are sorted by the source edge that triggers them, so an inverting
# tree is counted from the right edge. A sink that the clock does not reach
# is returned apart. The result is {latencies unreached}, latencies as a
# dict of pin name and ps.
proc sink_latencies {clock_name {within ""}} {
  set clock [get_clocks $clock_name]
  lassign [$clock waveform] rise_time fall_time
  set edge_times [list ^ [sta::time_sta_ui $rise_time] v [sta::time_sta_ui $fall_time]]
  set latencies {}
  set unreached {}
  foreach mark {^ v} option {-rise_clock -fall_clock} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {$within ne "" && ![string match $within $name]} {
        continue
      }
      set latency [pin_latency $pin $clock_name $mark [dict get $edge_times $mark]]
      if {$latency eq ""} {
        lappend unreached $name
      } else {
        dict set latencies $name $latency
      }
    }
  }
  list $latencies $unreached
}

# Read the late arrival of one source edge at one pin
proc pin_latency {pin clock_name mark edge_time} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found ""
  foreach line [split $text \n] {
    if {$line eq "" || [string match {\[*} $line]} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      give_up arrivals "unparsed line for [get_full_name $pin]: $line"
    }
    if {$clock ne $clock_name || $edge ne $mark} {
      continue
    }
    set late [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
    if {[llength $late] > 1} {
      give_up arrivals "[get_full_name $pin] sees both transitions from $clock_name $mark"
    }
    if {[llength $late]} {
      set found [expr {[lindex $late 0] - $edge_time}]
    }
  }
  return $found
}

# Summarize a set of latencies as {count min mean max}
proc spread {latencies} {
  set values [dict values $latencies]
  if {![llength $values]} {
    return {0 - - -}
  }
  set total [tcl::mathop::+ {*}$values]
  list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Print one row of the table
proc row {label latencies} {
  lassign [spread $latencies] count low mean high
  if {$count} {
    report [format "%-34s %6d %9.1f %9.1f %9.1f %9.1f" $label $count $low $mean $high [expr {$high - $low}]]
  } else {
    report [format "%-34s %6d %9s %9s %9s %9s" $label 0 - - - -]
  }
}

# Find the clock pins of a port's capture flops
proc capture_clock_pins {port} {
  set pins {}
  foreach data [get_fanout -flat -from [get_ports "rx_data$port\[*\] rx_ctl$port"] -endpoints_only] {
    set cell [get_property $data instance]
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      lappend pins [get_full_name $pin]
    }
  }
  lsort -unique $pins
}

# Split rx_clk sinks into the capture flops and the rest
proc split_rx {latencies capture} {
  set flops {}
  set rest {}
  dict for {name latency} $latencies {
    if {$name in $capture} {
      dict set flops $name $latency
    } else {
      dict set rest $name $latency
    }
  }
  list $flops $rest
}

# Measure the core clock
lassign [sink_latencies core_clk] core unreached
if {![dict size $core]} {
  give_up core_clk "no core_clk sink reached"
}
set listing [open $reports/$tag.txt w]
dict for {name latency} $core {
  puts $listing [format "core_clk %9.1f %s" $latency $name]
}
close $listing
verdict "core_clk sinks" [expr {![llength $unreached]}] \
  "[dict size $core] reached, [llength $unreached] not reached[expr {[llength $unreached] ? ", first [lindex $unreached 0]" : ""}]"

# Find registers that no clock reaches
# A tree cut short leaves its sinks without any clock, so they drop out of
# the sinks above and are counted here.
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
verdict "clocked registers" [expr {![llength $unclocked]}] \
  "[llength $unclocked] registers without a clock[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"

report [format "%-34s %6s %9s %9s %9s %9s" sinks count min_ps mean_ps max_ps skew_ps]

if {$view eq "partition"} {

  # Judge the partition's tree
  row "core_clk" $core
  lassign [spread $core] count low mean high
  verdict "partition insertion" [expr {$high <= $limit(partition_insertion)}] \
    [format "%.1f ps of %s" $high $limit(partition_insertion)]
  verdict "partition skew" [expr {$high - $low <= $limit(partition_skew)}] \
    [format "%.1f ps of %s" [expr {$high - $low}] $limit(partition_skew)]

  # Compare the capture flops with the FIFO write side
  lassign [sink_latencies rx_clk] rx rx_unreached
  lassign [split_rx $rx [capture_clock_pins ""]] flops rest
  row "rx_clk capture flops" $flops
  row "rx_clk FIFO write side" $rest

} else {

  # Judge the top's share up to each partition
  # The share runs to the first cells inside the partition, so it also holds
  # the partition's own wire from its pin.
  set entries {}
  foreach port {0 1 2 3} {
    set entry {}
    foreach pin [get_fanout -flat -from [get_pins u_port$port/core_clk] -pin_levels 1] {
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "input"} {
        set latency [pin_latency $pin core_clk ^ 0.0]
        if {$latency eq ""} {
          give_up "top insertion u_port$port" "core_clk does not reach $name"
        }
        dict set entry $name $latency
      }
    }
    if {![dict size $entry]} {
      give_up "top insertion u_port$port" "no cell on core_clk inside u_port$port"
    }
    dict set entries $port [lindex [spread $entry] 3]
  }

  # Tabulate the quad's sinks
  row "core_clk, every sink of the quad" $core
  set own {}
  dict for {name latency} $core {
    if {![string match u_port* $name]} {
      dict set own $name $latency
    }
  }
  row "core_clk, sinks of the top" $own
  foreach port {0 1 2 3} {
    set inside [dict filter $core key u_port$port/*]
    row "core_clk, u_port$port" $inside
    set share [expr {[lindex [spread $inside] 3] - [dict get $entries $port]}]
    report [format "  top to u_port%s %.1f ps, inside u_port%s at most %.1f ps" $port [dict get $entries $port] $port $share]
  }
  lassign [sink_latencies axi_clk] axi axi_unreached
  row "axi_clk" $axi

  # Judge the top's shares, the total and the skew
  foreach port {0 1 2 3} {
    set entry [dict get $entries $port]
    verdict "top insertion u_port$port" [expr {$entry <= $limit(top_insertion)}] \
      [format "%.1f ps of %s" $entry $limit(top_insertion)]
  }
  lassign [spread $core] count low mean high
  verdict "total insertion" [expr {$high <= $limit(total_insertion)}] \
    [format "%.1f ps of %s" $high $limit(total_insertion)]
  verdict "quad skew" [expr {$high - $low <= $limit(quad_skew)}] \
    [format "%.1f ps of %s" [expr {$high - $low}] $limit(quad_skew)]

  # Match axi_clk to core_clk at the top
  # The two clocks share timed 2:1 paths, so their mean insertions are compared.
  if {![dict size $axi] || [llength $axi_unreached] || ![dict size $own]} {
    verdict "axi match" 0 "[dict size $axi] axi_clk sinks reached, [llength $axi_unreached] not reached"
  } else {
    set gap [expr {[lindex [spread $axi] 2] - [lindex [spread $own] 2]}]
    verdict "axi match" [expr {abs($gap) <= $limit(axi_match)}] \
      [format "axi_clk mean %+.1f ps from core_clk, %s allowed" $gap $limit(axi_match)]
  }

  # Compare each partition's capture flops with its FIFO write side
  foreach port {0 1 2 3} {
    lassign [sink_latencies rx_clk$port u_port$port/*] rx rx_unreached
    lassign [split_rx $rx [capture_clock_pins $port]] flops rest
    row "rx_clk$port capture flops" $flops
    row "rx_clk$port FIFO write side" $rest
  }
}
report "sinks in $reports/$tag.txt; rx_clk rows are for information"

report "clock tree of $top at $corner: $failures failed"
exit [expr {$failures > 0}]
