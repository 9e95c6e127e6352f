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

# Take the tree's non-default rule off the clock nets
# With overflow left, the router drops the rule from a few clock nets and runs
# its extra iterations again, net after net: the top's global route had cycled
# for two hours over 17 of its 2,010 clock nets (second pass).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global_route: non-default rule taken off $ndr_nets nets"

# Route globally and keep the congestion map
# With a tenth of every layer held back, the tile's global route had no
# overflow, but the detailed router's first pass left 53,389 violations, 23,500
# of them on M2 next to the cells' pins, while M5 carried 3% of the wire
# (third pass). M2 and M3 are held back more, so that the guides leave the
# pins room and climb to M5. M4 carries the bus band and keeps a tenth: held
# back by a fifth, with M2 by half, it overflowed 3,169 times.
if {$::env(DESIGN) eq "smx_tile"} {
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.20
  set_global_routing_layer_adjustment M4 0.10
  set_global_routing_layer_adjustment M5 0.05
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
