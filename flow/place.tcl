# Repair and detailed placement

set stage_input $::env(OUT)/5_1_global_place.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/layers.tcl
estimate_parasitics -placement

# Repair slew, load and fanout at the slow corner
puts "place: repair_design"
repair_design -slew_margin 10 -cap_margin 10

# Legalize, then repair setup on the legal placement
puts "place: detailed_placement"
detailed_placement
estimate_parasitics -placement
# Bound the setup repair, because a tile that misses by a whole cycle would take hours
puts "place: repair_timing"
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_passes 10 -skip_last_gasp
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $::env(OUT)/5_2_place.odb
write_def $::env(OUT)/5_2_place.def
