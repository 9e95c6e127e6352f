# smx_top constraints (ps, fF)

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
if {$mode eq "func"} {
  set period 888
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# cfg_clk
if {$mode eq "func"} {
  create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
  set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
  set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
}

# test mode and scan enable
if {$mode eq "func"} {
  # Functional mode runs cfg_clk and holds scan off.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode clocks the control port from clk and shifts the chains.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Capture mode clocks the control port from clk and captures functionally.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The result banks have one typical view, so they take the 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# west input from the gather engine
set_input_delay {*}$outside -max 350 [get_ports {in_valid in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$outside -max 350 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# east output to the feature-interaction array
set_output_delay {*}$outside -max 400 [get_ports {out_valid out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data*}]

# scan chain ends, a fifth of the 10 ns test clock in test modes
if {$mode eq "func"} {
  set scan_budget 350
} else {
  set scan_budget 2000
}
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# north control port
if {$mode eq "func"} {
  set control [at_mean_arrival cfg_clk]
} else {
  set control $outside
}
set_input_delay {*}$control -max 1800 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$control -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$control -max 1800 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$control -min 0 [get_ports {cfg_ack cfg_rdata*}]

# Resets assert asynchronously at the pins, so they get a bound and no hold check.
set_max_delay 888 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# The bridge holds address and data while the request is up and the request
# and acknowledge pass two-flop synchronizers, so the crossing needs only a
# bound of one clk period in each direction.
if {$mode eq "func"} {
  set_max_delay 888 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
  set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
}
