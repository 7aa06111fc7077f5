# Far echo constraints

# Clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a single timing view, so they take 10% in place of 5%.
foreach macro {fakeregfile_64x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drivers and loads
# Timing views of the partition are written without the driving cell, which would count in every arc.
if {![info exists no_driving_cell] || !$no_driving_cell} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports, each with its own register, against the top's pipeline
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $port_input [all_inputs -no_clocks]
set_input_delay {*}$core_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_outside -max $port_output [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
