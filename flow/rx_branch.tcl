# Dedicated rx_clk branch of the capture flops

# Give the capture flops one buffer level of their own
# The tree balances the 66 capture flops against the FIFO write side and its
# clock gates, about 160 ps behind the pin, while their data arrives some
# 50 ps after it. One buffer for each edge just above the pin brings their
# clock within a few tens of ps of the data, near the middle of the capture
# window, and leaves the write side on the tree that was built.
proc capture_clock_pins {} {
  set pins {}
  foreach data [get_fanout -flat -from [get_ports {rx_data[*] rx_ctl}] -endpoints_only] {
    set cell [get_property $data instance]
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      lappend pins [get_full_name $pin]
    }
  }
  lsort -unique $pins
}

# Take out clock buffers that drive nothing, up the tree
proc drop_idle_buffers {nets} {
  set block [ord::get_db_block]
  while {[llength $nets]} {
    set next {}
    foreach net [lsort -unique $nets] {
      set loads 0
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          incr loads
        }
      }
      if {$loads || [llength [$net getBTerms]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set nets $next
  }
}

set block [ord::get_db_block]
set port [$block findBTerm rx_clk]
set pins [capture_clock_pins]
if {[llength $pins] != 66} {
  error "rx branch: [llength $pins] capture flop clock pins found, 66 expected"
}
set root [$port getNet]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set old_nets {}
foreach edge {rise fall} {

  # Sort the flops by the edge they capture on
  set terms {}
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_property [get_pins $pin] instance]]]
    set falling [regexp {^(SDFL|DFFL)} [[$inst getMaster] getName]]
    if {($edge eq "fall") == $falling} {
      lappend terms [$inst findITerm CLK]
    }
  }
  if {[llength $terms] != 33} {
    error "rx branch: [llength $terms] $edge capture flops found, 33 expected"
  }

  # Place the buffer at the middle of its flops, on the pin side
  set xs {}
  set ys {}
  foreach term $terms {
    set box [[$term getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [$box yMin]
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [tcl::mathfunc::min {*}$ys]
  set buffer [odb::dbInst_create $block $master rx_capture_buf_$edge]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block rx_capture_clk_$edge]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net

  # Move the flops' clock pins onto the branch
  foreach term $terms {
    lappend old_nets [$term getNet]
    $term disconnect
    $term connect $net
  }
  puts [format "rx branch: %d %s capture flops on %s at (%.2f, %.2f)" \
    [llength $terms] $edge [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
drop_idle_buffers $old_nets
