# Detailed route

set stage_input $::env(OUT)/7_1_global_route.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/layers.tcl

# Route on the global guides
set_thread_count $::env(THREADS)
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -output_drc $::env(OUT)/7_2_route_drc.rpt \
  -droute_end_iter 40 \
  -verbose 1

write_db $::env(OUT)/7_2_route.odb
