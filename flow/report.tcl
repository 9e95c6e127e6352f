# Placement report

set stage_input $::env(OUT)/5_2_place.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/layers.tcl

# Report timing with derates and uncertainty at both corners
estimate_parasitics -placement
set block [ord::get_db_block]
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(OUT)/5_2_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(OUT)/5_2_hold_paths.rpt

# Time the top's own part of the tile buses
# Cut at the bus outputs of every tile but the last, the figures leave out the
# tiles' feed-through arcs of the input bus and the output chain.
set own_wns $wns
set own_tns $tns
if {$::env(DESIGN) eq "smx_top"} {
  set tiles {}
  foreach tile [get_cells -filter "ref_name == smx_tile"] {
    set name [get_full_name $tile]
    lappend tiles [list $name [[[$block findInst $name] getBBox] xMin]]
  }
  set fed_pins {}
  foreach tile [lrange [lsort -integer -index 1 $tiles] 0 end-1] {
    lappend fed_pins {*}[get_pins [lindex $tile 0]/ibus_e*] {*}[get_pins [lindex $tile 0]/obus_e*]
  }
  set_disable_timing $fed_pins
  set own_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set own_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(OUT)/5_2_own_paths.rpt
  unset_disable_timing $fed_pins
}

# Count area, utilization and threshold flavours
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# Write the metrics for the run table
set metrics [open $::env(OUT)/5_2_metrics.txt w]
puts $metrics "stage place"
puts $metrics "wns_ns [format %.3f [expr {min(0.0, $wns) / 1000.0}]]"
puts $metrics "worst_slack_ns [format %.3f [expr {$wns / 1000.0}]]"
puts $metrics "tns_ns [format %.3f [expr {$tns / 1000.0}]]"
puts $metrics "hold_ns [format %.3f [expr {$hold / 1000.0}]]"
puts $metrics "own_wns_ns [format %.3f [expr {min(0.0, $own_wns) / 1000.0}]]"
puts $metrics "own_tns_ns [format %.3f [expr {$own_tns / 1000.0}]]"
puts $metrics "cells $cells"
puts $metrics "cell_area_um2 [format %.1f $cell_area]"
puts $metrics "macro_area_um2 [format %.1f $macro_area]"
puts $metrics "core_area_um2 [format %.1f $core_area]"
puts $metrics "utilization_pct [format %.1f [expr {100.0 * $utilization}]]"
puts $metrics "slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]"
close $metrics
puts "wns: [format %.1f $wns] ps, worst slack at the slow corner"
puts "tns: [format %.1f $tns] ps"
puts "hold: [format %.1f $hold] ps, worst hold slack at the fast corner with ideal clocks"
if {$::env(DESIGN) eq "smx_top"} {
  puts "wns: [format %.1f $own_wns] ps, worst slack of the top's own part of the tile buses"
  puts "tns: [format %.1f $own_tns] ps of the top's own part of the tile buses"
}
puts "utilization: [format %.1f [expr {100.0 * $utilization}]]% of [format %.0f $core_area] um2"
puts "slvt: $slvt of $cells cells"

