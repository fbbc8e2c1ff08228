set input_stage 1_floorplan
source flow/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
    -row_min_width $min_channel

# TIES
# Each load gets a tie cell of its own, so that no tie net spans the block.
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and an M8 and M9 mesh whose M9 straps are the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

# M7 straps are minimum-width pairs on the two free tracks between reserved ones, VDD on the
# first and VSS on the second, so the grid leaves every reserved track open.
set m7 [$tech findLayer M7]
set m7_pitch [$m7 getPitchX]
set core_left [[$block getCoreArea] xMin]
set free_track [lindex [[$block findTrackGrid $m7] getGridX] 0]
set m7_offset [expr {double($free_track - $core_left) / $dbu}]
while {$m7_offset < 0} {
    set m7_offset [expr {$m7_offset + double($m7_pitch) * $reserved_track_step / $dbu}]
}
add_pdn_stripe -grid core -layer M7 -width [expr {double([$m7 getWidth]) / $dbu}] \
    -spacing [expr {double($m7_pitch - [$m7 getWidth]) / $dbu}] \
    -pitch [expr {double($m7_pitch) * $m7_strap_pitch_tracks / $dbu}] -offset $m7_offset

lassign $m8_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m9_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset

# The cut pitches above M5 keep the via arrays to the deck's cut spacing, which the grid
# generator's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Standing, the macros' M4 supply pins run east to west. M5 straps cross them, and M6 straps
# carry the supply on to the core's M7.
define_pdn_grid -name register_files -macro -cells $macro_master -voltage_domains CORE \
    -halo 0 -grid_over_pg_pins
lassign $macro_m5_strap width spacing pitch offset
add_pdn_stripe -grid register_files -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $macro_m6_strap width spacing pitch offset
add_pdn_stripe -grid register_files -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.08

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 2_pdn
