# Balance a clock tree to another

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
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      error "clock_balance: no rising arrival of $clock at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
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
