# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# Rails and M5 straps feed the spines and channels; M8 and M9 carry the
# supply over the whole block and are its pins. M6 and M7 stay free for the
# signals that run over the lanes.
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
# At 21.6 um the lanes' own power (65.0 mW each) dropped VDD by 3.0% (run top_s6).
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4 -extend_to_boundary
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
# pdngen's default via arrays above M6 break the deck's cut spacing. A stack
# as tall as the M8 strap leaves M6 pads of 1.6 um, wider than M6 may be
# (M6.W.2, 0.64 um, run top_s6), so it gets fewer rows.
add_pdn_connect -grid block -layers {M5 M8} -cut_pitch 0.08 -max_rows $::env(DVE_STACK_ROWS)
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# lanes
# Each lane's M5 straps are its supply pins; the M8 straps drop a via stack
# onto them wherever they cross.
# Above and below a lane the halo is one row short of the rows' keep-out.
# Equal to it, the halo ended the channel straps on the outer rails, which
# got no via and reached the grid only through the spines (VSS, run top_s6).
set block [ord::get_db_block]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
set lane_halo_x $::env(MACRO_ROWS_HALO_X)
set lane_halo_y [expr {$::env(MACRO_ROWS_HALO_Y) - $row_height}]
define_pdn_grid -name lanes -macro -cells dve_lane -voltage_domains CORE \
    -halo [list $lane_halo_x $lane_halo_y $lane_halo_x $lane_halo_y]
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.08 -max_rows $::env(DVE_STACK_ROWS)
