# Top power grid

read_db $::env(OUT)/3_floorplan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails and M5 straps outside the tiles, M6 and M7 straps over the whole strip, and M8 and M9 above
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 straps share the tile's pitch and cross the upright banks' bars as there.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.264 -pitch 5.376 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper via arrays to the deck's cut rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land the M6 straps on the tiles' M5 straps
define_pdn_grid -name tiles -macro -cells smx_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M6}

# Join the result banks' M4 bars to the straps above them
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT)/4_pdn.odb
