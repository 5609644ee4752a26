# Floorplan and scan check

set level $::env(LEVEL)
set stage $::env(CHECK_STAGE)
set top_layer $::env(TOP_LAYER)
set halo 2.0

# Read the layout
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $lef_dir/$macro.lef
}
foreach block $::env(BLOCK_LEFS) {
  read_lef $block
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Report one result
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check $name: ok ($detail)"
  } else {
    puts "check $name: FAIL ($detail)"
    incr failures
  }
}

# Give a box in microns
proc microns {box} {
  global dbu
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# Compare two lengths
proc near {a b {tolerance 0.01}} {
  expr {abs($a - $b) <= $tolerance}
}

lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
puts [format "%s at %s: die %.2f x %.2f um" $level $stage $die_width $die_height]

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Find a level's own macros by name
proc macros_of {pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Check the outline
if {$level eq "urt_port"} {
  set ratio [expr {$die_height / $die_width}]
  verdict outline [near $ratio 1.1 0.02] [format "width to height 1:%.3f, 1:1.1 asked" $ratio]
} else {
  set ratio [expr {$die_width / $die_height}]
  verdict outline [near $ratio 2.2 0.02] [format "bounding box %.3f:1, 2.2:1 asked" $ratio]
}

# Check the notch of the top
if {$level eq "urt_quad"} {
  set notch {}
  foreach blockage [$block getBlockages] {
    lassign [microns [$blockage getBBox]] left bottom right top
    if {[near $right $die_right 0.5] && [near $top $die_top 0.5]} {
      set notch [list $left $bottom $right $top]
    }
  }
  if {![llength $notch]} {
    verdict notch 0 "no placement blockage in the northeast corner"
  } else {
    lassign $notch notch_left notch_bottom
    set width_share [expr {($die_right - $notch_left) / $die_width}]
    set height_share [expr {($die_top - $notch_bottom) / $die_height}]
    set layers {}
    foreach obstruction [$block getObstructions] {
      lassign [microns [$obstruction getBBox]] left bottom right top
      if {[near $left $notch_left 0.5] && [near $bottom $notch_bottom 0.5]} {
        lappend layers [[[$obstruction getBBox] getTechLayer] getName]
      }
    }
    set routed [expr {[llength [lsort -unique $layers]] == 9}]
    verdict notch [expr {[near $width_share 0.40 0.01] && [near $height_share 0.35 0.01] && $routed}] \
      [format "%.1f%% of the width by %.1f%% of the height, blocked on %d layers" \
        [expr {100 * $width_share}] [expr {100 * $height_share}] [llength [lsort -unique $layers]]]
  }
}

# Check the utilization of the partition
# Cells, taps and macros over the core. The placed partition must stay under
# the 63% that the outline was drawn for, because the clock tree adds the rest.
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "place" && $level eq "urt_port"} {
  verdict utilization [expr {$utilization >= 57.0 && $utilization <= 63.0}] \
    [format "%.1f%% placed, 57 to 63 asked" $utilization]
} else {
  puts [format "note utilization: %.1f%% (%d cells, %.0f um2 of macros)" $utilization [llength $cells] $macro_area]
}

# Check the macros' places and orientations
proc check_macros {name pattern orientation count rule} {
  set found [macros_of $pattern]
  set wrong {}
  foreach inst $found {
    if {[$inst getOrient] ne $orientation || ![apply $rule [microns [$inst getBBox]]]} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  verdict $name [expr {[llength $found] == $count && ![llength $wrong]}] \
    "[llength $found] of $count found, $orientation asked[expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ""}]"
}

if {$level eq "urt_port"} {
  set reach [expr {$core_left + 2 * 16.72 + 12.0 + 0.1}]
  check_macros fragment_buffer u_frag_buffer.* MY 4 [list {box} "expr {\[lindex \$box 0\] >= $core_left - 0.01 && \[lindex \$box 2\] <= $reach}"]
  set reach [expr {$core_right - 2 * 16.72 - 12.0 - 0.1}]
  check_macros histogram u_gem_histogram.* R0 4 [list {box} "expr {\[lindex \$box 2\] <= $core_right + 0.01 && \[lindex \$box 0\] >= $reach}"]
  check_macros tcont_file u_tcont_stats.* R0 1 {{box} {expr 1}}
  check_macros gem_table u_gem_table.* MY 1 {{box} {expr 1}}
} else {
  # Partitions in a row on the south edge, u_port0 at the west
  # They stand nine rows up, above the lane buffers' row and its keep-out.
  set row {}
  set wrong {}
  set partition_bottom [expr {$core_bottom + 9 * 0.270}]
  foreach port {0 1 2 3} {
    set inst [$block findInst u_port$port]
    lassign [microns [$inst getBBox]] left bottom right top
    lappend row [list $left $right]
    if {[$inst getOrient] ne "R0" || ![near $bottom $partition_bottom 0.01]} {
      lappend wrong u_port$port
    }
  }
  set widest 0.0
  set ordered 1
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [expr {[lindex $east 0] - [lindex $west 1]}]
    set widest [expr {max($widest, $gap)}]
    if {$gap < 0} {
      set ordered 0
    }
  }
  verdict partitions [expr {![llength $wrong] && $ordered && $widest <= 12.0}] \
    [format "R0 on the south edge in order, widest channel %.2f um, 12 asked%s" $widest \
      [expr {[llength $wrong] ? ", wrong: $wrong" : ""}]]

  # Sketch SRAMs in the west leg as mirrored and unmirrored pairs
  # Each pair holds both halves of one row of one copy.
  set banks [lsort -real -index 0 [lmap inst [macros_of u_flow_sketch.*] {
    list [lindex [microns [$inst getBBox]] 0] [$inst getOrient] [lindex [microns [$inst getBBox]] 2] [$inst getName]
  }]]
  set pattern [lmap bank $banks {lindex $bank 1}]
  set split 0
  foreach {west east} $banks {
    regsub -all {g_half\\?\[\d+\\?\]} [lindex $west 3] {} west_row
    regsub -all {g_half\\?\[\d+\\?\]} [lindex $east 3] {} east_row
    if {$west_row ne $east_row} {
      incr split
    }
  }
  set inside [expr {[lindex $banks end 2] <= $notch_left}]
  verdict sketch_srams [expr {[llength $banks] == 16 && $pattern eq [lrepeat 8 MY R0] && !$split && $inside}] \
    "[llength $banks] of 16, west to east $pattern, $split pairs not of one row of one copy"
}

# Check the keep-outs
# No cell may stand within the halo of a macro, nor in the top's notch.
if {$stage eq "place"} {
  set boxes {}
  foreach inst $macros {
    lassign [microns [$inst getBBox]] left bottom right top
    lappend boxes [list [expr {$left - $halo + 0.01}] [expr {$bottom - $halo + 0.01}] \
      [expr {$right + $halo - 0.01}] [expr {$top + $halo - 0.01}]]
  }
  if {$level eq "urt_quad"} {
    lappend boxes $notch
  }
  set intruders {}
  foreach inst $cells {
    lassign [microns [$inst getBBox]] left bottom right top
    foreach box $boxes {
      lassign $box box_left box_bottom box_right box_top
      if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  verdict keep_outs [expr {![llength $intruders]}] \
    "[llength $intruders] cells inside a ${halo} um macro halo[expr {$level eq "urt_quad" ? " or the notch" : ""}][expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"
}

# Find the side of each pin
proc pin_place {term} {
  global die_left die_bottom die_right die_top
  set pin [lindex [$term getBPins] 0]
  if {$pin eq ""} {
    return {none 0 0 none}
  }
  set box [lindex [$pin getBoxes] 0]
  lassign [microns $box] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set side inside
  if {[near $bottom $die_bottom 0.05]} {
    set side south
  } elseif {[near $top $die_top 0.05]} {
    set side north
  } elseif {[near $left $die_left 0.05]} {
    set side west
  } elseif {[near $right $die_right 0.05]} {
    set side east
  }
  list $side $x $y [[$box getTechLayer] getName]
}

# Check the pin sides and layers
# The top's west pins stand above the partition row.
set row_top [expr {$level eq "urt_quad" ? [lindex [microns [[$block findInst u_port0] getBBox]] 3] : 0}]
set other_side [expr {$level eq "urt_port" ? "north" : "west"}]
set misplaced {}
set too_high {}
set top_number [string range $top_layer 1 end]
set lanes {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $term] side x y layer
  set wanted [expr {[string match rx_* $name] ? "south" : $other_side}]
  if {$side ne $wanted || ($wanted eq "west" && $y < $row_top)} {
    lappend misplaced "$name $side"
  }
  if {$layer eq "none" || [string range $layer 1 end] > $top_number} {
    lappend too_high "$name $layer"
  }
  if {[string match rx_* $name]} {
    lappend lanes [list $x $name]
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  "lanes south, others $other_side[expr {[llength $misplaced] ? ", wrong: [lrange $misplaced 0 4]" : ""}]"
verdict pin_layers [expr {![llength $too_high]}] "signal pins up to $top_layer[expr {[llength $too_high] ? ", wrong: [lrange $too_high 0 4]" : ""}]"

# Check the lane order
if {$level eq "urt_port"} {
  set order [lmap lane [lsort -real -index 0 $lanes] {lindex $lane 1}]
  set expected {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend expected "rx_data\[$bit\]"
  }
  set expected [linsert $expected 16 rx_clk]
  lappend expected rx_ctl rx_rst_n
  verdict lane_order [expr {$order eq $expected}] "rx_clk at place [lsearch $order rx_clk] of [llength $order]"
} else {
  set strays {}
  foreach lane $lanes {
    lassign $lane x name
    regexp {^(rx_[a-z_]+)(\d)(.*)$} $name -> stem port bit
    set inst [$block findInst u_port$port]
    set inner [[[$inst getMaster] findMTerm "$stem$bit"] getBBox]
    set inner_x [expr {([lindex [$inst getLocation] 0] + ([$inner xMin] + [$inner xMax]) / 2) / $dbu}]
    if {![near $x $inner_x 0.1]} {
      lappend strays $name
    }
  }
  verdict lane_pins [expr {![llength $strays]}] "[llength $lanes] lane pins under their partition's pins[expr {[llength $strays] ? ", off: [lrange $strays 0 4]" : ""}]"
}

# Check the lane buffers of the top
# Each lane, clock and lane reset port drives one buffer in the lowest row,
# right under its pin, and the buffer drives the partition's pin alone. All of
# them are one cell in one orientation, so the clock and its lanes match.
if {$level eq "urt_quad" && $stage ne "floorplan"} {
  set lowest ""
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$lowest eq "" || $y < $lowest} {
      set lowest $y
    }
  }
  set wrong {}
  set kinds {}
  set rows {}
  foreach lane [lsort -real -index 0 $lanes] {
    lassign $lane x name
    set loads [[[$block findBTerm $name] getNet] getITerms]
    set buffer [[lindex $loads 0] getInst]
    set master [[$buffer getMaster] getName]
    set output [$buffer findITerm Y]
    set driven [expr {$output eq "" || [$output getNet] eq "" ? {} : [[$output getNet] getITerms]}]
    set box [microns [$buffer getBBox]]
    set center [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    if {[llength $loads] != 1 || ![string match BUF* $master] || [llength $driven] != 2 ||
        [$buffer getBBox] eq "" || [[$buffer getBBox] yMin] != $lowest || ![near $center $x 0.6]} {
      lappend wrong $name
    }
    foreach term $driven {
      if {[$term getInst] ne $buffer && ![string match u_port* [[$term getInst] getName]]} {
        lappend wrong $name
      }
    }
    lappend kinds "$master [$buffer getOrient]"
    regexp {^rx_[a-z_]+(\d)} $name -> port
    lappend order($port) [list $center $name]
  }
  set sorted 1
  foreach port [array names order] {
    set by_pin [lmap item $order($port) {lindex $item 1}]
    set by_buffer [lmap item [lsort -real -index 0 $order($port)] {lindex $item 1}]
    if {$by_pin ne $by_buffer} {
      set sorted 0
    }
  }
  set kinds [lsort -unique $kinds]
  verdict lane_buffers [expr {![llength $wrong] && $sorted && [llength $kinds] == 1 && [llength $lanes] == 140}] \
    "[llength $lanes] lane ports, cells [join $kinds {, }], in lane order [expr {$sorted ? "yes" : "no"}][expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}

# Check the supply layers, once the grid is built
if {$stage ne "floorplan"} {
  set supply_layer [expr {$level eq "urt_port" ? "M6" : "M9"}]
  set supply_pins {}
  set highest 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend supply_pins [[$box getTechLayer] getName]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set highest [expr {max($highest, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  set supply_pins [lsort -unique $supply_pins]
  verdict supply_layers [expr {$supply_pins eq $supply_layer && $highest == [string range $supply_layer 1 end]}] \
    "supply pins on [join $supply_pins { }], grid up to M$highest, $supply_layer asked"
}

# Check the signal wires
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach layer [[$net getWire] getLayers] {
    if {[$layer getRoutingLevel] > $top_number} {
      incr high_wires
    }
  }
}
verdict routing_layers [expr {!$high_wires}] "$high_wires nets above $top_layer"

# Check the scan flop swap
# Every flop is a scan flop whose enable comes from scan_en through buffers or
# an even number of inverters.
if {$stage eq "place"} {
  set plain 0
  set scan 0
  set loose 0
  set enable_net [[$block findBTerm scan_en] getNet]
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]Q} $name]} {
      incr plain
    } elseif {[regexp {^SDF[HL]} $name]} {
      incr scan
      set net [[$inst findITerm SE] getNet]
      set inversions 0
      while {$net ne "NULL" && $net ne $enable_net} {
        set driver [$net getFirstOutput]
        set kind [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        if {![regexp {^(BUF|INV|CKINVDC)} $kind -> cell]} {
          set net NULL
          break
        }
        if {$cell ne "BUF"} {
          incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$net eq "NULL" || $inversions % 2} {
        incr loose
      }
    }
  }
  verdict scan_swap [expr {!$plain && $scan > 0 && !$loose}] \
    "$scan scan flops, $plain plain flops, $loose enables not from scan_en"

  # Chains are stitched after placement, so open scan inputs are only counted.
  set open 0
  foreach inst $cells {
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr open
    }
  }
  puts "note chains: $open scan inputs not stitched yet, not checked"
}

if {$failures} {
  puts "$level: $failures checks failed"
  exit 1
}
puts "$level: all checks passed"
