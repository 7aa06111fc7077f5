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
set reset_input 515

# Test enables
# The flow leaves them free, so that the shift paths get their hold repair.
if {![info exists free_test_enables] || !$free_test_enables} {
  # Scan shift is off and clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] echo_canceller.sdc]

# Test enables in the flow
if {[info exists free_test_enables] && $free_test_enables} {
  # Both enables are static in functional mode and are left free here only for the hold
  # repair of the shift paths, so their setup is bounded by the shift period.
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# Scan inputs in functional mode
# With scan_en at 0 the scan inputs reach only the scan data pins of flops whose input mux
# selects the functional data, and the equivalence check of the final netlist, run with scan_en
# held at 0, proves that no functional register or output depends on them. Their setup is timed
# in the shift mode at 10 ns; their hold check stays.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Scan outputs in functional mode
# Each scan output carries the last flop of a chain, which the RTL ties to 0 and which has a
# meaning only while shifting, so its setup is timed in the shift mode at 10 ns; its hold
# check stays.
set_false_path -setup -to [get_ports {scan_out[*]}]
