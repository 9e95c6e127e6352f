# smx_tile constraints (ps, fF)

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 888
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test enable
if {$mode eq "shift"} {
  # Scan shift mode holds the scan enable high.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have one typical view, so they take the 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set data_inputs [get_ports {rst scan_in* ibus_w* obus_w* sbus_w* fbus_e*}]
set data_outputs [get_ports {scan_out* ibus_e* obus_e* sbus_e* fbus_w*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_load 10 $data_outputs

set outside [at_mean_arrival clk]

# input bus: captures at the east tile, crossing of 100 ps per tile
set_input_delay {*}$outside -max 400 [get_ports ibus_w*]
set_input_delay {*}$outside -min 20 [get_ports ibus_w*]
set_output_delay {*}$outside -max 358 [get_ports ibus_e*]
set_output_delay {*}$outside -min 0 [get_ports ibus_e*]

# output chain: slot registers and one OR level per tile
set_input_delay {*}$outside -max 360 [get_ports obus_w*]
set_input_delay {*}$outside -min 20 [get_ports obus_w*]
set_output_delay {*}$outside -max 370 [get_ports obus_e*]
set_output_delay {*}$outside -min 0 [get_ports obus_e*]

# station buses: half a cycle on each side of the boundary
set_input_delay {*}$outside -max 400 [get_ports {sbus_w* fbus_e*}]
set_input_delay {*}$outside -min 20 [get_ports {sbus_w* fbus_e*}]
set_output_delay {*}$outside -max 400 [get_ports {sbus_e* fbus_w*}]
set_output_delay {*}$outside -min 0 [get_ports {sbus_e* fbus_w*}]

# reset from the top's tile reset register
set_input_delay {*}$outside -max 400 [get_ports rst]
set_input_delay {*}$outside -min 20 [get_ports rst]

# scan chain ends
if {$mode eq "shift"} {
  set scan_budget 2000
} else {
  set scan_budget 400
}
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
