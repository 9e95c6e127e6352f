# Tile power grid

read_db $::env(OUT)/3_floorplan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails and M5 straps, which are the tile's power pins
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The upright macros' M4 bars run east to west, so every strap crosses them
# wherever the floorplan puts a macro.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.264 -pitch 5.376 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the macros' M4 bars to the straps above them
define_pdn_grid -name macros -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT)/4_pdn.odb
