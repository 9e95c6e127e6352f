# Design, libraries and constraints

source $::env(FLOW_DIR)/libraries.tcl
read_db $stage_input
source $::env(SET_RC_FILE)

# Keep out cells that crowd the pins or lack a scan twin
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}]

# Give M8 and M9 the extraction rules' resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the constraints and keep what the reader said
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC_FILE)
}
puts $sdc_messages
