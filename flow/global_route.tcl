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
# back by a fifth, with M2 by half, it overflowed 3,169 times. The top takes
# the same: with every layer held back by a quarter, its first pass of the
# detailed router counted 137,066 violations at 70% and held 44.6 GB on 12
# threads when the kernel stopped it, and with these settings the first
# global route of the same tree overflows 61 times instead of 177, only at the
# output pins in the die's north-east corner but for one grid cell (run
# smx_top-ce689c5f-9733).
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
proc grt_route {report} {
  global_route \
    -congestion_report_file $report \
    -congestion_iterations 8 \
    -allow_congestion \
    -verbose
  estimate_parasitics -global_routing
}
grt_route $::env(OUT)/7_1_congestion.rpt
proc grt_report {label} {
  puts "global_route: $label wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
}
grt_report "routed,"
if {$::env(DESIGN) eq "smx_tile"} {
  source $::env(FLOW_DIR)/clock_balance.tcl
  set port_clock_pins [port_register_clock_pins]
  report_port_skew global_route $port_clock_pins {slow fast} 44.4
}

# Repair on the global routes, each step followed by a new global route
# Without it the third pass's tile went from -0.337 ns here to -0.437 ns at
# sign-off, with 867 pins over the slew limit at SS on nets that the placement
# estimate had judged short. Slew and load first, then the port registers'
# clock. Each step is
# legalized and routed again from scratch: the router's incremental mode,
# which reroutes only the changed nets, had not ended after 18 minutes on the
# 255 buffers of the first step, searching paths around the overflow that the
# first route had left (fourth pass).
source $::env(FLOW_DIR)/hold.tcl
puts "global_route: repair_design"
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
grt_route $::env(OUT)/7_1_congestion_repair_design.rpt
grt_report "after repair_design,"

# Repair setup on the global routes
# The global routes' parasitics cost the tile about 95 ps against the
# placement estimate (-177.9 ps at the end of this stage without a setup
# repair, run smx_tile-493a96c0-523f). With no overflow left, the repair
# takes about 20 minutes on a tenth of the failing endpoints and reached
# -139.0 ps on the same tree. The fourth pass, with 5,360 failing endpoints
# and overflow, had not printed its first progress line after 25 minutes.
puts "global_route: repair_timing"
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_passes 10 -skip_last_gasp
detailed_placement
grt_route $::env(OUT)/7_1_congestion_repair_timing.rpt
grt_report "after repair_timing,"

# Balance the tile's port registers again on the routed estimate
# On the third pass's routed tile the clock nets behind the block buffer's
# gates came out about three times as long as their placement estimate (44.3
# against 14.9 fF on one branch at TT), and the port registers spread up to
# 144 ps above their mean at TT in the sign-off run, against 54 ps at SS on
# the placement estimate of the same tree. The global routes show those
# detours, since the clock's horizontal wires share M4 with the bus band (64%
# used, M5 12%): in the fourth pass the first global route put the port
# registers 100.6 ps from their mean at SS, against 43.6 ps after the tree.
# Each round of the balance routes the design again.
if {$::env(DESIGN) eq "smx_tile"} {
  report_port_skew global_route $port_clock_pins {slow fast} 44.4
  set target [clock_balance_percentile [dict values [clock_pin_arrivals $port_clock_pins slow]] 0.9]
  set added [balance_port_registers grt_balance $port_clock_pins slow $target 28 2 \
    [list grt_route $::env(OUT)/7_1_congestion_balance.rpt] 1]
  puts "global_route: $added buffers balance the port registers"
  grt_report "after the clock balance,"
  report_port_skew global_route $port_clock_pins {slow fast} 44.4
}

# Hold is not padded here: after the clock balance the global routes left
# 2,890 hold endpoints (-139.3 ps), and the 13,437 pad buffers that they
# called for took the next global route from 133 to 50,835 overflows and the
# worst slack from -320.7 to -523.6 ps (fourth pass). Hold stays with the
# padding after the tree and the ECO stage on the routed database.
global_connect

write_db $::env(OUT)/7_1_global_route.odb
