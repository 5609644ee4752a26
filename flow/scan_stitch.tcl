# Scan chain stitching

set stitch_start [clock milliseconds]
set block [ord::get_db_block]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Chains of each level by shift clock, as scan input and output pairs
# The top's other scan ports belong to the partitions and are left as wired.
set level_chains(urt_port) {
  core_clk {
    {scan_in_core[0] scan_out_core[0]}
    {scan_in_core[1] scan_out_core[1]}
    {scan_in_core[2] scan_out_core[2]}
    {scan_in_core[3] scan_out_core[3]}
  }
  rx_clk {
    {scan_in_rx scan_out_rx}
  }
}
set level_chains(urt_quad) {
  core_clk {
    {scan_in_core[16] scan_out_core[16]}
    {scan_in_core[17] scan_out_core[17]}
  }
  axi_clk {
    {scan_in_axi scan_out_axi}
  }
}
if {![info exists level_chains($level)]} {
  error "scan stitch: no chains are defined for $level"
}
set chains_of $level_chains($level)

# Trace a net back to the input port that drives it
# Buffers, inverters and clock gates are passed. The result is the port and the
# number of inversions on the way, or an empty list for any other driver.
proc trace_to_port {net} {
  global traced
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists traced($key)]} {
    return $traced($key)
  }
  set result {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] 0]
    }
  }
  set driver [$net getFirstOutput]
  if {$result eq {} && $driver ne "NULL"} {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set upstream {}
    if {[regexp {^ICG} $cell]} {
      set upstream [list CLK 0]
    } elseif {[regexp {^(BUF|HB[0-9])} $cell]} {
      set upstream [list A 0]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      set upstream [list A 1]
    }
    if {$upstream ne {}} {
      lassign $upstream pin inversions
      set found [trace_to_port [[$inst findITerm $pin] getNet]]
      if {$found ne {}} {
        set result [list [lindex $found 0] [expr {[lindex $found 1] + $inversions}]]
      }
    }
  }
  set traced($key) $result
  return $result
}

# Tell whether a flop is the first stage of a synchronizer
proc is_sync_first_stage {inst} {
  return [regexp {\.stage1($|[^A-Za-z0-9_])} [$inst getName]]
}

# Express a point as position along an edge and depth from it
proc edge_frame {edge x y} {
  global die
  switch $edge {
    north {return [list $x [expr {[$die yMax] - $y}]]}
    south {return [list $x [expr {$y - [$die yMin]}]]}
    west {return [list $y [expr {$x - [$die xMin]}]]}
    east {return [list $y [expr {[$die xMax] - $x}]]}
  }
}

# Find the die edge nearest to a port
proc port_edge {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

# Order flops as a serpentine over bands of depth
# Items are {inst u v falling}. The bands run away from the edge or back to it,
# and the first band starts at its end nearer to start_u. A band is about as
# wide as the mean spacing of the flops, which keeps the links short both along
# and across it.
proc serpentine {items away start_u} {
  global row_height
  if {[llength $items] == 0} {
    return {}
  }
  set us [lsort -integer [lmap item $items {lindex $item 1}]]
  set vs [lsort -integer [lmap item $items {lindex $item 2}]]
  set u_span [expr {max([lindex $us end] - [lindex $us 0], $row_height)}]
  set v_span [expr {max([lindex $vs end] - [lindex $vs 0], $row_height)}]
  set width [expr {max($row_height, int(sqrt(2.0 * $u_span * $v_span / [llength $items])))}]
  set bands [dict create]
  foreach item $items {
    dict lappend bands [expr {([lindex $item 2] - [lindex $vs 0]) / $width}] $item
  }
  set band_order [lsort -integer [dict keys $bands]]
  if {!$away} {
    set band_order [lreverse $band_order]
  }
  set rising [expr {$start_u <= ([lindex $us 0] + [lindex $us end]) / 2}]
  set order {}
  foreach band $band_order {
    set sorted [lsort -integer -index 1 [dict get $bands $band]]
    if {!$rising} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set rising [expr {!$rising}]
  }
  return $order
}

# Find the buffer whose input the tie of a scan output drives
# On a second run that input is already the output's gate, which is accepted.
proc scan_out_buffer {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch: [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB[0-9])} $cell]} {
      error "scan stitch: [$bterm getName] is driven by [$inst getName] ($cell), not by a buffer"
    }
    set net [[$inst findITerm A] getNet]
    set source [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$source eq "NULL"} {
      error "scan stitch: buffer [$inst getName] before [$bterm getName] has no driver"
    }
    set source_inst [$source getInst]
    if {[regexp {^TIE} [[$source_inst getMaster] getName]] || [string match scan_out_gate* [$source_inst getName]]} {
      return $inst
    }
  }
}

# Find the net that scan_mode drives behind its input buffer
proc scan_mode_net {} {
  set bterm [[ord::get_db_block] findBTerm scan_mode]
  if {$bterm eq "NULL"} {
    error "scan stitch: no scan_mode port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Put an AND gate with scan_mode in front of a scan output's buffer
# In functional operation the scan outputs then stay low, as the RTL ties them,
# instead of showing the last flop of each chain, which no reset sets. The
# port keeps its buffer.
proc gate_scan_output {buffer mode_net} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set old [$input getNet]
  set source [[$old getFirstOutput] getInst]
  if {[string match scan_out_gate* [$source getName]]} {
    return $source
  }
  set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set gate [odb::dbInst_create $block $master "scan_out_gate_[$buffer getName]"]
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_out_gated_[$buffer getName]"]
  [$gate findITerm A] connect $mode_net
  [$gate findITerm Y] connect $net
  $input disconnect
  $input connect $net
  if {[llength [$old getITerms]] == 1 && [regexp {^TIE} [[$source getMaster] getName]]} {
    odb::dbInst_destroy $source
    odb::dbNet_destroy $old
  }
  return $gate
}

# Find the net behind a scan input, past any input buffer
proc scan_in_net {bterm} {
  set net [$bterm getNet]
  while {[llength [$net getITerms]] > 0} {
    set loads [$net getITerms]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
      error "scan stitch: [$bterm getName] already drives [llength $loads] pins"
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Free every scan input, so that a second run starts clean
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
  }
}

# Sort the scan flops into clock domains
# A flop on an odd number of clock inversions captures on the other edge.
array unset traced
set flops_of [dict create]
set left_out 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QN} $cell]} {
    error "scan stitch: [$inst getName] ($cell) has no scan twin in place"
  }
  if {[regexp {^DFFASR} $cell]} {
    incr left_out
    continue
  }
  if {![regexp {^SDF([HL])} $cell -> edge]} {
    continue
  }
  set clock [trace_to_port [[$inst findITerm CLK] getNet]]
  if {$clock eq {} || ![dict exists $chains_of [lindex $clock 0]]} {
    error "scan stitch: no shift clock found for [$inst getName] (traced to '[lindex $clock 0]')"
  }
  set enable [trace_to_port [[$inst findITerm SE] getNet]]
  if {[lindex $enable 0] ne "scan_en" || [lindex $enable 1] % 2} {
    error "scan stitch: SE of [$inst getName] is not driven by scan_en ('$enable')"
  }
  set falling [expr {($edge eq "L") ^ ([lindex $clock 1] % 2)}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops_of [lindex $clock 0] [list $inst $x $y $falling]
}
puts "scan stitch: $left_out asynchronous-reset flops stay off the chains"

# Order each domain's chains
# The domain is cut into stripes of equal count along the edge of its scan
# ports, one a chain. Each chain runs out from the edge and back to it.
#
# Falling-edge flops head their chain, ahead of every rising-edge flop, so that
# the chain shifts on one clock. A hop from a rising to a falling flop would
# move a bit on after half a cycle, so the falling flop would copy its neighbour
# and the chain would lose a bit. The single hop from falling to rising moves a
# bit once a cycle and has half the 4 ns shift period for its setup.
set chain_orders {}
dict for {clock chains} $chains_of {
  if {![dict exists $flops_of $clock]} {
    error "scan stitch: no scan flops found on $clock"
  }
  set ports {}
  foreach chain $chains {
    lassign $chain in_name out_name
    foreach name $chain {
      if {[$block findBTerm $name] eq "NULL"} {
        error "scan stitch: no port $name in $level"
      }
    }
    lappend ports [list [$block findBTerm $in_name] [$block findBTerm $out_name]]
  }
  set edge [port_edge [lindex $ports 0 0]]

  # Sort the chains and the flops along the edge
  set placed_ports {}
  foreach pair $ports {
    set box [[lindex $pair 0] getBBox]
    set u [lindex [edge_frame $edge [$box xMin] [$box yMin]] 0]
    lappend placed_ports [list {*}$pair $u]
  }
  set placed_ports [lsort -integer -index 2 $placed_ports]
  set items {}
  foreach flop [dict get $flops_of $clock] {
    lassign $flop inst x y falling
    lappend items [list $inst {*}[edge_frame $edge $x $y] $falling]
  }
  set items [lsort -integer -index 1 $items]

  # Cut the stripes and order each one
  set count [llength $items]
  set chain_count [llength $placed_ports]
  if {$count < 2 * $chain_count} {
    error "scan stitch: $count flops on $clock are too few for $chain_count chains"
  }
  set first 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set size [expr {$count / $chain_count + ($index < $count % $chain_count)}]
    set stripe [lrange $items $first [expr {$first + $size - 1}]]
    incr first $size
    lassign [lindex $placed_ports $index] in_port out_port in_u

    set falling_items {}
    set rising_items {}
    foreach item $stripe {
      if {[lindex $item 3]} {
        lappend falling_items $item
      } else {
        lappend rising_items $item
      }
    }
    if {[llength $falling_items] > 0} {
      set out_leg $falling_items
      set back_leg $rising_items
    } else {
      set half [expr {[llength $stripe] / 2}]
      set lower [lrange $stripe 0 [expr {$half - 1}]]
      set upper [lrange $stripe $half end]
      set middle [lindex $stripe $half 1]
      if {$in_u <= $middle} {
        set out_leg $lower
        set back_leg $upper
      } else {
        set out_leg $upper
        set back_leg $lower
      }
    }
    set order [serpentine $out_leg 1 $in_u]
    set turn_u [expr {[llength $order] ? [lindex $order end 1] : $in_u}]
    lappend order {*}[serpentine $back_leg 0 $turn_u]

    # Keep a synchronizer's first stage off the end of the chain
    # Its output may be metastable in operation, and at the end it would drive
    # the scan output port, a timed path that leaves the block.
    if {[is_sync_first_stage [lindex $order end 0]]} {
      set last [llength $order]
      while {[incr last -1] >= 0 && [is_sync_first_stage [lindex $order $last 0]]} {}
      if {$last < 0} {
        error "scan stitch: every flop of [$in_port getName] is a synchronizer's first stage"
      }
      set moved [lindex $order $last]
      set order [lreplace $order $last $last]
      lappend order $moved
    }
    lappend chain_orders [list $clock $in_port $out_port $order]
  }
}

# Connect each chain from its scan input to its scan output
set mode_net [scan_mode_net]
set link_count 0
set chain_lines {}
foreach chain $chain_orders {
  lassign $chain clock in_port out_port order
  set net [scan_in_net $in_port]
  set wire 0
  set previous {}
  foreach item $order {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[incr link_count]"]
      $qn connect $net
    }
    if {$previous ne {}} {
      set wire [expr {$wire + abs([lindex $item 1] - [lindex $previous 1]) + abs([lindex $item 2] - [lindex $previous 2])}]
    }
    set previous $item
  }

  # Drive the scan output from the last flop through its gate
  set gate [gate_scan_output [scan_out_buffer $out_port] $mode_net]
  set input [$gate findITerm B]
  $input disconnect
  $input connect $net

  # Report the chain
  set length [llength $order]
  set inverted [expr {$length % 2}]
  set in_name [$in_port getName]
  set out_name [$out_port getName]
  puts [format "scan chain %-18s -> %-18s %-9s %6d flops, output %s, links %.1f um" \
    $in_name $out_name $clock $length [expr {$inverted ? "inverted" : "true"}] \
    [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
  set line [list $clock]
  foreach name [list $in_name $out_name] {
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit -1
    }
    lappend line $base $bit
  }
  lappend chain_lines [list {*}$line $length $inverted]
}

# Write the chain list for the shift simulation
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# clock scan_in bit scan_out bit length inverted"
foreach line $chain_lines {
  puts $chain_file [join $line " "]
}
close $chain_file
puts [format "scan stitch: %d chains written to %s in %.1f s" [llength $chain_lines] \
  $build/scan_chains.txt [expr {([clock milliseconds] - $stitch_start) / 1000.0}]]
