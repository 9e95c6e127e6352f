# Fill and final database

set stage_input $::env(OUT)/7_2_route.odb
source $::env(FLOW_DIR)/read_design.tcl
set block [ord::get_db_block]

# Fill the rows with fillers of every threshold voltage
# With RVT fillers alone the filler placer stops (DPL-0050, no fillers for
# LVTN), since a gap between LVT or SLVT cells needs a filler of their implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the sign-off layout, its DEF for the stream and the netlist
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT)/final.v

# Report routed timing on extracted parasitics
# The timer sees the extraction only once it is read back as SPEF: timed
# straight after extract_parasitics, the third pass's tile read -38.7 ps
# against the -436.6 ps that the SPEF and the sign-off gave.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
read_spef $::env(OUT)/final.spef
puts "final: wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts "final: tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
puts "final: hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT)/8_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(OUT)/8_hold_paths.rpt
report_clock_skew -digits 1
