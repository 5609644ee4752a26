# Quad floorplan

source flow/open.tcl
read_verilog $build/synth.v
link_design urt_quad
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The four partitions sit in a row on the south edge with 10 um channels (12 at
# most). The bounding box is 2.2:1, and the downstream framer takes a notch of
# 40% of the width by 35% of the height in the northeast corner.
set partition [$db findMaster urt_port]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set channel 10.0
set margin 2.16
set row_height 0.270
set site_width 0.054
set die_width [expr {2 * $margin + 4 * $partition_width + 3 * $channel}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_width / 2.2 / $row_height) * $row_height}]
set notch_left [expr {round(0.6 * $die_width / $site_width) * $site_width}]
set notch_bottom [expr {round(0.65 * $die_height / $row_height) * $row_height}]
puts [format "outline: die %.2f x %.2f um, notch from (%.2f, %.2f)" $die_width $die_height $notch_left $notch_bottom]

set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Shorten the rows under the notch
# The rows there end a margin short of the notch, so that no cell, tap or rail
# reaches into the framer's area.
set row_limit [expr {round(($notch_left - $margin) * $dbu)}]
set notch_floor [expr {round(($notch_bottom - $margin) * $dbu)}]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set y [lindex $origin 1]
  if {$y + round($row_height * $dbu) <= $notch_floor} {
    continue
  }
  set site [$row getSite]
  set x [lindex $origin 0]
  set count [expr {($row_limit - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count [$site getWidth]
}

# Block the notch for placement and routing
set notch [list $notch_left $notch_bottom $die_width $die_height]
create_blockage -region $notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    {*}[lmap value $notch {expr {round($value * $dbu)}}]
}

# Place the partitions in a row on the south edge, u_port0 at the west
# They stand nine rows above the core's edge. The lowest row then stays clear
# of their keep-out and holds the lane port buffers under their lane pins.
set partition_bottom [expr {$margin + 9 * $row_height}]
foreach port {0 1 2 3} {
  set x [expr {$margin + $port * ($partition_width + $channel)}]
  place_macro -macro_name u_port$port -location [list $x $partition_bottom] -orientation R0
}

# Place the sketch SRAMs in the west leg
# One row along the north edge, ending a halo short of the notch, in pairs of a
# mirrored and an unmirrored bank whose pins face a shared 12 um channel. Each
# pair holds both halves of one row of one copy, which take the same write
# data, so that one gate in the channel drives each data pin of both.
set halo 2.0
set pin_channel 12.0
set banks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] && [regexp {g_copy\\?\[(\d+)\\?\]\.g_row\\?\[(\d+)\\?\]\.g_half\\?\[(\d+)\\?\]} $name -> copy row half]} {
    lappend banks [list [format %d.%d.%d $row $copy $half] $name]
  }
}
set banks [lmap bank [lsort -dictionary -index 0 $banks] {lindex $bank 1}]
if {[llength $banks] != 16} {
  error "found [llength $banks] sketch SRAMs by their copy, row and half, not 16"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $pin_channel}]
set pairs [expr {[llength $banks] / 2}]
set row_width [expr {$pairs * $pair_width + ($pairs - 1) * 2 * $halo}]
set row_left [expr {$notch_left - 2 * $halo - $row_width}]
set row_bottom [expr {$core_top - $bank_height}]
foreach {west east} $banks {
  place_macro -macro_name $west -location [list $row_left $row_bottom] -orientation MY
  place_macro -macro_name $east -location [list [expr {$row_left + $bank_width + $pin_channel}] $row_bottom] -orientation R0
  set row_left [expr {$row_left + $pair_width + 2 * $halo}]
}

# Keep rows clear of the macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# Run the lowest row under the partitions again
# Cutting takes the partitions' whole columns out of the rows, but the lowest
# row stands clear of their keep-out and holds the lane buffers.
set lowest [expr {round($margin * $dbu)}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $lowest} {
    set lane_site [$row getSite]
    odb::dbRow_destroy $row
  }
}
set sites [expr {round(($core_right - $margin) * $dbu) / [$lane_site getWidth]}]
odb::dbRow_create $block ROW_LANES $lane_site [expr {round($margin * $dbu)}] $lowest R0 HORIZONTAL $sites [$lane_site getWidth]

# Lane pins on the south edge, under each partition's own lane pins
foreach port {0 1 2 3} {
  set origin [[$block findInst u_port$port] getLocation]
  foreach term [$partition getMTerms] {
    set name [$term getName]
    if {![string match rx_* $name]} {
      continue
    }
    set box [[lindex [$term getMPins] 0] getBBox]
    set x [expr {([lindex $origin 0] + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
    regsub {^(rx_[a-z_]+)} $name "\\1$port" top_name
    place_pin -pin_name $top_name -layer M5 -location [list $x 0] -force_to_die_boundary
  }
}

# All other pins on the west edge, above the partition row
set west {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match rx_* $name] && $name ni {VDD VSS}} {
    lappend west $name
  }
}
set west_bottom [expr {$partition_bottom + $partition_height + $halo}]
set_io_pin_constraint -pin_names $west -region left:$west_bottom-$die_height
foreach bus {fs_data fs_port_id s_axi_awaddr s_axi_wdata s_axi_araddr s_axi_rdata} {
  set_io_pin_constraint -pin_names [lsort -dictionary [lsearch -all -inline $west "$bus\\\[*"]] -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan
