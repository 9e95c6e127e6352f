# Tile abstract and timing views

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/$::env(VIEW_SOURCE).odb
source $::env(SET_RC_FILE)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Drop the clock port's driving cell, which write_timing_model would count into every arc
set source [open $::env(SDC_FILE)]
set sdc_lines [split [read $source] "\n"]
close $source
set sdc_file $views/smx_tile_views.sdc
set target [open $sdc_file w]
foreach line $sdc_lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $target
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Write one corner's timing model, and the abstract once
# Early views come from the tile with its clock tree, before routing, so
# that the top can be placed while the tile routes.
if {$::env(VIEW_SOURCE) eq "final"} {
  # Read the extraction back as SPEF, which the timer alone sees
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/smx_tile_$corner.spef
  read_spef $views/smx_tile_$corner.spef
} else {
  # Estimate clock wires on M3, as the tile's clock-tree stage does
  set_wire_rc -clock -layer M3
  estimate_parasitics -placement
}
write_timing_model -library_name smx_tile_$corner -cell_name smx_tile $views/smx_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/smx_tile.lef
}
puts "views: wrote the $corner view"
