# Global route and repair on routed parasitics

set stage_input $::env(OUT)/6_cts.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route globally and keep the congestion map
# The tile's bus band carries about 1,000 wires from edge to edge on M2 and
# M4, and with a quarter of every layer held back the router had not cleared
# its overflow after 21 extra iterations in 20 minutes. It holds back a tenth.
if {$::env(DESIGN) eq "smx_tile"} {
  set_global_routing_layer_adjustment M2-$top_layer 0.10
}
global_route \
  -congestion_report_file $::env(OUT)/7_1_congestion.rpt \
  -congestion_iterations 15 \
  -allow_congestion \
  -verbose
estimate_parasitics -global_routing
puts "global_route: before repair, wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

# Repair on global-route parasitics and route the changed nets again
# Setup repair works on the worst paths alone, because the misses come from
# the RTL and a repair of every endpoint took over 20 minutes at placement.
global_route -start_incremental
puts "global_route: repair_design"
repair_design -slew_margin 10 -cap_margin 10
puts "global_route: repair_timing"
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 5 -skip_last_gasp
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(OUT)/7_1_congestion_final.rpt \
  -allow_congestion
check_placement -verbose
estimate_parasitics -global_routing
global_connect
puts "global_route: after repair, wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

write_db $::env(OUT)/7_1_global_route.odb
