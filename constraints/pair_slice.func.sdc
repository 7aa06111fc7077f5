# Pair slice, functional mode

set core_period 937

# Port budgets, as derived from the top's pipeline
set port_input 550
set port_output 550

# Test enables
# The flow leaves them free, so that the shift paths get their hold repair.
if {![info exists free_test_enables] || !$free_test_enables} {
  # Scan shift is off and clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] pair_slice.sdc]
