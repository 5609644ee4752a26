# Partition floorplan

source flow/open.tcl
read_verilog $build/synth.v
link_design urt_port
read_sdc $::env(SDC)

# Outline
# The core is sized for 63% utilization (cells, taps and macros over the core)
# once the scan swap, repair and the clock tree have added their cells, at a
# width to height of 1:1.1. The first placement grew the scan netlist's cells
# by 5.4% and added taps of 1.4% of their area, and the clock tree is taken
# as another 2%.
set utilization 0.63
set aspect 1.1
set growth [expr {1.054 * 1.02}]
set scan_extra [expr {0.3645 - 0.2916}]
set tap_share 0.014

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match {DFF[HL]QN*} [$master getName]]} {
      incr flops
    }
  }
}
set cell_area [expr {($cell_area + $flops * $scan_extra) * $growth * (1 + $tap_share)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Snap the core to steps of 20 sites and an even number of rows
set site_width 0.054
set row_height 0.270
set margin 1.08
set core_width [expr {round(sqrt($core_area / $aspect) / $site_width / 20) * 20 * $site_width}]
set core_height [expr {ceil($core_width * $aspect / $row_height / 2) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.0f um2 (%d flops to swap), macros %.0f um2, die %.2f x %.2f um" \
  $cell_area $flops $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros by unit
proc unit_macros {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {name} {
  global dbu
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set channel 12.0
set halo 2.0

# Stack the banks of a column with a small gap
# The lowest pin of a bank sits 48 nm above its edge, so a bank placed right on
# another leaves no room to reach that pin on M4 without a spacing fault.
set stack_gap 1.08

# Place the fragment buffer on the west edge
# Two columns of two banks, mirrored so that the pins face east. The outer
# column's pins face the 12 um channel, the inner column's the core.
set banks [unit_macros u_frag_buffer]
lassign [master_size [lindex $banks 0]] bank_width bank_height
foreach bank $banks index {0 1 2 3} {
  set x [expr {$core_left + ($index / 2) * ($bank_width + $channel)}]
  set y [expr {$core_bottom + ($index % 2) * ($bank_height + $stack_gap)}]
  place_macro -macro_name $bank -location [list $x $y] -orientation MY
}
set frag_inner_right [expr {$core_left + 2 * $bank_width + $channel}]

# Place the histogram banks on the east edge
# Unmirrored, so that the pins face west, with the same channel.
set banks [unit_macros u_gem_histogram]
foreach bank $banks index {0 1 2 3} {
  set x [expr {$core_right - $bank_width - ($index / 2) * ($bank_width + $channel)}]
  set y [expr {$core_bottom + ($index % 2) * ($bank_height + $stack_gap)}]
  place_macro -macro_name $bank -location [list $x $y] -orientation R0
}
set hist_inner_left [expr {$core_right - 2 * $bank_width - $channel}]

# Place the T-CONT file beside the histogram banks, pins to the core
set file [unit_macros u_tcont_stats]
lassign [master_size $file] file_width file_height
place_macro -macro_name $file -orientation R0 \
  -location [list [expr {$hist_inner_left - 2 * $halo - $file_width}] $core_bottom]

# Place the GEM table beside the fragment buffer, pins east to the delineator
set table [unit_macros u_gem_table]
place_macro -macro_name $table -orientation MY \
  -location [list [expr {$frag_inner_right + 2 * $halo}] $core_bottom]

# Keep rows clear of the macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# Lane pins on the south edge
# The lane pins go in lane order, with rx_clk in the middle, at 1.152 um, about
# one flop's width, so that each pin sits under its rising and falling capture
# flops in the two rows above it.
set lane_pitch 1.152
set lanes {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend lanes "rx_data\[$bit\]"
}
lappend lanes rx_clk
for {set bit 16} {$bit < 32} {incr bit} {
  lappend lanes "rx_data\[$bit\]"
}
lappend lanes rx_ctl rx_rst_n
set first [expr {$die_width / 2 - 16 * $lane_pitch}]
foreach pin $lanes index [lsearch -all $lanes *] {
  place_pin -pin_name $pin -layer M5 -location [list [expr {$first + $index * $lane_pitch}] 0] -force_to_die_boundary
}

# All other pins on the north edge
# core_clk sits in the middle, the buses keep their bit order.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
set north {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match rx_* $name] && $name ni {core_clk VDD VSS}} {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $north -region top:*
foreach bus {po_data sk_index rb_addr rb_wdata rb_rdata} {
  set_io_pin_constraint -pin_names [lsort -dictionary [lsearch -all -inline $north "$bus\\\[*"]] -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan
