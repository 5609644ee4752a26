# Crosstalk bound of one view

set start [clock seconds]
set view $::env(VIEW)
set mode $::env(MODE)
set factor $::env(COUPLING)
set check $::env(CHECK_KIND)
set corner $::env(CORNER)
set quad_dir $::env(QUAD_DIR)
set partition_dir $::env(PORT_DIR)
set reports $::env(CHECK_REPORTS)
set worst_count 20

# Print a line and keep it in the session's summary
proc report {line} {
  puts $line
  if {[info exists ::summary_file]} {
    puts $::summary_file $line
    flush $::summary_file
  }
}

# Stop on what cannot be read or timed
proc give_up {name detail} {
  report "check $name: FAIL ($detail)"
  report "crosstalk bound could not run"
  exit 1
}

# Give the reason that the class script stopped on
proc script_error {output} {
  set lines [lsearch -all -inline [split [string trim $output] \n] "coupling_classes: *"]
  if {![llength $lines]} {
    set lines [split [string trim $output] \n]
  }
  return [lindex $lines end]
}

if {$check eq "setup"} {
  set delay max
} elseif {$check eq "hold"} {
  set delay min
} else {
  give_up settings "CHECK_KIND must be setup or hold, not $check"
}
if {![string is double -strict $factor] || $factor < 0} {
  give_up settings "COUPLING must be a factor of 0 or more, not $factor"
}

# Find the netlists, parasitics and constraints of the view
# The top alone takes the partition as its timing view, which flow/open.tcl
# reads from BLOCK_LIBS. The flat view reads the partition's wires into each
# copy, as the flat timing check does.
set spef_name [string map [list CORNER $corner] $::env(SPEF_NAME)]
set partitions {u_port0 u_port1 u_port2 u_port3}
switch -- $view {
  urt_port {
    set top urt_port
    set netlists [list $partition_dir/final.v]
    set parasitics [list {} $partition_dir/$spef_name]
    set sdc constraints/urt_port.$mode.sdc
  }
  urt_quad {
    set top urt_quad
    set netlists [list $quad_dir/final.v]
    set parasitics [list {} $quad_dir/$spef_name]
    set sdc constraints/urt_quad.$mode.sdc
  }
  flat {
    set top urt_quad
    set netlists [list $quad_dir/final.v $partition_dir/final.v]
    set parasitics [list {} $quad_dir/$spef_name]
    foreach partition $partitions {
      lappend parasitics $partition $partition_dir/$spef_name
    }
    set sdc constraints/urt_quad_flat.$mode.sdc
  }
  default {
    give_up settings "unknown view $view"
  }
}
set inputs [concat $netlists [lsort -unique [dict values $parasitics]] [list $sdc]]
if {$view eq "urt_quad"} {
  foreach block $::env(BLOCK_LIBS) {
    lappend inputs [string map [list CORNER $corner] $block]
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up inputs "no file $file"
  }
}

source flow/open.tcl
file mkdir $reports
set tag crosstalk_${view}_${mode}_$corner
set summary_file [open $reports/${tag}_summary.txt w]
report "crosstalk bound of $view in $mode mode at $corner: $check with every coupling capacitance times $factor, clocks included"
report "The bound takes every neighbour as switching at the worst moment. It is an estimate, not a sign-off check."

# Class every net of the view's parasitics
# The script refuses a file without coupling capacitance, because the bound
# would then equal plain timing.
set spef_args {}
foreach spef [lsort -unique [dict values $parasitics]] {
  set copies [lsort [dict keys [dict filter $parasitics value $spef]]]
  if {$copies eq [list {}]} {
    lappend spef_args $spef
  } else {
    lappend spef_args $spef@[join $copies ,]
  }
}
set nets_file $reports/${tag}_nets.tsv
if {[catch {exec python3 scripts/coupling_classes.py nets --out $nets_file {*}$spef_args 2>@1} output]} {
  puts $output
  give_up couplings [script_error $output]
}
foreach line [split $output \n] {
  if {[string match "*coupling entries*" $line]} {
    report "check couplings: ok ($line)"
  }
}

# Link the netlists
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    give_up netlist "$netlist: $message"
  }
}
if {[catch {link_design -hier $top} message]} {
  give_up netlist "link: $message"
}
if {$top eq "urt_quad"} {
  foreach partition $partitions {
    if {![llength [get_cells -quiet $partition]]} {
      give_up netlist "no instance $partition in [lindex $netlists 0]"
    }
    set inner [llength [get_cells -quiet $partition/*]]
    if {$view eq "flat" && !$inner} {
      give_up netlist "$partition is empty, so urt_port did not link from $partition_dir/final.v"
    }
    if {$view eq "urt_quad" && $inner} {
      give_up netlist "$partition linked as a netlist, not as the partition's timing view"
    }
  }
}
puts "linked [join $netlists " with "]"

# Read every parasitic file with one coupling factor
# Reading a file again replaces the wires of every net that it holds.
proc read_parasitics {coupling} {
  global parasitics
  set log {}
  foreach {path spef} $parasitics {
    set options [list -coupling_reduction_factor $coupling]
    if {$path ne ""} {
      lappend options -path $path
    }
    if {[catch {with_output_to_variable spef_log {read_spef {*}$options $spef}} message]} {
      give_up parasitics "$spef $options: $message"
    }
    append log $spef_log
  }
  puts -nonewline $log
  set warnings [regexp -all -line {^\[WARNING} $log]
  if {$warnings} {
    give_up parasitics "$warnings warnings while reading the parasitics at factor $coupling"
  }
}
read_parasitics $factor

# Time once before the constraints
# The first timing of a session warns of nets without parasitics, which would
# otherwise be counted against the constraints read next.
with_output_to_variable first_timing {report_wns}

# Read the constraints with the clock trees built
set clock_tree_built 1
if {[catch {with_output_to_variable sdc_log {read_sdc $sdc}} message]} {
  give_up constraints "$sdc: $message"
}
puts -nonewline $sdc_log
set_propagated_clock [all_clocks]
report "constraints $sdc, [regexp -all -line {^\[WARNING} $sdc_log] warnings"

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
if {[llength $missing]} {
  set listing [open $reports/${tag}_unannotated.txt w]
  puts $listing [join $missing \n]
  close $listing
  give_up parasitics "[llength $missing] loaded nets without parasitics, listed in $reports/${tag}_unannotated.txt"
}
report "check parasitics: ok (every loaded net annotated)"

# Find the path groups of the check
set groups {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
  lappend groups [$path path_group_name]
}
set groups [lsort -unique $groups]
if {![llength $groups]} {
  give_up paths "no $check path in the design"
}

# Sum worst slack, total negative slack and failing endpoints by group
# Each endpoint counts once, with its worst path, in its group and in all.
proc figures {} {
  global groups delay
  set result {}
  set every {}
  set worst {}
  foreach group $groups {
    set first [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
    set wns [get_property [lindex $first 0] slack]
    lappend worst $wns
    set ends {}
    foreach path [find_timing_paths -path_group [list $group] -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$slack >= 0} {
        continue
      }
      set endpoint [get_full_name [get_property $path endpoint]]
      foreach name {ends every} {
        if {![dict exists [set $name] $endpoint] || $slack < [dict get [set $name] $endpoint]} {
          dict set $name $endpoint $slack
        }
      }
    }
    set tns 0.0
    foreach slack [dict values $ends] {
      set tns [expr {$tns + $slack}]
    }
    dict set result $group [list $wns $tns [dict size $ends]]
  }
  set tns 0.0
  foreach slack [dict values $every] {
    set tns [expr {$tns + $slack}]
  }
  dict set result all [list [tcl::mathfunc::min {*}$worst] $tns [dict size $every]]
  return $result
}

# Time the bound and keep the pins of the worst paths
set bound [figures]
set worst {}
foreach path [lrange [find_timing_paths -path_delay $delay -group_path_count $worst_count \
                        -endpoint_path_count 1 -sort_by_slack] 0 [expr {$worst_count - 1}]] {
  set through {}
  foreach point [lrange [get_property $path points] 0 end-1] {
    lappend through -through [get_property $point pin]
  }
  lappend worst [list [get_property $path endpoint] [get_property $path slack] $through]
}

# Write each worst path through its own pins
# The same pins are timed again at factor 1, so that the cost of the bound
# can be split stage by stage.
proc write_worst {file} {
  global worst delay
  file delete $file
  foreach item $worst {
    lassign $item endpoint slack through
    report_checks -path_delay $delay {*}$through -to $endpoint -format json >> $file
  }
}
write_worst $reports/${tag}_worst.json
report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
  -format json > $reports/${tag}_failing.json
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {cap slew net} -digits 1 \
  > $reports/${tag}_paths.txt

# Time the same layout at factor 1 in the same session
read_parasitics 1.0
set plain [figures]
write_worst $reports/${tag}_worst_1.json
set reference [open $reports/${tag}_reference.txt w]
set moved 0
foreach item $worst {
  lassign $item endpoint slack
  set again [find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1]
  if {![llength $again]} {
    give_up paths "no path to [get_full_name $endpoint] at factor 1"
  }
  set slack_one [get_property [lindex $again 0] slack]
  if {abs($slack_one - $slack) > 1e-3} {
    incr moved
  }
  puts $reference "[get_full_name $endpoint] $slack_one"
}
close $reference
if {!$moved} {
  give_up couplings "the factor $factor moved the slack of none of the $worst_count worst endpoints"
}

# Tabulate both readings by group
report "$check by group, at factor $factor and at factor 1 (ps)"
report [format "%-14s %10s %12s %8s %10s %12s %8s" group wns tns failing wns_1 tns_1 failing_1]
foreach group [concat $groups all] {
  lassign [dict get $bound $group] wns tns count
  lassign [dict get $plain $group] wns_one tns_one count_one
  report [format "%-14s %10.1f %12.1f %8d %10.1f %12.1f %8d" [string map {{ } _} $group] \
            $wns $tns $count $wns_one $tns_one $count_one]
}
report "paths at factor $factor in $reports/${tag}_paths.txt"

# Class the nets of the worst and failing paths
if {[catch {exec python3 scripts/coupling_classes.py paths --nets $nets_file \
              --check $check --worst $reports/${tag}_worst.json --worst-at-1 $reports/${tag}_worst_1.json \
              --failing $reports/${tag}_failing.json \
              --reference $reports/${tag}_reference.txt 2>@1} output]} {
  puts $output
  give_up classes [script_error $output]
}
foreach line [split $output \n] {
  report $line
}

report "session time [expr {[clock seconds] - $start}] s"
report "crosstalk bound: done"
close $summary_file
