# Timing repair on the routed layout

source flow/open.tcl
set ::clock_tree_built 1
load_stage 6_route

set top_layer $::env(TOP_LAYER)
set reports $build/reports/7_eco
file mkdir $reports
set_routing_layers -signal M2-$top_layer -clock M5-M6
set route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0]

# Give the worst setup slack at the slow corner and hold slack at the fast one
proc worst_slacks {} {
  list [worst_slack -max -scene SS] [worst_slack -min -scene FF]
}

# Count the pins over their slew or capacitance limit
proc limit_violations {} {
  unset_case_analysis [get_ports scan_mode]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set_case_analysis 0 [get_ports scan_mode]
  regexp -all {VIOLATED} $text
}

# Route the nets that a repair changed
proc route_changes {name} {
  global reports route_args
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_$name.rpt
  detailed_route -output_drc $reports/${name}_drc.rpt {*}$route_args
}

# Time the routed layout on the sign-off's extraction
remove_fillers
extract_layout 7_eco_routed

# Size the clock trunk's drivers by their routed edges
# The tree builder sizes the trunk on its own wire estimates. On the top's
# extracted layout two hops of about 170 um, each from a BUFx8 to a BUFx16f
# (clkbuf_2_0_0_core_clk and its axi_clk copy), reached 152 and 159 ps at SS,
# over the 150 ps limit that the sign-off holds every pin to. The driver of
# each clock net whose loads see more than the aim below goes up the tree's
# buffer sizes until they see less, or until the largest. An axi_clk copy of
# a trunk buffer sees the same wire and is sized the same, so the two clocks
# still track, and the trim that follows reads the sized tree.
set clock_edge_aim 140.0
set clock_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Largest edge at the loads of an instance's output net
proc load_edge {inst} {
  set net [[$inst findITerm Y] getNet]
  set edge 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set pin [get_pins [$term getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set edge [expr {max($edge, [get_property $pin $property])}]
    }
  }
  return $edge
}

proc size_clock_drivers {aim sizes} {
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    set output [$inst findITerm Y]
    if {$index < 0 || $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set before [load_edge $inst]
    if {$before <= $aim} {
      continue
    }
    set from [[$inst getMaster] getName]
    if {$index == [llength $sizes] - 1} {
      puts [format "clock driver %s: %s, the largest size, loads' edge %.1f ps at SS" [$inst getName] $from $before]
      continue
    }
    while {[load_edge $inst] > $aim && $index < [llength $sizes] - 1} {
      incr index
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
    }
    puts [format "clock driver %s: %s to %s, loads' edge %.1f to %.1f ps at SS" \
      [$inst getName] $from [[$inst getMaster] getName] $before [load_edge $inst]]
    incr sized
  }
  return $sized
}

# Split a clock hop that the largest driver cannot carry
# On the top's trunk one BUFx16f drives 104 um west and 190 um east, and the
# far load's edge read 152.4 ps at SS. A repeater of the largest size halfway
# along the hop drives the loads over the aim, on the net's own rule.
proc split_clock_hops {aim sizes} {
  set largest [lindex $sizes end]
  set split 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $largest} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [load_edge $inst] <= $aim} {
      continue
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set pin [get_pins [$term getName]]
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $aim} {
        lappend far $pin
        lassign [$term getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    lassign [$output getAvgXY] found driver_x driver_y
    set units [[ord::get_db_block] getDefUnits]
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $units}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $units}]
    set repeater [insert_buffer -buffer_cell $largest -load_pins $far -location [list $x $y] \
      -buffer_name clock_repeater -net_name clock_repeater_net]
    set new_net [[[ord::get_db_block] findInst [get_full_name $repeater]] findITerm Y]
    set new_net [$new_net getNet]
    $new_net setSigType CLOCK
    $new_net setNonDefaultRule [$net getNonDefaultRule]
    puts [format "clock hop %s: repeater %s at (%.1f, %.1f) drives %d loads" \
      [$net getName] [get_full_name $repeater] $x $y [llength $far]]
    incr split
  }
  return $split
}

global_route -start_incremental
set sized_clock_drivers [size_clock_drivers $clock_edge_aim $clock_sizes]
puts "clock drivers sized by their routed edges: $sized_clock_drivers"
set split_clock_hops [split_clock_hops $clock_edge_aim $clock_sizes]
puts "clock hops split by a repeater: $split_clock_hops"
if {$sized_clock_drivers || $split_clock_hops} {
  route_changes clock_edges
  extract_layout 7_eco_routed
} else {
  global_route -end_incremental
}

# Trim the axi_clk delay chain to the routed core tree
# The estimates that set the chain at the clock tree stage read the core tree
# a little differently from extraction.
if {[llength [get_ports -quiet axi_clk]]} {
  source flow/clock_balance.tcl
  global_route -start_incremental
  if {[trim_clock axi_clk core_clk u_reg_bridge.*] != 0} {
    route_changes trim
    extract_layout 7_eco_routed
  } else {
    global_route -end_incremental
  }
  report_tracking axi_clk core_clk u_reg_bridge.*
}

# Keep more hold in hand at the SRAMs' inputs
# Timed with every coupling removed at FF, the crosstalk bound takes 8 to 25 ps
# of hold from the SRAMs' data and address pins and little elsewhere, because
# those buses run side by side to the pins and switch on one edge. This
# session's repair therefore keeps 10 ps more there alone, by a larger hold
# uncertainty at the SRAMs' clock pins. The sign-off's constraints are as
# written.
set sram_clocks [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] \
  -filter "name == clk || name == wclk || name == rclk"]
set_clock_uncertainty -hold 18 $sram_clocks
puts "routed repair: 10 ps more hold kept at [llength $sram_clocks] SRAM clock pins"

# Keep more hold in hand at the partitions' inputs
# Timed flat, the scan inputs that pass from the top's pins to a partition's
# first chain flop read 5 ps less hold than the top reads against the
# partition's view, so the top's repair keeps 6 ps more at the partition pins.
set partition_clocks [get_pins -quiet u_port*/core_clk]
if {[llength $partition_clocks]} {
  set_clock_uncertainty -hold 14 $partition_clocks
  puts "routed repair: 6 ps more hold kept at [llength $partition_clocks] partition clock pins"
}

# Repair on extracted wires, routing each round's changes
# The repair reads the same parasitics as the sign-off, so the top keeps only
# a few ps in hand. Hold keeps 6 ps in the partitions, whose hold reads a few
# ps worse in flat timing than alone.
set setup_margin 5
set hold_margin [expr {$level eq "urt_quad" ? 5 : 6}]
puts "routed repair margins: setup $setup_margin ps, hold $hold_margin ps"
for {set round 1} {$round <= 3} {incr round} {
  lassign [worst_slacks] setup hold
  set violations [limit_violations]
  puts [format "routed repair, round %d: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over a limit" \
    $round $setup $hold $violations]
  if {$setup >= 0 && $hold >= $hold_margin - 1 && $violations == 0} {
    break
  }
  if {$round > 1 && $setup == $last_setup && $hold == $last_hold && $violations == $last_violations} {
    puts "routed repair: the last round changed nothing"
    break
  }
  set last_setup $setup
  set last_hold $hold
  set last_violations $violations
  global_route -start_incremental
  repair_limits
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
  route_changes round$round
  extract_layout 7_eco_routed
}
lassign [worst_slacks] setup hold
puts [format "routed repair, done: setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
file delete $build/7_eco_routed.spef $build/7_eco_routed.def

# Fill the rows again
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement

save_stage 7_eco
