# Placement

source flow/open.tcl
load_stage 3_scan

set_routing_layers -signal M2-$::env(TOP_LAYER)

# Leave the top's lane inputs unbuffered
# Each lane pin of the top lies right under the partition's own lane pin, whose
# input buffer sits beside the capture flops. A buffer at the top would have to
# stand outside the partition row, so these nets stay plain wires.
if {$level eq "urt_quad"} {
  set_dont_touch [get_nets -of_objects [get_ports {rx_data* rx_ctl* rx_rst_n*}]]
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
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location
source flow/scan_stitch.tcl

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
