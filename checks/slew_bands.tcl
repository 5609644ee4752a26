# Transitions of a routed level by band
#
# Each net counts once, with the largest transition over its input pins
# (either edge), read at the corner with the level's routed parasitics and its
# functional constraints. The top is read alone, with the partition as its
# timing view, so the partitions' input pins count at the top and their own
# nets do not. This is a report of the layout, not a check: it fails only when
# it cannot read or count.

set view $::env(VIEW)
set corner $::env(CORNER)
set quad_dir $::env(QUAD_DIR)
set partition_dir $::env(PORT_DIR)
set reports $::env(CHECK_REPORTS)
set bands {100 150 200 320}

# Print a line and keep it in the summary
proc report {line} {
  puts $line
  if {[info exists ::summary_file]} {
    puts $::summary_file $line
    flush $::summary_file
  }
}

proc give_up {detail} {
  report "transition bands could not run: $detail"
  exit 1
}

set spef_name [string map [list CORNER $corner] $::env(SPEF_NAME)]
switch -- $view {
  urt_port {
    set netlist $partition_dir/final.v
    set spef $partition_dir/$spef_name
  }
  urt_quad {
    set netlist $quad_dir/final.v
    set spef $quad_dir/$spef_name
  }
  default {
    give_up "unknown view $view"
  }
}
set sdc constraints/$view.func.sdc
set inputs [list $netlist $spef $sdc]
if {$view eq "urt_quad"} {
  foreach block $::env(BLOCK_LIBS) {
    lappend inputs [string map [list CORNER $corner] $block]
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "no file $file"
  }
}

source flow/open.tcl
file mkdir $reports
set summary_file [open $reports/slew_bands_${view}_${corner}_summary.txt w]
report "transitions of $view at $corner: each net's largest transition over its input pins, functional constraints, parasitics of $spef"

if {[catch {read_verilog $netlist} message]} {
  give_up "$netlist: $message"
}
if {[catch {link_design $view} message]} {
  give_up "link: $message"
}
if {[catch {with_output_to_variable spef_log {read_spef $spef}} message]} {
  give_up "$spef: $message"
}
if {[regexp -all -line {^\[WARNING} $spef_log]} {
  puts $spef_log
  give_up "warnings while reading $spef"
}
set clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "$sdc: $message"
}
set_propagated_clock [all_clocks]

# Largest transition at the input pins of each net
set worst_of [dict create]
set worst_pin [dict create]
set pins 0
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      give_up "unparsed $property of [get_full_name $pin]: $value"
    }
    set slew [expr {max($slew, $value)}]
  }
  incr pins
  set name [get_full_name $net]
  if {![dict exists $worst_of $name] || $slew > [dict get $worst_of $name]} {
    dict set worst_of $name $slew
    dict set worst_pin $name [get_full_name $pin]
  }
}
if {$pins == 0 || [dict size $worst_of] == 0} {
  give_up "no input pin on a net"
}

# Count by band and name the worst
set counts [lrepeat [llength $bands] 0]
set worst_net ""
set worst 0.0
dict for {name slew} $worst_of {
  for {set index 0} {$index < [llength $bands]} {incr index} {
    if {$slew > [lindex $bands $index]} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_net $name
  }
}
report "nets with loads: [dict size $worst_of], input pins: $pins"
for {set index 0} {$index < [llength $bands]} {incr index} {
  report [format "over %d ps: %d nets" [lindex $bands $index] [lindex $counts $index]]
}
report [format "worst: %.1f ps on %s at %s" $worst $worst_net [dict get $worst_pin $worst_net]]
close $summary_file
exit 0
