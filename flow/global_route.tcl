# Global route

set stage_input $::env(OUT)/6_cts.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/layers.tcl
# Route the clock on M4 and up
# The tree is built and its hold padded on clock wires estimated on M5. Routed
# on M2 and M3, whose resistance is several times that, the gated branches of
# the tile reached their flops up to 136 ps after the free ones, and 2,326
# inputs missed hold by up to 94.7 ps on global-route parasitics (second pass).
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route globally and keep the congestion map
# The tile's bus band carries about 1,000 wires from edge to edge on M2 and
# M4. With a tenth of every layer held back, global routing left 4 overflows
# but crowded M2 (53% used, M5 5%), and the detailed router's first pass left
# 57,739 violations after 57 minutes, 31,000 of them on M2 (end-of-line
# keep-outs and shorts next to the cells' M1 pins); its second pass would have
# taken 80 minutes. Holding M2 back by half left 440,000 of its resources for
# a demand of about 413,000, and the router had not cleared the overflow after
# 20 minutes of extra iterations. M2 is held back by 0.3 and M3 by 0.2, which
# leaves M2 about 30% of headroom and moves wiring up onto M4 and M5.
if {$::env(DESIGN) eq "smx_tile"} {
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.20
  set_global_routing_layer_adjustment M4 0.10
  set_global_routing_layer_adjustment M5 0.10
}
global_route \
  -congestion_report_file $::env(OUT)/7_1_congestion.rpt \
  -congestion_iterations 8 \
  -allow_congestion \
  -verbose
estimate_parasitics -global_routing
puts "global_route: wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts "global_route: hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Repair at this stage is left out for now, because each buffer made the
# router reroute the nets around it in the congested band, and repair_design
# had not left its first iteration after 12 minutes.
global_connect

write_db $::env(OUT)/7_1_global_route.odb
