# Utilization, channel and threshold targets

set level $::env(LEVEL)
set layout $::env(CHECK_DEF)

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
read_def $layout

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "$level: targets of $layout"

# Keep one row of the table per item
set rows {}
set failures 0
proc item {name measured limit ok} {
  global rows failures
  lappend rows [list $name $measured $limit [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    incr failures
  }
}

# Sort the instances
# Fill and decap cells (class CORE SPACER) only take the space that is left,
# so they count in neither figure. Taps count in the utilization, because the
# outline was sized with them. They stay out of the SLVT share, which then
# counts logic cells alone and comes out higher.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
set fill_cells 0
set tap_cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_SPACER"} {
    incr fill_cells
  } elseif {$type eq "CORE_WELLTAP"} {
    incr tap_cells
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match CORE* $type]} {
    incr logic_cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
puts [format "%d logic cells, %d taps, %d fill and decap cells, %.0f um2 of macros and blocks" \
  $logic_cells $tap_cells $fill_cells $macro_area]
item placed "$unplaced unplaced" "0 unplaced" [expr {$unplaced == 0}]

# Check the partition utilization
# Accept 63% within 1.5 points either way, because the core width moves in
# steps of 20 sites (about 0.7 points each) and a placed database still lacks
# the clock tree and its repair (about 1.5 points).
if {$level eq "urt_port"} {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  item utilization [format "%.2f %%" $utilization] "61.5 to 64.5 %" \
    [expr {$utilization >= 61.5 && $utilization <= 64.5}]
}

# Check the channels between the partitions
if {$level eq "urt_quad"} {
  set row {}
  foreach port {0 1 2 3} {
    set inst [$block findInst u_port$port]
    if {$inst eq "NULL"} {
      item "u_port$port" missing present 0
      continue
    }
    set box [$inst getBBox]
    lappend row [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] u_port$port]
  }
  set row [lsort -real -index 0 $row]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lassign $west - west_right west_bottom west_name
    lassign $east east_left - east_bottom east_name
    set gap [expr {$east_left - $west_right}]
    set in_row [expr {abs($east_bottom - $west_bottom) < 0.01}]
    item "channel $west_name-$east_name" [format "%.2f um%s" $gap [expr {$in_row ? "" : ", not in one row"}]] \
      "0 to 12 um" [expr {$gap >= 0 && $gap <= 12.0 && $in_row}]
  }
  if {[llength $row] < 2} {
    item channels "fewer than two partitions" "4 partitions" 0
  }
}

# Check the SLVT share
if {$logic_cells == 0} {
  item slvt "no logic cells" "at most 28 %" 0
} else {
  set share [expr {100.0 * $slvt_cells / $logic_cells}]
  item slvt [format "%.2f %% (%d of %d)" $share $slvt_cells $logic_cells] "at most 28 %" [expr {$share <= 28.0}]
}

# Print the table
set format "%-24s %-28s %-18s %s"
puts [format $format item measured limit verdict]
foreach row $rows {
  puts [format $format {*}$row]
}
if {$failures} {
  puts "$level: $failures of [llength $rows] targets missed"
  exit 1
}
puts "$level: all [llength $rows] targets met"
