# Scan flop swap

source flow/open.tcl
load_stage 2_grid

# Swap every plain flop for its scan twin
# SDFH and SDFL keep the pins D, CLK and QN and add SE and SI, so the twin is a
# new instance under the old name (odb swaps only masters with equal pins). The
# enable goes to scan_en now, and SI joins its chain when the chains are
# stitched by place.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set scan [odb::dbInst_create $block $twin "[$inst getName]_scan"]
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $enable
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  $scan rename $inst_name
  incr swapped
}
puts "scan swap: $swapped flops swapped"

save_stage 3_scan
