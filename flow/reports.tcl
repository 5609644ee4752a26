# Timing reports of one view, mode and corner

source flow/open.tcl
set view $::env(REPORT_VIEW)
set mode $::env(MODE)
set reports $::env(REPORTS)
set tag ${view}_${mode}_$corner
file mkdir $reports

proc give_up {detail} {
  puts "reports: FAIL ($detail)"
  exit 1
}

# Read the routed netlists and their wires
# A level alone is read from its database. The flat view links the top over
# the partition netlist and reads the partition's wires into each copy.
set spef_log {}
if {$view eq "flat"} {
  set sdc constraints/urt_quad_flat.$mode.sdc
  foreach netlist [list $::env(QUAD_DIR)/final.v $::env(PORT_DIR)/final.v] {
    if {[catch {read_verilog $netlist} message]} {
      give_up "$netlist: $message"
    }
  }
  if {[catch {link_design -hier urt_quad} message]} {
    give_up "link: $message"
  }
  foreach port {0 1 2 3} {
    if {![llength [get_cells -quiet u_port$port/*]]} {
      give_up "u_port$port is empty, so urt_port did not link"
    }
  }
  set parasitics [list {} $::env(QUAD_DIR)/final.spef]
  foreach port {0 1 2 3} {
    lappend parasitics u_port$port $::env(PORT_DIR)/final.spef
  }
} elseif {$view in {urt_port urt_quad}} {
  set sdc constraints/$view.$mode.sdc
  if {[catch {read_db $build/final.odb} message]} {
    give_up "$build/final.odb: $message"
  }
  set parasitics [list {} $build/final.spef]
} else {
  give_up "unknown view $view"
}
foreach {path spef} $parasitics {
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {with_output_to_variable log {read_spef {*}$options $spef}} message]} {
    give_up "$spef $options: $message"
  }
  append spef_log $log
}
puts -nonewline $spef_log

# Time once before the constraints
# The first timing warns of nets without parasitics, which would otherwise
# be mixed with the warnings of the constraints.
with_output_to_variable first_timing {report_wns}

# Read the constraints with the clock trees built
set clock_tree_built 1
if {[catch {with_output_to_variable sdc_log {read_sdc $sdc}} message]} {
  give_up "$sdc: $message"
}
puts -nonewline $sdc_log
set_propagated_clock [all_clocks]
set sdc_warnings [regexp -all -line {^\[WARNING} $sdc_log]
set spef_warnings [regexp -all -line {^\[WARNING} $spef_log]

# Sort each endpoint into its clock and check
# Recovery and removal go to the clock of their register, and bounded
# crossings and resets keep their own group, path delay.
proc check_kind {role} {
  switch -- $role {
    setup - "output setup" - "gated clock setup" { return setup }
    hold - "output hold" - "gated clock hold" { return hold }
    recovery - removal { return $role }
    default { return [expr {[string match "*setup*" $role] ? "setup" : "hold"}] }
  }
}

proc add_path {path} {
  global summary
  set group [$path path_group_name]
  if {$group eq "asynchronous"} {
    set group [get_name [[$path target_clk_edge] clock]]
  }
  set key [list [string map {{ } _} $group] [check_kind [$path check_role]]]
  set slack [get_property $path slack]
  if {![dict exists $summary $key]} {
    dict set summary $key [list $slack 0.0 0]
  }
  lassign [dict get $summary $key] worst tns count
  if {$slack < 0} {
    set tns [expr {$tns + $slack}]
    incr count
  }
  dict set summary $key [list [expr {min($worst, $slack)}] $tns $count]
}

# Take every endpoint of the groups that mix checks, and elsewhere the worst
# path and every failing endpoint
set summary {}
set groups {}
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    lappend groups [$path path_group_name]
  }
}
set groups [lsort -unique $groups]
if {![llength $groups]} {
  give_up "no timed path"
}
foreach group $groups {
  foreach delay {max min} {
    if {$group in {asynchronous {path delay}}} {
      set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    } else {
      set paths [concat \
        [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1] \
        [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max -1e-6]]
      # The worst path is counted again among the failing ones
      if {[llength $paths] > 1 && [get_property [lindex $paths 0] slack] < 0} {
        set paths [lrange $paths 1 end]
      }
    }
    foreach path $paths {
      add_path $path
    }
  }
}

# Write the summary
set output [open $reports/$tag.txt w]
proc section {title} {
  puts $::output "== $title"
}
section "summary of $view in $mode mode at $corner"
puts $output "constraints $sdc ($sdc_warnings warnings), parasitics [lsort -unique [dict values $parasitics]] ($spef_warnings warnings)"
foreach line [regexp -all -inline -line {^\[WARNING.*$} "$sdc_log$spef_log"] {
  puts $output "  $line"
}
puts $output [format "%-14s %-9s %10s %12s %8s" group check wns_ps tns_ps failing]
foreach key [lsort -dictionary [dict keys $summary]] {
  lassign [dict get $summary $key] worst tns count
  puts $output [format "%-14s %-9s %10.1f %12.1f %8d" {*}$key $worst $tns $count]
}
foreach kind {setup hold recovery removal} {
  if {![llength [lsearch -all -index 1 [dict keys $summary] $kind]]} {
    puts $output "no $kind check in $mode mode"
  }
}

# Write the worst paths of each group
section "setup and recovery paths, five per group"
with_output_to_variable text {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
puts $output $text
section "hold and removal paths, five per group"
with_output_to_variable text {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
puts $output $text

# Check slew, load and fanout
section "slew, capacitance and fanout"
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout}
foreach check {slew capacitance fanout} {
  if {[string match "*max $check*" $text]} {
    puts $output "max $check: [sta::max_${check}_violation_count] pins over their limit"
  } else {
    puts $output "max $check: neither the constraints nor the libraries set a limit"
  }
}
puts $output $text
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $output $text
section end
close $output

puts [exec sed -n {/^== summary/,/^== setup/p} $reports/$tag.txt]
puts "reports: wrote $reports/$tag.txt"
