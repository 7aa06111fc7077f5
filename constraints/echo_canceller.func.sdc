# Echo canceller, functional mode

set core_period 937
set ring_period 10000

# Port budgets
set adc_input 420
set sym_input 515
set dac_output 470
set rx_output 375
set ring_input 4000
set ring_output 4000
set test_input 515
set test_output 470

# Test enables
# The flow leaves them free, so that the shift paths get their hold repair.
if {![info exists free_test_enables] || !$free_test_enables} {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # Clock gates follow their enables in functional mode.
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] echo_canceller.sdc]
