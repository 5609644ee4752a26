# Lane port buffers of the quad

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set lane_width [$lane_master getWidth]

# Find the row under the partitions
set lane_row ""
foreach row [$block getRows] {
  if {$lane_row eq "" || [lindex [$row getOrigin] 1] < [lindex [$lane_row getOrigin] 1]} {
    set lane_row $row
  }
}
set row_x [lindex [$lane_row getOrigin] 0]
set row_y [lindex [$lane_row getOrigin] 1]
set row_end [expr {[[$lane_row getBBox] xMax]}]
set site [[$lane_row getSite] getWidth]
if {[$lane_row getOrient] ne "R0"} {
  error "lane buffers: the lowest row faces [$lane_row getOrient], not R0"
}

# Collect the taps and end caps in that row
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] == $row_y} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}

# Find the free site nearest to a wanted left edge
proc lane_site {wanted} {
  global taken lane_width site row_x row_end
  set start [expr {$row_x + round(double($wanted - $row_x) / $site) * $site}]
  for {set step 0} {$step < 40} {incr step} {
    foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$x < $row_x || $x + $lane_width > $row_end} {
        continue
      }
      set free 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $lane_width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend taken [list $x [expr {$x + $lane_width}]]
        return $x
      }
    }
  }
  error "lane buffers: no free site near [expr {$wanted / 1000.0}] um"
}

# Buffer each lane, clock and lane reset at the partition's pin
# Every buffer is the same cell in the same orientation, right under the pin
# that it drives, so the clock and its 33 lanes gain the same delay.
set lane_buffers {}
set lane_nets {}
foreach port {0 1 2 3} {
  set partition [$block findInst u_port$port]
  set lanes {}
  foreach iterm [$partition getITerms] {
    if {[string match rx_* [[$iterm getMTerm] getName]]} {
      lappend lanes $iterm
    }
  }
  foreach iterm $lanes {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set ports [$net getBTerms]
    if {[llength $ports] != 1 || [llength [$net getITerms]] != 1} {
      error "lane buffers: u_port$port/$pin is not driven by a port alone"
    }
    set port_name [[lindex $ports 0] getName]
    set stem [regsub -all {[^A-Za-z0-9]+} $port_name _]
    set buffer [odb::dbInst_create $block $lane_master lane_buf_[string trimright $stem _]]
    set lane_net [odb::dbNet_create $block [string trimright $stem _]_lane]
    $iterm disconnect
    $iterm connect $lane_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $lane_net

    set box [$iterm getBBox]
    set wanted [expr {([$box xMin] + [$box xMax]) / 2 - $lane_width / 2}]
    $buffer setOrient R0
    $buffer setLocation [lane_site $wanted] $row_y
    $buffer setPlacementStatus FIRM
    lappend lane_buffers [$buffer getName]
    lappend lane_nets [$net getName] [$lane_net getName]
  }
}
puts "lane buffers: [llength $lane_buffers] placed in the row at [expr {$row_y / double($dbu)}] um"
