# Fill and final database

# The routed database, or the hold ECO's where the Makefile's FINAL_SOURCE
# names it
set stage_input $::env(OUT)/$::env(FINAL_SOURCE).odb
source $::env(FLOW_DIR)/read_design.tcl
set block [ord::get_db_block]

# Name apart each net that shares its name with an instance
# Yosys refuses a netlist in which a wire and a cell share a name, and the
# timer reads such a net's SPEF nodes as pins of the instance (STA-1652). The
# third pass's top trunk had named 66 nets as their driving buffers;
# flow/clock_top.tcl names new nets apart, and this keeps a database made
# before that readable. A port's net keeps the port's name.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set new ${name}_net
  set suffix 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    incr suffix
    set new ${name}_net$suffix
  }
  $net rename $new
  incr renamed
}
puts "final: $renamed nets named apart from their instances"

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
