# Placement

source flow/open.tcl
load_stage 3_scan

set_routing_layers -signal M2-$::env(TOP_LAYER)

# Buffer the lanes in the row under the partitions
# Repair and the clock tree leave these buffers and their nets as placed, so
# every lane keeps the delay of its clock.
if {$level eq "urt_quad"} {
  source flow/lane_buffers.tcl
  set_dont_touch [get_cells $lane_buffers]
  set_dont_touch [get_nets $lane_nets]
}

# Place the spine stages by region
if {$level eq "urt_quad"} {
  source flow/urt_quad.regions.tcl
}

# Buffer the ports
# Every port that switches gets its own buffer. Clock inputs and the test
# inputs under case analysis are left to the clock tree and to repair.
buffer_ports -inputs -outputs

# Keep the port buffers
# Setup repair otherwise removes a port's buffer where the port's path is
# short of time, and the port then meets logic directly.
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers kept: [llength $port_buffers]"

# Place globally, timing driven
# The placer's own repairs run while the cells still stand far from their
# final places, and under the transition limit they buffered every net that
# was long at that moment. Repair waits for the legal placement instead.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Move each output port buffer to its pin
# The placer puts a port buffer by the logic that feeds it, which left one
# partition output 108 um inside the edge behind its three-times buffer, and
# the top's wire beyond the pin on that same buffer. At the pin the buffer
# drives only the wire outside, and repair buffers the way to it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach name $port_buffers {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  set ports [$net getBTerms]
  if {![llength $ports]} {
    continue
  }
  set pin [[lindex $ports 0] getBBox]
  set master [$inst getMaster]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "output port buffers moved to their pins: $moved"

# Buffer the fragment buffer's write data by row of banks
if {$level eq "urt_port"} {
  source flow/urt_port.write_data.tcl
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H

# Legalize
detailed_placement
optimize_mirroring

# Repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

save_stage 4_place

# Report timing at the slow corner
estimate_parasitics -placement
set report_stage 4_place
source flow/report_timing.tcl
