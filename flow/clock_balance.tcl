# Balance a clock tree to another

# Give the mean of the early and late rising arrival at a pin, at SS
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
  if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "clock_balance: no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Give the mean rising-edge latency of a clock at the level's own registers
# Partition pins and macros are left out, since their latency lies inside.
proc mean_latency {clock {instances *}} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name [$pin instance]]
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[$master isBlock] || ![string match $instances $name]} {
      continue
    }
    set total [expr {$total + [rise_arrival $pin]}]
    incr count
  }
  if {!$count} {
    error "clock_balance: $clock reaches no register"
  }
  expr {$total / $count}
}

# Delay the root of a clock until its registers meet the reference's
# The reference is taken at the registers that talk to the clock's own, given
# by an instance pattern. Each step puts one LVT buffer between the clock port
# and the tree, so the delay grows in even steps and the tree below stays as
# built.
proc balance_clock {clock reference instances tolerance} {
  set target [mean_latency $reference $instances]
  set latency [mean_latency $clock]
  puts [format "clock_balance: %s at %.1f ps, %s at %.1f ps" $clock $latency $reference $target]
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set steps 0
  while {$target - $latency > $tolerance} {
    set loads {}
    foreach term [$port_net getITerms] {
      lappend loads [get_pins [$term getName]]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    estimate_parasitics -placement
    set latency [mean_latency $clock]
    incr steps
    if {$steps > 40} {
      error "clock_balance: $clock still [expr {$target - $latency}] ps early after 40 buffers"
    }
  }
  puts [format "clock_balance: %s at %.1f ps after %d buffers, %s at %.1f ps" $clock $latency $steps $reference $target]
}

# Trim a balanced clock's delay chain on extracted wires
# The estimates before routing put the core tree some tens of ps later than
# extraction does, while the delay chain comes out as estimated. The chain is
# therefore cut or grown here by whole steps, each step being the chain's mean
# buffer delay, and the changed nets are routed by the caller.
proc trim_clock {clock reference instances} {
  set target [mean_latency $reference $instances]
  set latency [mean_latency $clock]
  set delays [lsort [lmap cell [get_cells -quiet ${clock}_delay*] {get_full_name $cell}]]
  if {![llength $delays]} {
    error "clock_balance: $clock has no delay chain to trim"
  }
  set total 0.0
  foreach name $delays {
    set total [expr {$total + [rise_arrival [get_pins $name/Y]] - [rise_arrival [get_pins $name/A]]}]
  }
  set step [expr {$total / [llength $delays]}]
  set count [expr {round(($latency - $target) / $step)}]
  puts [format "clock_balance: %s at %.1f ps, %s at %.1f ps, steps of %.1f ps, %d to take out" \
    $clock $latency $reference $target $step $count]
  if {$count > [llength $delays]} {
    error "clock_balance: $clock is late by more than its whole chain"
  }
  for {set index 0} {$index < $count} {incr index} {
    remove_buffers [list [lindex $delays $index]]
  }
  for {set index 0} {$index < -$count} {incr index} {
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    set loads {}
    foreach term [$port_net getITerms] {
      lappend loads [get_pins [$term getName]]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
  }
  return $count
}
