# Balance a clock tree to another

# Give the mean of the early and late rising arrival at a pin, at SS unless asked
proc rise_arrival {pin {scene SS}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "clock_balance: no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Give the mean rising-edge latency of a clock at the level's own registers
# Partition pins and macros are left out, since their latency lies inside.
proc mean_latency {clock {instances *} {scene SS}} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name [$pin instance]]
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[$master isBlock] || ![string match $instances $name]} {
      continue
    }
    set total [expr {$total + [rise_arrival $pin $scene]}]
    incr count
  }
  if {!$count} {
    error "clock_balance: $clock reaches no register"
  }
  expr {$total / $count}
}

# Give the buffers of a clock tree from its port down to a register
# The list runs from the port's side. A clock gate or any cell other than a
# buffer on the way ends the search with an empty list.
proc clock_buffers {pin} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $pin]]
  set buffers {}
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return [lreverse $buffers]
    }
    set driver ""
    foreach each [$net getITerms] {
      if {[$each isOutputSignal]} {
        set driver [$each getInst]
      }
    }
    if {$driver eq "" || ![[$driver getMaster] isBlock] && ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    lappend buffers $driver
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return {}
    }
  }
}

# Give the depth of a clock's own tree, in buffers from its port to a register
proc tree_depth {clock} {
  set depths {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set buffers [clock_buffers $pin]
    if {[llength $buffers]} {
      lappend depths [llength $buffers]
    }
  }
  if {![llength $depths]} {
    error "clock_balance: no register of $clock hangs on buffers alone"
  }
  lindex [lsort -integer $depths] [expr {[llength $depths] / 2}]
}

# Lead a clock along the route of the reference's tree
# The reference reaches the registers of the given instances through long
# trunks that are mostly wire, while a chain of delay buffers is all cell
# delay, so the two drift apart between the slow and fast corners. Each step
# here puts a copy of one reference trunk buffer, of the same cell, beside it,
# so that the clock crosses the same distances on the same layers and its
# delay follows the reference at every corner. The copies stop short of the
# reference's leaves by the depth of the clock's own tree, which takes their
# place. The reference path is that of the register nearest the mean.
proc track_clock {clock reference instances} {
  set block [ord::get_db_block]
  set target [mean_latency $reference $instances]
  set best ""
  set best_error 0.0
  foreach pin [all_registers -clock $reference -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {![string match $instances $name]} {
      continue
    }
    set buffers [clock_buffers $pin]
    if {![llength $buffers]} {
      continue
    }
    set error [expr {abs([rise_arrival $pin] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $buffers
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "clock_balance: no register of $instances hangs on $reference buffers alone"
  }
  set depth [tree_depth $clock]
  set count [expr {[llength $best] - $depth}]
  if {$count < 1} {
    error "clock_balance: $reference has [llength $best] levels against $depth of $clock"
  }
  puts [format "clock_balance: %s follows %d of the %d %s buffers to %s" \
    $clock $count [llength $best] $reference $instances]

  # Insert the copies from the leaf side, each beside its original
  set port_net [[$block findBTerm $clock] getNet]
  set copies {}
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set original [lindex $best $index]
    set loads {}
    foreach term [$port_net getITerms] {
      lappend loads [get_pins [$term getName]]
    }
    set master [[$original getMaster] getName]
    insert_buffer -buffer_cell $master -load_pins $loads \
      -buffer_name ${clock}_track -net_name ${clock}_track
    set copy ""
    foreach term [$port_net getITerms] {
      if {[string match ${clock}_track* [[$term getInst] getName]]} {
        set copy [$term getInst]
      }
    }
    if {$copy eq ""} {
      error "clock_balance: the copy of [$original getName] did not land on the $clock port"
    }
    set location [$original getLocation]
    $copy setLocation [expr {[lindex $location 0] + [[$original getMaster] getWidth]}] [lindex $location 1]
    $copy setPlacementStatus PLACED
    set rule [[[$original findITerm Y] getNet] getNonDefaultRule]
    set copy_net [[$copy findITerm Y] getNet]
    if {$rule ne "NULL"} {
      $copy_net setNonDefaultRule $rule
    }
    $copy_net setSigType CLOCK
    lappend copies [$copy getName]
  }
  $port_net setSigType CLOCK

  # Take copies off the leaf side while the clock is late
  estimate_parasitics -placement
  while {[llength $copies] > 1 && [mean_latency $clock] - $target > 0} {
    remove_buffers [list [lindex $copies 0]]
    set copies [lrange $copies 1 end]
    estimate_parasitics -placement
  }

  # Size the last copy as the tree's root buffer
  # It drives the wire from the reference's trunk to the clock's own tree,
  # which the reference does not have, and a copy of a trunk buffer left that
  # wire's edge at 207 ps.
  set last [$block findInst [lindex $copies 0]]
  $last swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  estimate_parasitics -placement
  puts [format "clock_balance: %s at %.1f ps through %d copies, %s at %.1f ps" \
    $clock [mean_latency $clock] [llength $copies] $reference $target]
  return $copies
}

# Print both clocks' mean latency at every loaded corner
proc report_tracking {clock reference instances} {
  global corners
  foreach scene $corners {
    puts [format "clock_balance: at %s, %s at %.1f ps, %s at %s at %.1f ps" $scene \
      $clock [mean_latency $clock * $scene] $reference $instances [mean_latency $reference $instances $scene]]
  }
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
    puts [format "clock_balance: %s at %.1f ps, %s at %.1f ps, no delay chain to trim" \
      $clock $latency $reference $target]
    return 0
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
    puts "clock_balance: $clock is late by more than its chain, which is taken out whole"
    set count [llength $delays]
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
