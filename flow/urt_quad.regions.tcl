# Placement regions of the quad top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spine stages along the spine
# The placer sees a chain of pipeline registers as one wire from a
# partition's north pins to the merge, and is free to put every stage anywhere
# along it: unbounded, it drew all three stages of u_port3 to the west leg,
# 270 to 400 um from their pins. Each port's spine is the distance from the
# middle of its north pins to the merge at x = 200 um, above the middle of
# the west leg. With S stages it is split into S + 1 equal hops, and stage k
# (k = 0 next to the partition) stands at k + 1 hops from the pins: about
# 124 um a hop for u_port3, 97 for u_port2, 43 for u_port1 and 59 for
# u_port0, which lies west of the merge. Register requests run the other way,
# so request stage S - k shares the box of stage k. Each box is 30 um by 12 um
# at the foot of the spine channel, and boxes that would overlap are cut at
# the midpoint between their centres.
set merge_x 200.0
set stage_width 30.0
set stage_height 12.0
set channel_bottom [expr {[[[$block findInst u_port0] getBBox] yMax] / double($dbu) + 1.0}]

# Find the middle of a partition's north pins
set partition [[$block findInst u_port0] getMaster]
set pin_sum 0.0
set pin_count 0
foreach term [$partition getMTerms] {
  if {[regexp {^(po|sk|rb)_} [$term getName]]} {
    set box [[lindex [$term getMPins] 0] getBBox]
    set pin_sum [expr {$pin_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr pin_count
  }
}
set pin_offset [expr {$pin_sum / $pin_count / $dbu}]

# Collect each stage's registers by name
set stage_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^g_spine\\?\[(\d)\\?\]\.u_spine\.(.*)$} $name -> port rest]} {
    continue
  }
  set stages [expr {$port == 3 ? 3 : ($port == 2 ? 2 : 1)}]
  if {[regexp {^g_stage\\?\[(\d)\\?\]\.} $rest -> stage]} {
  } elseif {[regexp {^g_pipe\\?\[(\d)\\?\]\.u_(record|ack|request)_icg\.} $rest -> depth field]} {
    set stage [expr {$field eq "request" ? $stages - $depth - 1 : $depth}]
  } elseif {[regexp {^(record|ack|request)(_valid)?\\?\[(\d+)\\?\]} $rest -> field valid index]} {
    set width [dict get {record 60 ack 33 request 50} $field]
    set depth [expr {$valid ne "" ? $index : $index / $width}]
    set stage [expr {$field eq "request" ? $stages - $depth : $depth - 1}]
  } else {
    error "spine register $name has no stage"
  }
  dict lappend stage_cells $port.$stage $inst
}

# Set each stage's centre by its share of the distance
set plan {}
foreach port {0 1 2 3} {
  set stages [expr {$port == 3 ? 3 : ($port == 2 ? 2 : 1)}]
  set pins_x [expr {[lindex [[$block findInst u_port$port] getLocation] 0] / double($dbu) + $pin_offset}]
  set hop [expr {($pins_x - $merge_x) / ($stages + 1)}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    lappend plan [list $port.$stage [expr {$pins_x - ($stage + 1) * $hop}] [expr {abs($hop)}]]
  }
}
set plan [lsort -real -index 1 $plan]

# Draw the boxes from west to east
set previous_right -1e9
for {set index 0} {$index < [llength $plan]} {incr index} {
  lassign [lindex $plan $index] key centre hop
  set left [expr {max($centre - $stage_width / 2, $previous_right + 1.0)}]
  set right [expr {$centre + $stage_width / 2}]
  if {$index + 1 < [llength $plan]} {
    set next_centre [lindex $plan [expr {$index + 1}] 1]
    set right [expr {min($right, ($centre + $next_centre) / 2 - 0.5)}]
  }
  set previous_right $right
  set top [expr {$channel_bottom + $stage_height}]
  set region [odb::dbRegion_create $block spine_$key]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region [$region getName]]
  foreach inst [dict get $stage_cells $key] {
    $group addInst $inst
  }
  puts [format "spine stage %s: hop %.1f um, box x %.1f to %.1f, y %.1f to %.1f, %d registers" \
    $key $hop $left $right $channel_bottom $top [llength [dict get $stage_cells $key]]]
}
if {[dict size $stage_cells] != 7} {
  error "found registers of [dict size $stage_cells] spine stages, not 7"
}
