# Detailed route

set stage_input $::env(OUT)/7_1_global_route.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/layers.tcl

# Route on the global guides, for as many of the router's passes as the
# Makefile's ROUTE_PASSES gives
set_thread_count $::env(THREADS)
detailed_route \
  -output_drc $::env(OUT)/7_2_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_PASSES) \
  -verbose 1

write_db $::env(OUT)/7_2_route.odb
