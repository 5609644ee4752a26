# Partition taps and power grid

source flow/open.tcl
load_stage 1_floorplan

# Taps
# A tap every 25 um keeps every cell inside the kit's 30 um, and the row ends
# take the same cell as end caps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 and M6, and the block's supply pins on the
# M6 straps, where the top reaches them with stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The macros' supply pins are M4 stripes, which the M5 straps cross.
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE -halo 2
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

save_stage 2_grid
