# Echo canceller constraints

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Views of the block are written without the driving cell, which would count in every arc.
if {![info exists no_driving_cell] || !$no_driving_cell} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Core interface: converters on the south edge, symbols and cancelled samples on the north edge
set core_outside [at_mean_arrival core_clk]
set adc_ports [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$core_outside -max $adc_input $adc_ports
set_input_delay {*}$core_outside -min 0 $adc_ports

set sym_ports [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$core_outside -max $sym_input $sym_ports
set_input_delay {*}$core_outside -min 0 $sym_ports

set dac_ports [get_ports {dac_valid dac_data[*]}]
set_output_delay {*}$core_outside -max $dac_output $dac_ports
set_output_delay {*}$core_outside -min 0 $dac_ports

set rx_ports [get_ports {rx_valid rx_data[*]}]
set_output_delay {*}$core_outside -max $rx_output $rx_ports
set_output_delay {*}$core_outside -min 0 $rx_ports

# Ring interface on the west edge
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max $ring_input $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max $ring_output $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Test ports: chains 0 to 10 shift on the core clock, chain 11 on the ring clock
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core_outside -max $test_input $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs

set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core_outside -max $test_output $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs

set_input_delay {*}$ring_outside -max $test_input [get_ports {scan_in[11]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring_outside -max $test_output [get_ports {scan_out[11]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[11]}]

# Clock crossings
set crossing_delay $core_period
# Settings go to the core and status comes back through toggle handshakes with the data held in
# the sending domain. Bound each crossing to one core period, so that a held bus settles before its
# toggle has passed the two synchronizer stages, and drop the hold check, which has no meaning between
# asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $crossing_delay
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The core-to-ring direction of the same handshakes, bounded and released alike.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $crossing_delay
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Asynchronous resets
# Their input delays count from the clock edge, not from the registers' mean arrival, since
# -ignore_clock_latency on the bounds below does not take that arrival out again.
set core_reset [get_ports core_rst_n]
set_input_delay -clock core_clk -max $reset_input $core_reset
set_input_delay -clock core_clk -min 0 $core_reset
set ring_reset [get_ports ring_rst_n]
set_input_delay -clock ring_clk -max $ring_input $ring_reset
set_input_delay -clock ring_clk -min 0 $ring_reset
# Each reset is asserted asynchronously and reaches only the clear pins of two-flop reset
# synchronizers (the core reset also that of its copy in the ring domain), which release it
# on their own clock. Bound the path, input delay included, to one core period, and drop
# its hold check, which has no meaning for an asynchronous assertion.
set_max_delay -ignore_clock_latency -from $core_reset $core_period
set_false_path -hold -from $core_reset
# The ring reset, bounded alike to one ring period.
set_max_delay -ignore_clock_latency -from $ring_reset $ring_period
set_false_path -hold -from $ring_reset
