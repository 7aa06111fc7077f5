# Echo canceller, scan shift

set core_period 10000
set ring_period 10000

# Port budgets
set adc_input 4000
set sym_input 4000
set dac_output 4000
set rx_output 4000
set ring_input 4000
set ring_output 4000
set test_input 4000
set test_output 4000
set reset_input 4000

# Test enables
# Every scan flop shifts, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high in every test mode, though no logic reads it.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] echo_canceller.sdc]
