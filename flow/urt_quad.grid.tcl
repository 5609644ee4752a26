# Quad taps and power grid

source flow/open.tcl
load_stage 1_floorplan

# Taps
# The floorplan has already cut the rows around the macros. A smaller keep-out
# here leaves the lane buffers' row under the partitions.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 1.0

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The top's own cells get rails on M1 and M2 and straps on M5. Straps on M8
# and M9 carry the supply over the whole quad and are its pins, where the bumps
# land on M9. M6 stays free for the spine, and M8, which runs the same way,
# meets the M5 straps by stacked vias. M8 has a pair of straps every 10.8 um
# and M9 one every 5.4 um, the pitch of the partitions' M6 pins, because the
# partitions' current enters through the stacks where M9 crosses those pins.
# The M8 straps are kept to 0.8 um: at 1.6 um and this pitch the top's clock
# tree came out about 100 ps later, at 0.8 um it did not.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.2 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Keep the stacked vias small
# A stack from a thin M5 strap to a 1.6 um M8 strap leaves M6 and M7 pads as
# long as the M8 strap is wide, beyond the rules' 640 nm, and the default cut
# arrays break the V6 spacing. A 4 x 4 array at 78 nm keeps both in bounds.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4

# Space the M8 to M9 cuts
# The default array there breaks the wire rules of the GDS check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition grid
# Stacked vias join the M9 straps to the partitions' M6 supply pins.
define_pdn_grid -name partitions -macro -cells urt_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4 \
  -dont_use_vias {M7_M6widePWR1p152}

# SRAM grid
define_pdn_grid -name memories -macro -cells {fakeram.*} -voltage_domains CORE -halo 2
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

save_stage 2_grid
