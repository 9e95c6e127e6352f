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

# input, statistics and fragment buses
# Each station stands beside the pins that feed it, so the long wire to the
# far edge lies inside the tile. The far side's early limit covers the
# neighbour's hold time and the clock offset between neighbouring tiles.
set feeding_pins [get_ports {ibus_w* sbus_w* fbus_e*}]
set far_pins [get_ports {ibus_e* sbus_e* fbus_w*}]
set_input_delay {*}$outside -max 600 $feeding_pins
set_input_delay {*}$outside -min 40 $feeding_pins
set_output_delay {*}$outside -max 320 $far_pins
set_output_delay {*}$outside -min -80 $far_pins

# output chain
# The output station stands at the east edge, so the long wire from obus_w
# lies inside the tile.
set_input_delay {*}$outside -max 320 [get_ports obus_w*]
set_input_delay {*}$outside -min -40 [get_ports obus_w*]
set_output_delay {*}$outside -max 600 [get_ports obus_e*]
set_output_delay {*}$outside -min 0 [get_ports obus_e*]

# reset from the top's tile reset register
set_input_delay {*}$outside -max 400 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# scan chain ends
# The first and last flops of a chain can stand anywhere in the tile, so
# shift mode splits its cycle evenly.
if {$mode eq "shift"} {
  set scan_in_budget 5020
  set scan_out_budget 5020
} else {
  set scan_in_budget 600
  set scan_out_budget 320
}
set_input_delay {*}$outside -max $scan_in_budget [get_ports scan_in*]
set_input_delay {*}$outside -min -20 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]
