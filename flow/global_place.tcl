# Global placement

set stage_input $::env(OUT)/4_pdn.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/layers.tcl

# Place timing-driven at the slow corner
# The placer's repairs stay virtual and it reweights once, because kept repairs
# and two reweights took over half an hour on the tile. The place stage repairs.
global_placement -timing_driven -keep_resize_below_overflow 0 -timing_driven_net_reweight_overflow {30} \
  -density $placement_density -pad_left 1 -pad_right 1
global_connect

# Report the placed estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUT)/5_1_global_place.odb
