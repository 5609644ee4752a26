# Scan stitch on a flop clocked from a data pin

source flow/open.tcl
load_stage 3_scan

# Clock one lane capture flop from rx_ctl, whose domain the stitch must refuse
set block [ord::get_db_block]
set flop [$block findInst {u_rx_capture.fall_data\[0\]$_DFF_N_}]
if {$flop eq "NULL"} {
  error "case: no lane capture flop fall_data\[0\]"
}
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm rx_ctl] getNet]

# Keep the chain list out of the level's folder
set build $::env(CASE_DIR)
source flow/scan_stitch.tcl
