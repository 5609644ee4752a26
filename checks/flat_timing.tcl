# Flat timing of the quad

set mode $::env(MODE)
set quad_dir $::env(QUAD_DIR)
set partition_dir $::env(PORT_DIR)
set reports $::env(CHECK_REPORTS)
set clocks [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "propagated"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/urt_quad_flat.$mode.sdc"}]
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

# Stop on what cannot be read
proc give_up {name detail} {
  report "check $name: FAIL ($detail)"
  report "flat timing could not run"
  exit 1
}

source flow/open.tcl
file mkdir $reports
set tag flat_${mode}_$corner
set summary_file [open $reports/${tag}_summary.txt w]
report "flat timing of urt_quad in $mode mode at $corner, clocks $clocks"

# Link the top over the partition netlist
# The partition's timing view is left out, so each u_port instance links to
# the netlist module and is timed cell by cell.
set quad_netlist $quad_dir/final.v
set partition_netlist $partition_dir/final.v
foreach netlist [list $quad_netlist $partition_netlist] {
  if {![file readable $netlist]} {
    give_up netlist "no file $netlist"
  }
  if {[catch {read_verilog $netlist} message]} {
    give_up netlist "$netlist: $message"
  }
}
if {[catch {link_design -hier urt_quad} message]} {
  give_up netlist "link: $message"
}
set partitions {u_port0 u_port1 u_port2 u_port3}
foreach partition $partitions {
  if {![llength [get_cells -quiet $partition]]} {
    give_up netlist "no instance $partition in $quad_netlist"
  }
  if {![llength [get_cells -quiet $partition/*]]} {
    give_up netlist "$partition is empty, so urt_port did not link from $partition_netlist"
  }
}
puts "linked $quad_netlist with $partition_netlist"

# Read the parasitics of the top and of each partition copy
# Each file must match its netlist.
set spef_name [string map [list CORNER $corner] $::env(SPEF_NAME)]
set quad_spef $quad_dir/$spef_name
set partition_spef $partition_dir/$spef_name
foreach spef [list $quad_spef $partition_spef] {
  if {![file readable $spef]} {
    give_up parasitics "no file $spef"
  }
}
if {[catch {with_output_to_variable spef_log {read_spef $quad_spef}} message]} {
  give_up parasitics "$quad_spef: $message"
}
foreach partition $partitions {
  if {[catch {with_output_to_variable partition_log {read_spef -path $partition $partition_spef}} message]} {
    give_up parasitics "$partition_spef for $partition: $message"
  }
  append spef_log $partition_log
}
puts -nonewline $spef_log
set spef_warnings [regexp -all -line {^\[WARNING} $spef_log]
verdict spef [expr {$spef_warnings == 0}] "$spef_warnings warnings while reading $quad_spef and $partition_spef"

# Time once before the constraints
# The first timing of a session warns of nets without parasitics, which would
# otherwise be counted against the constraints read next.
with_output_to_variable first_timing {report_wns}

# Read the top's constraints
# A propagated session marks the tree as built before the SDC, so that the
# port budgets count from the mean clock arrival as they do at sign-off.
if {$clocks eq "propagated"} {
  set clock_tree_built 1
}
if {[catch {with_output_to_variable sdc_log {read_sdc $sdc}} message]} {
  give_up constraints "$sdc: $message"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Count the warnings of the constraints
set sdc_warnings [regexp -all -line {^\[WARNING} $sdc_log]
puts -nonewline $sdc_log
verdict constraints [expr {$sdc_warnings == 0}] "$sdc, $sdc_warnings warnings"

# Check that every loaded net has parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [string match {\[*} $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    give_up parasitics "unparsed annotation line: $line"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
set listing [open $reports/${tag}_unannotated.txt w]
puts $listing [join $missing \n]
close $listing
verdict parasitics [expr {![llength $missing]}] \
  "[llength $missing] loaded nets without parasitics, listed in $reports/${tag}_unannotated.txt"

# Sum the slack of one path group
# Each endpoint counts once, with its worst path.
proc group_summary {group delay} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
  if {![llength $worst]} {
    return {}
  }
  set wns [get_property [lindex $worst 0] slack]
  set ends {}
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack >= 0} {
      continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $ends $endpoint] || $slack < [dict get $ends $endpoint]} {
      dict set ends $endpoint $slack
    }
  }
  set tns 0.0
  foreach slack [dict values $ends] {
    set tns [expr {$tns + $slack}]
  }
  return [list $wns $tns [dict size $ends]]
}

# Find the path groups
set groups {}
foreach path [find_timing_paths -path_delay min_max -group_path_count 1] {
  lappend groups [$path path_group_name]
}
set groups [lsort -unique $groups]
if {![llength $groups]} {
  give_up paths "no timed path in the design"
}

# Tabulate setup and hold by group
report [format "%-14s %10s %12s %8s %10s %12s %8s" group setup_wns setup_tns failing hold_wns hold_tns failing]
set results {}
foreach group $groups {
  set row [format "%-14s" [string map {{ } _} $group]]
  foreach delay {max min} {
    set summary [group_summary $group $delay]
    dict set results $group $delay $summary
    if {[llength $summary]} {
      lassign $summary wns tns count
      append row [format " %10.1f %12.1f %8d" $wns $tns $count]
    } else {
      append row [format " %10s %12s %8s" - - -]
    }
  }
  report $row
}

# Judge setup at the slow corner and hold at every corner
foreach group $groups {
  foreach delay {max min} check {setup hold} {
    if {$check eq "setup" && $corner ne "SS"} {
      continue
    }
    set summary [dict get $results $group $delay]
    if {![llength $summary]} {
      continue
    }
    lassign $summary wns tns count
    verdict "$check [string map {{ } _} $group]" [expr {$count == 0}] \
      [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns $count]
  }
}
if {$corner ne "SS"} {
  report "setup at $corner is listed and not judged"
}

# Keep the worst paths of each group
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${tag}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${tag}_hold.txt
report "paths in $reports/${tag}_setup.txt and ${tag}_hold.txt"

report "flat timing in $mode mode at $corner: $failures failed"
exit [expr {$failures > 0}]
